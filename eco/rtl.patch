--- a/rtl/top/trade_steer.sv
+++ b/rtl/top/trade_steer.sv
@@ -70,11 +70,16 @@
   end
 
   // Port print
+  // A print whose off_book bit is set, or whose quantity is 0, is accepted and then discarded: only a kept print
+  // enters the port register and the image side's same-cycle stamp.
+  logic print_kept;
+
+  assign print_kept = ~trd_data[10] & (|trd_data[95:64]);
   assign print_target = trd_data[8:6];
-  assign print_accept = trd_valid & trd_ready;
+  assign print_accept = trd_valid & trd_ready & print_kept;
 
   // Port register
-  // An accepted print is captured before any decode, so no input path reaches a clock gate's enable.
+  // A kept print is captured before any other decode, so no input path reaches a clock gate's enable.
   always_ff @(posedge clk) begin
     if (reset) begin
       port_valid <= 1'b0;
