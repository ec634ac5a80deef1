--- a/rtl/clf_lane.v
+++ b/rtl/clf_lane.v
@@ -46,6 +46,7 @@
   reg  [17:0] product_middle;
   reg  [17:0] product_low;
   reg         in_window;
+  reg         dead_4;
   reg  [9:0]  time_4;
   reg  [15:0] energy_5;
 
@@ -166,6 +167,7 @@
       product_middle <= 18'd0;
       product_low <= 18'd0;
       in_window <= 1'b0;
+      dead_4 <= 1'b0;
       time_4 <= 10'd0;
     end else begin
       live_4 <= live_3;
@@ -174,6 +176,7 @@
       product_middle <= partial_middle;
       product_low <= partial_low;
       in_window <= magnitude <= {2'b00, window};
+      dead_4 <= read_word[31];
       time_4 <= difference[9:0];
     end
   end
@@ -186,7 +189,11 @@
   wire [15:0] energy = product[25:10];
   wire [15:0] crystal_thr = sel_4 ? crystal_thr_1 : crystal_thr_0;
   wire [15:0] seed_thr = sel_4 ? seed_thr_1 : seed_thr_0;
-  wire keep = live_4 & in_window & (energy >= crystal_thr);
+  // dead-crystal mask
+  // The spare bit is taken beside the window flag, so that the mask joins
+  // the early terms of keep and not the end of the adder and compare path.
+  wire open_window = in_window & ~dead_4;
+  wire keep = live_4 & open_window & (energy >= crystal_thr);
 
   always @(posedge lane_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
