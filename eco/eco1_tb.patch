--- a/rtl/macros/fakeram7_128x64.sv
+++ b/rtl/macros/fakeram7_128x64.sv
@@ -8,10 +8,27 @@
 );
 
   logic [63:0] memory [128];
+  string path;
+
+  initial path = $sformatf("%m");
+
+  // The testbench presets counter rows through gmpd_tb_pkg. A preset lands only in the instance whose
+  // path contains backdoor_ram, because the loop filter's state RAM is the same macro.
+  function automatic bit backdoor_here();
+    string part;
+    part = gmpd_tb_pkg::backdoor_ram;
+    if (part.len() == 0) return 0;
+    for (int i = 0; i + part.len() <= path.len(); i++) begin
+      if (path.substr(i, i + part.len() - 1) == part) return 1;
+    end
+    return 0;
+  endfunction
 
   always_ff @(posedge clk) begin
     if (ce_in && we_in) begin
       memory[addr_in] <= wd_in;
+    end else if (gmpd_tb_pkg::backdoor_valid && backdoor_here()) begin
+      memory[gmpd_tb_pkg::backdoor_row] <= gmpd_tb_pkg::backdoor_word;
     end
   end
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,7 +2,8 @@
 ======================
 
 ``gmpd_tb`` checks one instance of ``gmpd_top`` (``dut``) through its pins
-alone. It is written from the Ennadai-GMPD specification and the Ennadai-GMPD
+alone, apart from the counter presets of ``counter_saturation`` (see Counter
+presets). It is written from the Ennadai-GMPD specification and the Ennadai-GMPD
 interface reference. Each port has an ODU4 source, a switch model and a
 scoreboard, and one APB master serves the register map. A replay of the
 reference model's vectors can stand in for the source of port 0.
@@ -136,6 +137,27 @@
 accumulator restarts from zero, and a due beat of a tributary that has its bank
 to itself waits only for the bank's turn.
 
+Counter presets
+---------------
+
+An error field reaches 0xFFFF only after 65,535 events. A tributary has one
+JC a multiframe, so its CRC fields would need 65,535 multiframes (6.1 s),
+far longer than a run. ``counter_saturation`` therefore presets counter rows
+through a backdoor. The model of ``fakeram7_128x64`` reads
+``backdoor_valid``, ``backdoor_ram``, ``backdoor_row`` and ``backdoor_word``
+in ``gmpd_tb_pkg``, and writes the word into the row on every clock edge on
+which ``backdoor_valid`` is set and the macro has no write of its own. Only
+the instance whose hierarchical path contains ``backdoor_ram``
+(``u_traffic_ram`` or ``u_error_ram``) takes the write, so the loop filter's
+state RAM, which is the same macro, is never written. A part of the path is
+matched rather than the whole, so that the name still matches in a flattened
+netlist, whose instance names keep the RTL hierarchy joined by dots.
+
+The run presets its rows after the clear walk and before it enables a
+tributary, so no flush can meet a preset. The bench keeps each row's preset
+and adds its own counts to it: an error field stops at 0xFFFF, and a traffic
+field wraps at 2^32. Presets return to zero with every core reset.
+
 Runs
 ----
 
@@ -269,6 +291,26 @@
      - Clocks, modes and resets, Minimum reset lengths, SRAM clear walk, APB,
        Frame alignment and lock; interface, Register map and Switch protocol;
        design review R3, R4, R5, C2, C4
+   * - ``counter_saturation``
+     - Ports 0 and 3 carry six tributaries each on slots 33 to 80, and ports
+       1 and 2 are idle. After the clear walk the rows of tributary 2 of port
+       0 and tributary 4 of port 3 are preset with both CRC fields at 0xFFFF,
+       both flow fields at 0xFFF8, ``WORDS`` at 0xFFFFFF00 and ``BEATS`` at
+       0xFFFFFF80. The row below each gets 0x7FFF, 0x7FFF, 0x7FF8, 0x7FF8,
+       0x7FFFFF00 and 0x7FFFFF80 in the same order, and the row above each
+       keeps the zeros of the walk. The preset tributaries have slots 33 to
+       40, so their JC comes first in the multiframe. Data flows from the
+       second multiframe, and 4000 cycles later the traffic counters of the
+       preset rows must have wrapped. Gain steps near half and near 1.6 times
+       nominal then make every tributary overflow and underflow. The flow
+       fields of the preset rows are read once the bench has seen 8 events,
+       which take them past 0xFFFF, and again after two more. In the second
+       multiframe the JC of the six rows carries a bad CRC-8 and a bad CRC-5,
+       and in the third the JC of the preset rows does again. After each of
+       these steps every field of the six rows must read its preset plus the
+       bench's count, with the error fields held at 0xFFFF. A core reset ends
+       the run, and the six rows must read 0 after its clear walk.
+     - Counters, SRAM clear walk; interface, Register map
    * - any
      - ``sw<k>_ready``, ``sw<k>_valid``, ``line<k>_slip``, ``line<k>_lock``
        and ``apb_pready`` are watched through every reset of every run.
@@ -278,8 +320,8 @@
 ---------
 
 Simulated time and Verilator wall time of each run, from the bench step of
-``signoff run signoff/gmpd_top.toml --only design,bench,mutants -j 4`` (run
-fn-mut-1):
+``signoff run signoff/gmpd_top_eco1.toml --only lock,design,bench,coverage
+-j 4`` (run eco1-bench-1):
 
 .. list-table::
    :header-rows: 1
@@ -289,30 +331,35 @@
      - wall
    * - ``workload``
      - 117 µs
-     - 3.9 s
+     - 4.9 s
    * - ``model``
      - 50 µs
-     - 1.3 s
+     - 1.2 s
    * - ``traffic_events``
      - 144 µs
-     - 5.6 s
+     - 5.5 s
    * - ``resets``
      - 134 µs
-     - 4.5 s
-
-The four runs took 15.3 s together, within the 40 s that sign-off allows.
-Wall time moves with the load of the machine. The partition's run of the same
-draw (fn-mut-1) gave 16.1 s.
+     - 4.3 s
+   * - ``counter_saturation``
+     - 202 µs
+     - 6.8 s
+
+The five runs took 22.7 s together, within the 40 s that sign-off allows.
+Wall time moves with the load of the machine. ``counter_saturation`` is the
+longest run because the third JC of a tributary comes two multiframes
+(187 µs) after its first.
 
 Running
 -------
 
-From the repository root, with the kit's sequential cells for the clock-gate
-cell::
+From the root of the patched copy, with the kit's sequential cells for the
+clock-gate cell. The model of ``fakeram7_128x64`` reads ``gmpd_tb_pkg``, so
+that package is compiled ahead of the macro models::
 
    verilator --binary --timing -Wno-fatal -j 4 --top-module gmpd_tb -Irtl \
-     --Mdir build/bench rtl/gmpd_pkg.sv rtl/*.sv rtl/macros/*.sv \
-     tb/gmpd_tb_pkg.sv tb/gmpd_tb_clock.sv tb/gmpd_tb_line_source.sv \
+     --Mdir build/bench rtl/gmpd_pkg.sv tb/gmpd_tb_pkg.sv rtl/macros/*.sv \
+     rtl/*.sv tb/gmpd_tb_clock.sv tb/gmpd_tb_line_source.sv \
      tb/gmpd_tb_switch.sv tb/gmpd_tb_apb.sv tb/gmpd_tb_scoreboard.sv \
      tb/gmpd_tb_replay.sv tb/gmpd_tb.sv \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
@@ -326,18 +373,20 @@
 Coverage
 --------
 
-Sign-off's coverage check runs the four runs and counts the lines and
+Sign-off's coverage check runs every run and counts the lines and
 branches that they reach in the RTL of both levels. Two places are excluded in
 ``signoff/gmpd_top.toml``, each with its reason, because no input reaches
 them: the wrap of a read row at the top row of a tributary's elastic buffer,
 which a read row never holds, and the upper limit of the loop filter's
 increment, which the largest terms stay below. ``signoff run
-signoff/gmpd_top.toml --only design,bench,coverage`` (run fn-cov-1) gives
-99.84% of lines (1227 of 1229) and 99.77% of branches (432 of 433). The one
-branch that no run reaches is the saturation of the integral (see below). The
-partition's configuration, which has no exclusion, gives 100% of lines (691)
-and 99.64% of branches (277 of 278) on the same run, the branch left being the
-same wrap of a read row.
+signoff/gmpd_top_eco1.toml --only lock,design,bench,coverage`` (run
+eco1-bench-1) gives 99.84% of lines (1229 of 1231) and 99.77% of branches
+(434 of 435) on the patched RTL. The one branch that no run reaches is the
+saturation of the integral (see below). The partition's configuration, which
+has no exclusion, gave 100% of lines (691) and 99.64% of branches (277 of
+278) on release 1.0 (run fn-cov-1), the branch left being the same wrap of a
+read row. The ECO does not change the partition, and that run was not
+repeated.
 
 Not covered
 -----------
@@ -399,3 +448,8 @@
   due beat that opens it and by the loop's phase offset, so a stall of the
   full 80 cycles can overflow in a design that meets the specification.
 * Scan shift, and ``TRIBUTARIES`` other than the value in ``gmpd_pkg``.
+* An error field that counts all the way to 0xFFFF from the clear walk. The
+  saturated fields of ``counter_saturation`` start from presets, and every
+  CRC flush carries a count of 1, so only the flow fields see a flush of
+  several events that passes the top.
+* Rows of ports 1 and 2 in ``counter_saturation``, whose ports are idle.
--- a/tb/gmpd_tb_pkg.sv
+++ b/tb/gmpd_tb_pkg.sv
@@ -134,6 +134,12 @@
   int model_count [TRIB_IDS];
   int model_seen [TRIB_IDS];
 
+  // counter sram backdoor, taken by the fakeram7_128x64 model of the named instance
+  bit backdoor_valid = 0;
+  string backdoor_ram = "";
+  logic [6:0] backdoor_row = '0;
+  logic [63:0] backdoor_word = '0;
+
   function automatic void fail(string message);
     errors++;
     printed++;
--- a/tb/gmpd_tb.sv
+++ b/tb/gmpd_tb.sv
@@ -80,6 +80,18 @@
   localparam logic [23:0] EXACT_CND_GAIN = 24'h0033BB;
   localparam int EXACT_CYCLES = 3000;
 
+  // counter_saturation: a row of port 0 and one of port 3, each with the row below it preset as well
+  localparam int SATURATED_PORT [2] = '{0, 3};
+  localparam int SATURATED_TRIB [2] = '{2, 4};
+  localparam logic [15:0] FLOW_PRESET = 16'hFFF8;
+  localparam logic [31:0] WORDS_PRESET = 32'hFFFF_FF00;
+  localparam logic [31:0] BEATS_PRESET = 32'hFFFF_FF80;
+  localparam logic [63:0] BELOW_TRAFFIC_PRESET = 64'h7FFF_FF80_7FFF_FF00;
+  localparam logic [63:0] BELOW_ERROR_PRESET = {16'h7FF8, 16'h7FF8, 16'h7FFF, 16'h7FFF};
+  // the saturated fields are read once the bench has seen enough events to take them past the top
+  localparam int FLOW_PAST = 16'hFFFF - FLOW_PRESET + 1;
+  localparam int FLOW_WAIT = 8000;
+
   string test_name;
   real core_period = 0.9542;
   real apb_period = APB_PERIOD;
@@ -140,6 +152,9 @@
   int second_start_after [PORTS];
   int starts_since_reset [PORTS];
   bit lock_before [PORTS];
+  logic [63:0] traffic_preset [PORTS][TRIB_IDS];
+  logic [63:0] error_preset [PORTS][TRIB_IDS];
+  int crc_sent [PORTS][TRIB_IDS];
 
   // clocks
   gmpd_tb_clock #(.PHASE_NS(0.25)) core_clock (.period_ns(core_period), .clk(core_clk));
@@ -680,6 +695,8 @@
         for (int t = 0; t < trib_count; t++) begin
           enabled[k][t] = 0;
           beats_base[k][t] = beats_seen[k][t];
+          traffic_preset[k][t] = '0;
+          error_preset[k][t] = '0;
         end
       end
     endtask
@@ -812,35 +829,50 @@
       end
     endtask
 
-    // counters lag the traffic by at most one flush scan
+    // an error field adds its count to the row's preset and stops at all ones
+    static function automatic logic [15:0] error_field(int k, int t, int field, int count);
+      int sum;
+      sum = int'(error_preset[k][t][16 * field +: 16]) + count;
+      return (sum > 65535) ? 16'hFFFF : 16'(sum);
+    endfunction
+
+    // counters lag the traffic by at most one flush scan, and traffic counts run on from the row's preset
     static task automatic check_counters(int k, int t, bit words_known, int overflows, int underflows, int crc8_errors, int crc5_errors);
       logic [31:0] value;
+      logic [31:0] count;
+      logic [15:0] expected;
       longint unsigned now;
       int low;
       int high;
 
       reg_read(counter_address(k, t, KIND_BEATS), value);
+      count = value - traffic_preset[k][t][63:32];
       now = core_cycle;
       low = history_at(k, t, now - FLUSH_LAG, 1) - beats_base[k][t];
       high = beats_seen[k][t] - beats_base[k][t];
-      if (int'(value) < low || int'(value) > high) fail($sformatf("BEATS[%0d][%0d] reads %0d, expected %0d to %0d", k, t, value, low, high));
+      if (int'(count) < low || int'(count) > high) fail($sformatf("BEATS[%0d][%0d] reads 0x%08h, %0d on from 0x%08h, expected %0d to %0d", k, t, value, count, traffic_preset[k][t][63:32], low, high));
 
       if (words_known && first_index[k][t] >= 0) begin
         reg_read(counter_address(k, t, KIND_WORDS), value);
+        count = value - traffic_preset[k][t][31:0];
         now = core_cycle;
         low = history_at(k, t, now - FLUSH_LAG - 32, 0) - int'(first_index[k][t]);
         high = words_sent[k][t] - int'(first_index[k][t]);
-        if (int'(value) < low || int'(value) > high) fail($sformatf("WORDS[%0d][%0d] reads %0d, expected %0d to %0d", k, t, value, low, high));
+        if (int'(count) < low || int'(count) > high) fail($sformatf("WORDS[%0d][%0d] reads 0x%08h, %0d on from 0x%08h, expected %0d to %0d", k, t, value, count, traffic_preset[k][t][31:0], low, high));
       end
 
       reg_read(counter_address(k, t, KIND_CRC), value);
-      if (crc8_errors >= 0 && int'(value[15:0]) != crc8_errors) fail($sformatf("CRC_ERRORS[%0d][%0d] counts %0d CRC-8 errors, expected %0d", k, t, value[15:0], crc8_errors));
-      if (crc5_errors >= 0 && int'(value[31:16]) != crc5_errors) fail($sformatf("CRC_ERRORS[%0d][%0d] counts %0d CRC-5 errors, expected %0d", k, t, value[31:16], crc5_errors));
+      expected = error_field(k, t, 0, crc8_errors);
+      if (crc8_errors >= 0 && value[15:0] != expected) fail($sformatf("CRC_ERRORS[%0d][%0d] CRC-8 field reads 0x%04h, expected 0x%04h", k, t, value[15:0], expected));
+      expected = error_field(k, t, 1, crc5_errors);
+      if (crc5_errors >= 0 && value[31:16] != expected) fail($sformatf("CRC_ERRORS[%0d][%0d] CRC-5 field reads 0x%04h, expected 0x%04h", k, t, value[31:16], expected));
 
       reg_read(counter_address(k, t, KIND_FLOW), value);
-      if (overflows >= 0 && int'(value[15:0]) != overflows) fail($sformatf("FLOW_ERRORS[%0d][%0d] counts %0d overflows, expected %0d", k, t, value[15:0], overflows));
-      if (overflows < 0 && value[15:0] == 0) fail($sformatf("FLOW_ERRORS[%0d][%0d] counts no overflow", k, t));
-      if (underflows >= 0 && int'(value[31:16]) != underflows) fail($sformatf("FLOW_ERRORS[%0d][%0d] counts %0d underflows, expected %0d", k, t, value[31:16], underflows));
+      expected = error_field(k, t, 2, overflows);
+      if (overflows >= 0 && value[15:0] != expected) fail($sformatf("FLOW_ERRORS[%0d][%0d] overflow field reads 0x%04h, expected 0x%04h", k, t, value[15:0], expected));
+      if (overflows < 0 && value[15:0] == error_field(k, t, 2, 0)) fail($sformatf("FLOW_ERRORS[%0d][%0d] counts no overflow", k, t));
+      expected = error_field(k, t, 3, underflows);
+      if (underflows >= 0 && value[31:16] != expected) fail($sformatf("FLOW_ERRORS[%0d][%0d] underflow field reads 0x%04h, expected 0x%04h", k, t, value[31:16], expected));
     endtask
 
     static task automatic check_trib_status(int k, int t, int cm, int cnd, int hold, bit accepted);
@@ -1053,6 +1085,8 @@
       int overflows_before [PORTS][TRIB_IDS];
       int underflows_before [PORTS][TRIB_IDS];
       logic [31:0] value;
+      logic [15:0] low;
+      logic [15:0] high;
       int pending;
       for (int k = 0; k < port_count; k++) begin
         for (int t = 0; t < trib_count; t++) begin
@@ -1068,11 +1102,15 @@
           pending = (core_cycle - last_beat_cycle[k][t] > longint'(pause_cycles)) ? 1 : 0;
           note($sformatf("%s: FLOW_ERRORS[%0d][%0d] counts %0d overflows and %0d underflows, the bench saw %0d and %0d",
                          what, k, t, value[15:0], value[31:16], overflows_seen[k][t], underflows_seen[k][t]));
-          if (int'(value[15:0]) < overflows_before[k][t] || int'(value[15:0]) > overflows_seen[k][t] + pending) begin
-            fail($sformatf("%s: FLOW_ERRORS[%0d][%0d] counts %0d overflows, the bench saw %0d", what, k, t, value[15:0], overflows_seen[k][t]));
+          low = error_field(k, t, 2, overflows_before[k][t]);
+          high = error_field(k, t, 2, overflows_seen[k][t] + pending);
+          if (value[15:0] < low || value[15:0] > high) begin
+            fail($sformatf("%s: FLOW_ERRORS[%0d][%0d] overflow field reads 0x%04h, expected 0x%04h to 0x%04h", what, k, t, value[15:0], low, high));
           end
-          if (int'(value[31:16]) < underflows_before[k][t] || int'(value[31:16]) > underflows_seen[k][t] + pending) begin
-            fail($sformatf("%s: FLOW_ERRORS[%0d][%0d] counts %0d underflows, the bench saw %0d", what, k, t, value[31:16], underflows_seen[k][t]));
+          low = error_field(k, t, 3, underflows_before[k][t]);
+          high = error_field(k, t, 3, underflows_seen[k][t] + pending);
+          if (value[31:16] < low || value[31:16] > high) begin
+            fail($sformatf("%s: FLOW_ERRORS[%0d][%0d] underflow field reads 0x%04h, expected 0x%04h to 0x%04h", what, k, t, value[31:16], low, high));
           end
         end
       end
@@ -2217,6 +2255,180 @@
       join
     endtask
 
+    // Counter rows are preset through a backdoor in the model of the counter SRAMs (gmpd_tb_pkg::backdoor_*),
+    // since 65,535 errors would take far longer than a run. This is the one place where the bench sets state
+    // inside the design other than through its pins. The preset is written after the clear walk and before any
+    // tributary is enabled, so no flush can meet it.
+    static task automatic preset_row(int k, int t, logic [63:0] traffic, logic [63:0] errors);
+      string ram [2];
+      logic [63:0] word [2];
+      ram = '{"u_traffic_ram", "u_error_ram"};
+      word = '{traffic, errors};
+      for (int i = 0; i < 2; i++) begin
+        @(posedge core_clk);
+        backdoor_ram = ram[i];
+        backdoor_row = 7'(16 * k + t);
+        backdoor_word = word[i];
+        backdoor_valid = 1;
+        wait_core(2);
+        backdoor_valid = 0;
+      end
+      backdoor_ram = "";
+      traffic_preset[k][t] = traffic;
+      error_preset[k][t] = errors;
+    endtask
+
+    // both CRCs bad in the tributary's next justification control
+    static function automatic void bad_control(int k, int t);
+      bad_crc8[k][t] = 1;
+      bad_crc5[k][t] = 1;
+      crc_sent[k][t]++;
+    endfunction
+
+    // the saturated rows and the rows beside them, against the bench's own counts
+    static task automatic check_saturation_rows(bit words_known);
+      int k;
+      for (int i = 0; i < 2; i++) begin
+        k = SATURATED_PORT[i];
+        for (int t = SATURATED_TRIB[i] - 1; t <= SATURATED_TRIB[i] + 1; t++) begin
+          if (bad_crc8[k][t] || bad_crc5[k][t]) fail($sformatf("the source of port %0d did not send the planned CRC errors of tributary %0d", k, t));
+          check_counters(k, t, words_known, overflows_seen[k][t], underflows_seen[k][t], crc_sent[k][t], crc_sent[k][t]);
+        end
+      end
+    endtask
+
+    // waits until both saturated tributaries have seen the given number of overflows or underflows
+    static task automatic wait_flow_events(bit under, int wanted [2], string what);
+      int waited;
+      bit done;
+      int seen;
+      waited = 0;
+      do begin
+        wait_core(32);
+        waited += 32;
+        done = 1;
+        for (int i = 0; i < 2; i++) begin
+          seen = under ? underflows_seen[SATURATED_PORT[i]][SATURATED_TRIB[i]] : overflows_seen[SATURATED_PORT[i]][SATURATED_TRIB[i]];
+          if (seen < wanted[i]) done = 0;
+        end
+      end while (!done && waited < FLOW_WAIT);
+      if (!done) fail($sformatf("%s: the saturated tributaries did not reach %0d and %0d %s in %0d cycles", what, wanted[0], wanted[1], under ? "underflows" : "overflows", FLOW_WAIT));
+    endtask
+
+    // the flow field passes the top, is read, takes two more events and is read again
+    static task automatic saturate_flow(bit under, string what);
+      int wanted [2];
+      for (int i = 0; i < 2; i++) wanted[i] = FLOW_PAST;
+      wait_flow_events(under, wanted, what);
+      check_flow_events(ALL, $sformatf("%s, past the top", what));
+      for (int i = 0; i < 2; i++) begin
+        wanted[i] = 2 + (under ? underflows_seen[SATURATED_PORT[i]][SATURATED_TRIB[i]] : overflows_seen[SATURATED_PORT[i]][SATURATED_TRIB[i]]);
+      end
+      wait_flow_events(under, wanted, what);
+      check_flow_events(ALL, $sformatf("%s, further events", what));
+    endtask
+
+    // error fields stop at 0xFFFF, traffic counters wrap
+    static task automatic run_counter_saturation();
+      int slots [8];
+      int next;
+      int k;
+      int t;
+      logic [31:0] value;
+      watchdog_ns = 215000.0;
+
+      // the saturated tributary takes slots 33 to 40, so its control comes first in the multiframe
+      for (int i = 0; i < 2; i++) begin
+        k = SATURATED_PORT[i];
+        source_on[k] = 1;
+        next = 41;
+        for (t = 0; t < tributary_count; t++) begin
+          for (int s = 0; s < 8; s++) slots[s] = (t == SATURATED_TRIB[i]) ? 33 + s : next + s;
+          if (t != SATURATED_TRIB[i]) next += 8;
+          map_tributary(k, t, slots);
+          cm_wanted[k][t] = 14651 + random_range(-6, 6);
+          cnd_wanted[k][t] = random_range(0, 1023);
+          pool[k][t] = random_range(33, 160);
+        end
+      end
+      start_run(23);
+
+      // presets after the clear walk
+      for (int i = 0; i < 2; i++) begin
+        k = SATURATED_PORT[i];
+        t = SATURATED_TRIB[i];
+        preset_row(k, t, {BEATS_PRESET, WORDS_PRESET}, {FLOW_PRESET, FLOW_PRESET, 16'hFFFF, 16'hFFFF});
+        preset_row(k, t - 1, BELOW_TRAFFIC_PRESET, BELOW_ERROR_PRESET);
+      end
+      for (int i = 0; i < 2; i++) program_port(SATURATED_PORT[i], 0);
+      for (int i = 0; i < 2; i++) enable_tributaries(SATURATED_PORT[i], ALL);
+      check_saturation_rows(0);
+
+      // data from the second multiframe, and the traffic counters wrap
+      wait_omfi(0, 0);
+      for (int i = 0; i < 2; i++) wait_beats(SATURATED_PORT[i], ALL, core_cycle, 4, "the second multiframe began");
+      wait_core(4000);
+      check_saturation_rows(1);
+      for (int i = 0; i < 2; i++) begin
+        k = SATURATED_PORT[i];
+        t = SATURATED_TRIB[i];
+        reg_read(counter_address(k, t, KIND_WORDS), value);
+        note($sformatf("WORDS[%0d][%0d] reads 0x%08h from a preset of 0x%08h", k, t, value, WORDS_PRESET));
+        if (value >= WORDS_PRESET) fail($sformatf("WORDS[%0d][%0d] reads 0x%08h and has not wrapped", k, t, value));
+        reg_read(counter_address(k, t, KIND_BEATS), value);
+        note($sformatf("BEATS[%0d][%0d] reads 0x%08h from a preset of 0x%08h", k, t, value, BEATS_PRESET));
+        if (value >= BEATS_PRESET) fail($sformatf("BEATS[%0d][%0d] reads 0x%08h and has not wrapped", k, t, value));
+      end
+
+      // both CRC errors in the second multiframe's controls of three rows a port
+      for (int i = 0; i < 2; i++) begin
+        for (t = SATURATED_TRIB[i] - 1; t <= SATURATED_TRIB[i] + 1; t++) bad_control(SATURATED_PORT[i], t);
+      end
+
+      // gain steps overflow, then underflow, every tributary
+      for (k = 0; k < port_count; k++) for (t = 0; t < trib_count; t++) gaps_allowed[k][t] = 1 << 20;
+      events_on = 1;
+      reg_write(CM_GAIN, {8'h0, CM_GAIN_LOW});
+      reg_write(CND_GAIN, {8'h0, CND_GAIN_LOW});
+      saturate_flow(0, "low gains");
+      reg_write(CM_GAIN, {8'h0, CM_GAIN_HIGH});
+      reg_write(CND_GAIN, {8'h0, CND_GAIN_HIGH});
+      saturate_flow(1, "high gains");
+      reg_write(CM_GAIN, {8'h0, CM_GAIN_LIFT});
+      reg_write(CND_GAIN, 32'h0);
+      wait_core(1500);
+      reg_write(CM_GAIN, CM_GAIN_DEFAULT);
+      wait_core(300);
+      check_flow_events(ALL, "default gains");
+      for (k = 0; k < port_count; k++) for (t = 0; t < trib_count; t++) gaps_allowed[k][t] = 0;
+
+      // after the controls of the second multiframe, and again after the third control of the saturated tributaries
+      wait_omfi(0, 74);
+      wait_core(FLUSH_LAG + 200);
+      check_saturation_rows(0);
+      for (int i = 0; i < 2; i++) bad_control(SATURATED_PORT[i], SATURATED_TRIB[i]);
+      wait_omfi(0, 33);
+      wait_core(FLUSH_LAG + 200);
+      check_saturation_rows(0);
+
+      // a core reset ends the saturation, since the clear walk writes every row to zero
+      @(posedge core_clk);
+      #(0.3);
+      core_rst_n = 0;
+      fork
+        follow_core_reset();
+        #(core_minimum());
+      join
+      core_rst_n = 1;
+      wait_walk();
+      for (int i = 0; i < 2; i++) begin
+        k = SATURATED_PORT[i];
+        for (t = SATURATED_TRIB[i] - 1; t <= SATURATED_TRIB[i] + 1; t++) begin
+          for (int kind = 0; kind < 4; kind++) reg_expect(counter_address(k, t, kind), 32'h0, $sformatf("counter %0d of row %0d after the clear walk", kind, 16 * k + t));
+        end
+      end
+    endtask
+
   endclass
 
   initial begin
@@ -2266,6 +2478,9 @@
         cnd_wanted[k][t] = 0;
         beats_base[k][t] = 0;
         release_beats[k][t] = 0;
+        traffic_preset[k][t] = '0;
+        error_preset[k][t] = '0;
+        crc_sent[k][t] = 0;
       end
     end
     $display("run %s, seed %0d, core period %0.4f ns", test_name, seed, core_period);
@@ -2274,6 +2489,7 @@
       "model": steps::run_model();
       "traffic_events": steps::run_traffic_events();
       "resets": steps::run_resets();
+      "counter_saturation": steps::run_counter_saturation();
       default: fail($sformatf("no run is named %s", test_name));
     endcase
     steps::finish_run();
