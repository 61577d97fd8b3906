// Kogge-Stone adder

module asu_prefix_adder #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  // The carry out of the top bit is dropped, so only the lower bits need a prefix
  localparam int CARRIES = WIDTH - 1;
  localparam int LEVELS  = level_count(CARRIES);

  logic [LEVELS:0][CARRIES-1:0] carry_generate;
  logic [LEVELS-1:0][CARRIES-1:0] carry_propagate;
  logic [WIDTH-1:0]             half_sum;

  // Bit generate and propagate
  assign half_sum           = a ^ b;
  assign carry_generate[0]  = a[CARRIES-1:0] & b[CARRIES-1:0];
  assign carry_propagate[0] = half_sum[CARRIES-1:0];

  // Combine spans of 1, 2, 4 and so on
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < CARRIES; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_merge
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index]
                                                  | (carry_propagate[level][bit_index] & carry_generate[level][bit_index-SPAN]);
      end else begin : g_pass
        assign carry_generate[level+1][bit_index] = carry_generate[level][bit_index];
      end
      if (level + 1 < LEVELS) begin : g_next
        if (bit_index >= SPAN) begin : g_span
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index] & carry_propagate[level][bit_index-SPAN];
        end else begin : g_hold
          assign carry_propagate[level+1][bit_index] = carry_propagate[level][bit_index];
        end
      end
    end
  end

  // Sum bits
  assign sum[0] = half_sum[0];
  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_sum
    assign sum[bit_index] = half_sum[bit_index] ^ carry_generate[LEVELS][bit_index-1];
  end

endmodule
