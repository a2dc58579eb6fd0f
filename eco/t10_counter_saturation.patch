The derivative's change to ECO 1's counter_saturation run, applied after ECO 1's patches to the
derivative's copy only. At ten the run's non-saturated tributaries, eight slots each from slot 41,
pass the last slot from the sixth on, so only those that fit are mapped, enabled and awaited.

--- a/tb/gmpd_tb.sv
+++ b/tb/gmpd_tb.sv
@@ -2494,7 +2494,7 @@
         for (t = 0; t < tributary_count; t++) begin
           for (int s = 0; s < 8; s++) slots[s] = (t == SATURATED_TRIB[i]) ? 33 + s : next + s;
           if (t != SATURATED_TRIB[i]) next += 8;
-          map_tributary(k, t, slots);
+          if (slots[7] <= SLOTS) map_tributary(k, t, slots);
           cm_wanted[k][t] = 14651 + random_range(-6, 6);
           cnd_wanted[k][t] = random_range(0, 1023);
           pool[k][t] = random_range(33, 160);
@@ -2510,12 +2510,12 @@
         preset_row(k, t - 1, BELOW_TRAFFIC_PRESET, BELOW_ERROR_PRESET);
       end
       for (int i = 0; i < 2; i++) program_port(SATURATED_PORT[i], 0);
-      for (int i = 0; i < 2; i++) enable_tributaries(SATURATED_PORT[i], ALL);
+      for (int i = 0; i < 2; i++) enable_tributaries(SATURATED_PORT[i], mapped_tributaries(SATURATED_PORT[i]));
       check_saturation_rows(0);
 
       // data from the second multiframe, and the traffic counters wrap
       wait_omfi(0, 0);
-      for (int i = 0; i < 2; i++) wait_beats(SATURATED_PORT[i], ALL, core_cycle, 4, "the second multiframe began");
+      for (int i = 0; i < 2; i++) wait_beats(SATURATED_PORT[i], mapped_tributaries(SATURATED_PORT[i]), core_cycle, 4, "the second multiframe began");
       wait_core(4000);
       check_saturation_rows(1);
       for (int i = 0; i < 2; i++) begin
