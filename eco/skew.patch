--- a/rtl/rxa_deskew.sv
+++ b/rtl/rxa_deskew.sv
@@ -28,7 +28,11 @@
   output logic             drop,
   output logic             aligned,
   output logic [3:0][1:0]  lane_map,
-  output logic [15:0]      align_errors
+  output logic [15:0]      align_errors,
+
+  // Lane skew of the last alignment, and the largest since reset
+  output logic [6:0]       skew,
+  output logic [6:0]       skew_max
 );
 
   localparam int ADDRESS_BITS = 7;
@@ -256,6 +260,68 @@
       end
     end
   end
+
+  // Measure the lane skew as the port aligns
+  // The pointers are copied every cycle, so the copy holds those of the
+  // aligning cycle one cycle later, when their highest and lowest are taken.
+  // This keeps the comparisons off the alignment decision. The last skew and
+  // the largest are published together, so that a status snapshot never
+  // holds a last skew above the largest.
+  logic [3:0][ADDRESS_BITS-1:0] skew_pointer;
+  logic [ADDRESS_BITS-1:0]      pointer_high;
+  logic [ADDRESS_BITS-1:0]      pointer_low;
+  logic [ADDRESS_BITS-1:0]      skew_high;
+  logic [ADDRESS_BITS-1:0]      skew_low;
+  logic [6:0]                   skew_taken;
+  logic [2:0]                   skew_stage;
+  logic [ADDRESS_BITS-1:0]      high_01;
+  logic [ADDRESS_BITS-1:0]      high_23;
+  logic [ADDRESS_BITS-1:0]      low_01;
+  logic [ADDRESS_BITS-1:0]      low_23;
+
+  always_ff @(posedge clk) begin
+    for (int j = 0; j < 4; j++) begin
+      skew_pointer[j] <= write_pointer[j][ADDRESS_BITS-1:0];
+    end
+  end
+
+  // Compare in pairs, then the pairs' results
+  assign high_01 = skew_pointer[0] > skew_pointer[1] ? skew_pointer[0] : skew_pointer[1];
+  assign high_23 = skew_pointer[2] > skew_pointer[3] ? skew_pointer[2] : skew_pointer[3];
+  assign low_01 = skew_pointer[0] < skew_pointer[1] ? skew_pointer[0] : skew_pointer[1];
+  assign low_23 = skew_pointer[2] < skew_pointer[3] ? skew_pointer[2] : skew_pointer[3];
+  assign pointer_high = high_01 > high_23 ? high_01 : high_23;
+  assign pointer_low = low_01 < low_23 ? low_01 : low_23;
+
+  always_ff @(posedge clk) begin
+    if (skew_stage[0]) begin
+      skew_high <= pointer_high;
+      skew_low <= pointer_low;
+    end
+  end
+
+  // Follow the highest and lowest every cycle
+  // They change only after an alignment, so the difference has settled by
+  // the cycle in which it is published.
+  always_ff @(posedge clk) begin
+    skew_taken <= skew_high - skew_low;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      skew_stage <= '0;
+      skew <= '0;
+      skew_max <= '0;
+    end else begin
+      skew_stage <= {skew_stage[1:0], become_aligned};
+      if (skew_stage[2]) begin
+        skew <= skew_taken;
+        if (skew_taken > skew_max) begin
+          skew_max <= skew_taken;
+        end
+      end
+    end
+  end
 
   // Count the abandoned attempts
   always_ff @(posedge clk) begin
--- a/rtl/rxa_port.sv
+++ b/rtl/rxa_port.sv
@@ -60,6 +60,8 @@
   logic             aligned;
   logic [3:0][1:0]  lane_map;
   logic [15:0]      align_errors;
+  logic [6:0]       skew;
+  logic [6:0]       skew_max;
 
   logic [256:0]     input_data;
   logic             input_valid;
@@ -77,6 +79,8 @@
   logic [7:0]       shadow_lane_map;
   logic [15:0]      shadow_align_errors;
   logic [15:0]      shadow_primitives;
+  logic [6:0]       shadow_skew;
+  logic [6:0]       shadow_skew_max;
 
   rxa_deskew u_deskew (
     .clk(clk),
@@ -98,7 +102,9 @@
     .drop(drop),
     .aligned(aligned),
     .lane_map(lane_map),
-    .align_errors(align_errors)
+    .align_errors(align_errors),
+    .skew(skew),
+    .skew_max(skew_max)
   );
 
   // Reorder by lane number into the codeword output registers
@@ -186,14 +192,14 @@
 
   // Copy the status to the ring
   rxa_shadow_sync #(
-    .WIDTH(41)
+    .WIDTH(55)
   ) u_status_sync (
     .core_clk(clk),
     .core_reset_n(reset_n),
-    .core_value({primitive_count, align_errors, lane_map, aligned}),
+    .core_value({skew_max, skew, primitive_count, align_errors, lane_map, aligned}),
     .ring_clk(ring_clk),
     .ring_reset_n(ring_reset_n),
-    .ring_shadow({shadow_primitives, shadow_align_errors, shadow_lane_map, shadow_aligned})
+    .ring_shadow({shadow_skew_max, shadow_skew, shadow_primitives, shadow_align_errors, shadow_lane_map, shadow_aligned})
   );
 
   rxa_port_node #(
@@ -205,6 +211,8 @@
     .lane_map(shadow_lane_map),
     .align_errors(shadow_align_errors),
     .primitives(shadow_primitives),
+    .skew(shadow_skew),
+    .skew_max(shadow_skew_max),
     .ring_in_valid(ring_in_valid),
     .ring_in_write(ring_in_write),
     .ring_in_addr(ring_in_addr),
--- a/rtl/rxa_port_node.sv
+++ b/rtl/rxa_port_node.sv
@@ -11,6 +11,8 @@
   input  logic [7:0]  lane_map,
   input  logic [15:0] align_errors,
   input  logic [15:0] primitives,
+  input  logic [6:0]  skew,
+  input  logic [6:0]  skew_max,
 
   input  logic        ring_in_valid,
   input  logic        ring_in_write,
@@ -25,6 +27,7 @@
   localparam logic [3:0] REGISTER_STATUS = 4'd0;
   localparam logic [3:0] REGISTER_ALIGN_ERRORS = 4'd1;
   localparam logic [3:0] REGISTER_PRIMITIVES = 4'd2;
+  localparam logic [3:0] REGISTER_SKEW = 4'd3;
 
   logic        read_hit;
   logic [31:0] read_value;
@@ -37,6 +40,7 @@
       REGISTER_STATUS:       read_value = {22'd0, lane_map, 1'b0, aligned};
       REGISTER_ALIGN_ERRORS: read_value = {16'd0, align_errors};
       REGISTER_PRIMITIVES:   read_value = {16'd0, primitives};
+      REGISTER_SKEW:         read_value = {17'd0, skew_max, 1'b0, skew};
       default:               read_value = 32'd0;
     endcase
   end
