--- a/rtl/rxa_deskew.sv
+++ b/rtl/rxa_deskew.sv
@@ -88,6 +88,8 @@
   logic                          become_aligned;
   logic                          abandon;
   logic                          lock_lost;
+  logic                          lane_lost;
+  logic                          lane_lost_counted;
   logic                          overflow;
   logic                          out_of_step;
   logic                          word_error;
@@ -189,6 +191,16 @@
   assign overflow = aligned && (|(offered & lane_full));
   assign out_of_step = read_valid && (|aligned_marker) && !(&aligned_marker);
   assign align_error = !leaving && (abandon || word_error || out_of_step);
+  // From revision 2.1 an alignment left because an enabled lane left lock
+  // (bad markers or its rx reset) is counted too. A lane disable drops
+  // band_lock a cycle after lane_enable, and a port disable clears
+  // port_enable, so neither counts; nor does a loss in the leaving cycle.
+  // lane_enable comes from the clock control at the die's middle, too late
+  // to reach error_counted in the same cycle, so the loss is registered
+  // first and counted a cycle after the other causes. A loss in the cycle
+  // of another cause is left to that cause, which error_counted shows in
+  // the cycle when the registered loss would count, so that it counts once.
+  assign lane_lost = aligned && !leaving && port_enable && (|(~band_lock & lane_enable));
   assign leave = !port_enable || align_error || (!leaving && lock_lost);
   assign drop = !port_enable || out_of_step || leaving;
   assign clear = !reset_n || leaving;
@@ -198,10 +210,12 @@
       word_error <= 1'b0;
       leaving <= 1'b0;
       error_counted <= 1'b0;
+      lane_lost_counted <= 1'b0;
     end else begin
       word_error <= (overflow || (|framing_error)) && !leave && !leaving;
       leaving <= leave;
-      error_counted <= align_error;
+      lane_lost_counted <= lane_lost;
+      error_counted <= align_error || (lane_lost_counted && !error_counted);
     end
   end
 
@@ -323,7 +337,7 @@
     end
   end
 
-  // Count the abandoned attempts
+  // Count the abandoned attempts and the alignments lost to a lane
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       align_errors <= '0;
--- a/rtl/rxa_pkg.sv
+++ b/rtl/rxa_pkg.sv
@@ -19,7 +19,8 @@
 
   // Ring register reset values
   localparam logic [5:0] MATCH_THRESHOLD_RESET = 6'd4;
-  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd4;
+  // The loss limit resets to 5 from revision 2.1 (4 before)
+  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd5;
   localparam logic [15:0] MARKER_GROUPS_RESET = 16'd1024;
   localparam logic [7:0] DRAIN_RELOAD_RESET = 8'd128;
 
