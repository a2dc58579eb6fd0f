--- a/rtl/counters.sv
+++ b/rtl/counters.sv
@@ -69,6 +69,7 @@
 
   logic [SRAM_WIDTH-1:0] traffic_next;
   logic [SRAM_WIDTH-1:0] errors_next;
+  logic [3:0][16:0] errors_sum;
 
   logic [1:0] ram_enable;
   logic [1:0] ram_write;
@@ -205,14 +206,17 @@
     end
   end
 
-  // counter update, each field wraps
+  // counter update: traffic fields wrap, error fields stop at all ones
   always_comb begin
     traffic_next[31:0] = data3[31:0] + (kind3 == EV_WORDS ? {24'd0, count3} : 32'd0);
     traffic_next[63:32] = data3[63:32] + (kind3 == EV_BEATS ? {24'd0, count3} : 32'd0);
-    errors_next[15:0] = data3[15:0] + (kind3 == EV_CRC8 ? {8'd0, count3} : 16'd0);
-    errors_next[31:16] = data3[31:16] + (kind3 == EV_CRC5 ? {8'd0, count3} : 16'd0);
-    errors_next[47:32] = data3[47:32] + (kind3 == EV_OVERFLOW ? {8'd0, count3} : 16'd0);
-    errors_next[63:48] = data3[63:48] + (kind3 == EV_UNDERFLOW ? {8'd0, count3} : 16'd0);
+    errors_sum[0] = {1'b0, data3[15:0]} + (kind3 == EV_CRC8 ? {9'd0, count3} : 17'd0);
+    errors_sum[1] = {1'b0, data3[31:16]} + (kind3 == EV_CRC5 ? {9'd0, count3} : 17'd0);
+    errors_sum[2] = {1'b0, data3[47:32]} + (kind3 == EV_OVERFLOW ? {9'd0, count3} : 17'd0);
+    errors_sum[3] = {1'b0, data3[63:48]} + (kind3 == EV_UNDERFLOW ? {9'd0, count3} : 17'd0);
+    for (int field = 0; field < 4; field++) begin
+      errors_next[16 * field +: 16] = errors_sum[field][16] ? 16'hFFFF : errors_sum[field][15:0];
+    end
   end
 
   // apb read pipeline
