--- a/rtl/window/nlc_window_lms.sv
+++ b/rtl/window/nlc_window_lms.sv
@@ -25,6 +25,7 @@
   localparam int ERR_W   = 10;
   localparam int PROD_W  = ERR_W + WS;
   localparam int COUNT_W = 12;
+  localparam int TAIL_W  = 5;
   localparam int Z_LSB   = RB_PAY_LSB + SUMS * WS;
 
   // ================================================================
@@ -59,6 +60,8 @@
   // ================================================================
 
   logic [COUNT_W-1:0] warm_count;
+  logic               warm_groups;
+  logic [TAIL_W-1:0]  warm_tail;
   logic               warm;
   logic [COUNT_W-1:0] holdoff;
 
@@ -72,7 +75,23 @@
     end
   end
 
-  assign warm = warm_count[COUNT_W-1] || (warm_count == COUNT_W'(LMS_WARMUP - 1) && group_valid);
+  assign warm_groups = warm_count[COUNT_W-1] || (warm_count == COUNT_W'(LMS_WARMUP - 1) && group_valid);
+
+  // A readback captured at edge a is trained on only if the last of
+  // the first LMS_WARMUP valid groups entered the input register at
+  // edge a-32 or earlier: by then every lane has written every store
+  // entry of those groups (specification, section 4.5). The tail
+  // counts the edges after that group while the group count is full,
+  // and stops at 31.
+  always_ff @(posedge clk) begin
+    if (in_reset) begin
+      warm_tail <= '0;
+    end else if (warm_count[COUNT_W-1] && !(&warm_tail)) begin
+      warm_tail <= warm_tail + 1'b1;
+    end
+  end
+
+  assign warm = warm_groups && &warm_tail;
 
   always_ff @(posedge clk) begin
     if (in_reset) begin
