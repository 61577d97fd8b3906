--- a/rtl/asu_counter.sv
+++ b/rtl/asu_counter.sv
@@ -157,7 +157,7 @@
   logic [27:0] s10_packet_sum;
 
   // Select the operand
-  // Only this select and the adders may lie in the loop from the sum register back to itself,
+  // Only this select, the adders and the saturation may lie in the loop from the sum register back to itself,
   // because it must close in one cycle. Its selects therefore come straight from registers.
   always_comb begin
     s10_operand = ({64{s10_take_sum}} & s11_sum) | ({64{s10_take_forward}} & s10_forward_value);
@@ -198,6 +198,19 @@
     .sum (s10_packet_sum)
   );
 
+  logic        s10_byte_carry;
+  logic        s10_packet_carry;
+  logic [35:0] s10_byte_count;
+  logic [27:0] s10_packet_count;
+
+  // Saturate each count at all ones when its adder carries out
+  // The adders give no carry out, so it is taken from the top bits as (a & b) | ((a | b) & ~sum).
+  // Both addends have a zero top bit, which leaves a & ~sum.
+  assign s10_byte_carry   = s10_operand[35] & ~s10_byte_sum[35];
+  assign s10_packet_carry = s10_operand[63] & ~s10_packet_sum[27];
+  assign s10_byte_count   = s10_byte_sum | {36{s10_byte_carry}};
+  assign s10_packet_count = s10_packet_sum | {28{s10_packet_carry}};
+
   logic s11_write_back;
   logic s11_config;
   logic s11_clk;
@@ -218,7 +231,7 @@
   );
 
   always_ff @(posedge s11_clk) begin
-    s11_sum        <= {s10_packet_sum, s10_byte_sum};
+    s11_sum        <= {s10_packet_count, s10_byte_count};
     s11_index      <= s10_index;
     s11_write_back <= s10_hit | s10_write;
     s11_config     <= ~s10_hit;
