--- a/rtl/asu_counter.sv
+++ b/rtl/asu_counter.sv
@@ -14,6 +14,7 @@
   input  logic [7:0]  s10_overhead_high,
   input  logic [63:0] write_value,
   output logic        s10_odd,
+  output logic        s10_saturate,
   output logic        result_valid,
   output logic [63:0] result_value
 );
@@ -211,6 +212,11 @@
   assign s10_byte_count   = s10_byte_sum | {36{s10_byte_carry}};
   assign s10_packet_count = s10_packet_sum | {28{s10_packet_carry}};
 
+  // Report a saturating hit to the flag
+  // Stage 10 keeps its operands through idle cycles, so the carries stay high after a
+  // saturating hit. The valid bit limits the report to the edge that loads its sum.
+  assign s10_saturate = s10_valid & (s10_byte_carry | s10_packet_carry);
+
   logic s11_write_back;
   logic s11_config;
   logic s11_clk;
--- a/rtl/asu_lane.sv
+++ b/rtl/asu_lane.sv
@@ -267,6 +267,7 @@
   // Stages 9 to 12: counter update
 
   logic        s10_odd;
+  logic        s10_saturate;
   logic        counter_done;
   logic [63:0] counter_value;
 
@@ -284,6 +285,7 @@
     .s10_overhead_high (member_row[55:48]),
     .write_value       (counter_wdata),
     .s10_odd           (s10_odd),
+    .s10_saturate      (s10_saturate),
     .result_valid      (counter_done),
     .result_value      (counter_value)
   );
@@ -353,7 +355,8 @@
     .slot_grant    (slot_grant),
     .member_rdata  (member_row),
     .counter_done  (counter_done),
-    .counter_value (counter_value)
+    .counter_value (counter_value),
+    .saturate      (s10_saturate)
   );
 
 endmodule
--- a/rtl/asu_lane_config.sv
+++ b/rtl/asu_lane_config.sv
@@ -28,7 +28,8 @@
   input  logic         slot_grant,
   input  logic [63:0]  member_rdata,
   input  logic         counter_done,
-  input  logic [63:0]  counter_value
+  input  logic [63:0]  counter_value,
+  input  logic         saturate
 );
 
   // Input registers
@@ -120,6 +121,7 @@
   logic        take_snapshot;
   logic        take_row;
   logic        next_write_phase;
+  logic        saturated;
 
   assign start        = (state == IDLE) & valid_q;
   assign grant        = group_grant | slot_grant;
@@ -184,9 +186,9 @@
             finish       = 1'b1;
             finish_error = !(snapshot_valid && snapshot_index == counter);
             finish_data  = finish_error ? 32'd0 : snapshot_data;
-          end else if (in_info && !write_q) begin
+          end else if (in_info) begin
             finish      = 1'b1;
-            finish_data = {24'd0, 8'(MAX_GROUP)};
+            finish_data = write_q ? 32'd0 : {23'd0, saturated, 8'(MAX_GROUP)};
           end else begin
             finish       = 1'b1;
             finish_error = 1'b1;
@@ -371,6 +373,22 @@
     snapshot_data  <= counter_value[63:32];
   end
 
+  // Saturation flag
+  // A hit that saturates on the edge of a clearing write leaves the flag set.
+  logic clear_saturated;
+
+  assign clear_saturated = start & in_info & write_q & wdata_q[8];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      saturated <= 1'b0;
+    end else if (saturate) begin
+      saturated <= 1'b1;
+    end else if (clear_saturated) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // Member row for the read-modify-write
   logic row_clk;
 
