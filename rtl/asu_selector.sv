// Group member selector

module asu_selector #(
  parameter int MAX_GROUP = 64
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 s4_valid,
  input  logic                 s5_valid,
  input  logic                 s6_valid,
  input  logic                 s7_valid,
  input  logic                 s4_group,
  input  logic [8:0]           s4_member,
  input  logic [15:0]          s4_hash,
  input  logic [MAX_GROUP-1:0] s4_live,
  input  logic [8:0]           s4_base,
  input  logic [8:0]           s4_fallback,
  output logic [8:0]           s8_member
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int BYTES       = (MAX_GROUP + 7) / 8;
  localparam int COUNT_WIDTH = bits_for(MAX_GROUP);
  localparam int INDEX_WIDTH = bits_for(BYTES - 1);

  // Register clocks of stages 5 to 7

  logic s4_group_valid;
  logic s5_group;
  logic s5_group_valid;
  logic s6_group;
  logic s6_group_valid;
  logic s5_pass_clk;
  logic s5_group_clk;
  logic s6_pass_clk;
  logic s6_group_clk;
  logic s7_pass_clk;
  logic s7_group_clk;

  assign s4_group_valid = s4_valid & s4_group;
  assign s5_group_valid = s5_valid & s5_group;
  assign s6_group_valid = s6_valid & s6_group;

  asu_clock_gate u_gate_s5_pass (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_pass_clk)
  );

  asu_clock_gate u_gate_s5_group (
    .clk       (clk),
    .enable    (s4_group_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_group_clk)
  );

  asu_clock_gate u_gate_s6_pass (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_pass_clk)
  );

  asu_clock_gate u_gate_s6_group (
    .clk       (clk),
    .enable    (s5_group_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_group_clk)
  );

  asu_clock_gate u_gate_s7_pass (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_pass_clk)
  );

  asu_clock_gate u_gate_s7_group (
    .clk       (clk),
    .enable    (s6_group_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_group_clk)
  );

  // Stage 5: live count and the count below each byte

  logic [BYTES*8-1:0]     s4_bitmap;
  logic [BYTES-1:0][3:0]  s4_byte_count;
  logic [COUNT_WIDTH-1:0] s4_count;

  // Clear the bits above the group size
  always_comb begin
    s4_bitmap                = '0;
    s4_bitmap[MAX_GROUP-1:0] = s4_live;
  end

  // Count each byte
  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte_count
    always_comb begin
      s4_byte_count[byte_index] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        s4_byte_count[byte_index] = s4_byte_count[byte_index] + {3'b000, s4_bitmap[8*byte_index+bit_index]};
      end
    end
  end

  // Add all bytes
  always_comb begin
    s4_count = '0;
    for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
      s4_count = s4_count + COUNT_WIDTH'(s4_byte_count[byte_index]);
    end
  end

  logic [8:0]             s5_member;
  logic [MAX_GROUP-1:0]   s5_bitmap;
  logic [COUNT_WIDTH-1:0] s5_count;
  logic [15:0]            s5_hash;
  logic [8:0]             s5_base;
  logic [8:0]             s5_fallback;

  always_ff @(posedge s5_pass_clk) begin
    s5_group  <= s4_group;
    s5_member <= s4_member;
  end

  always_ff @(posedge s5_group_clk) begin
    s5_bitmap   <= s4_live;
    s5_count    <= s4_count;
    s5_hash     <= s4_hash;
    s5_base     <= s4_base;
    s5_fallback <= s4_fallback;
  end

  // Stage 6: scale the hash by the live count

  logic [COUNT_WIDTH-1:0] s5_target;
  logic [15:0]            unused_fraction;

  // Take the integer part of hash * count / 65536
  assign {s5_target, unused_fraction} = {{COUNT_WIDTH{1'b0}}, s5_hash} * {16'b0, s5_count};

  logic [8:0]             s6_member;
  logic [MAX_GROUP-1:0]   s6_bitmap;
  logic [COUNT_WIDTH-1:0] s6_target;
  logic                   s6_empty;
  logic [8:0]             s6_base;
  logic [8:0]             s6_fallback;

  always_ff @(posedge s6_pass_clk) begin
    s6_group  <= s5_group;
    s6_member <= s5_member;
  end

  always_ff @(posedge s6_group_clk) begin
    s6_bitmap   <= s5_bitmap;
    s6_target   <= s5_target;
    s6_empty    <= s5_count == '0;
    s6_base     <= s5_base;
    s6_fallback <= s5_fallback;
  end

  // Byte boundaries

  logic [BYTES:0]        s6_reached;
  logic [BYTES-1:0][2:0] s6_offset;

  assign s6_reached[0]     = 1'b1;
  assign s6_reached[BYTES] = 1'b0;
  assign s6_offset[0]      = s6_target[2:0];

  // Each boundary count is only as wide as its largest value
  for (genvar boundary = 1; boundary < BYTES; boundary++) begin : g_boundary
    localparam int WIDTH = bits_for(8 * boundary);

    logic [WIDTH-1:0] s4_below;
    logic [WIDTH-1:0] s5_below;
    logic [WIDTH-1:0] s6_below;

    always_comb begin
      s4_below = '0;
      for (int lower = 0; lower < boundary; lower++) begin
        s4_below = s4_below + WIDTH'(s4_byte_count[lower]);
      end
    end

    always_ff @(posedge s5_group_clk) begin
      s5_below <= s4_below;
    end

    always_ff @(posedge s6_group_clk) begin
      s6_below <= s5_below;
    end

    assign s6_reached[boundary] = s6_target >= COUNT_WIDTH'(s6_below);
    assign s6_offset[boundary]  = s6_target[2:0] - s6_below[2:0];
  end

  // Stage 7: pick the byte that holds the target member

  logic [BYTES*8-1:0]     s6_padded;
  logic [BYTES-1:0]       s6_select;
  logic [7:0]             s6_byte;
  logic [2:0]             s6_rank;
  logic [INDEX_WIDTH-1:0] s6_byte_index;

  always_comb begin
    s6_padded                = '0;
    s6_padded[MAX_GROUP-1:0] = s6_bitmap;
  end

  // The selected byte is the last boundary that the target reaches
  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_select
    assign s6_select[byte_index] = s6_reached[byte_index] & ~s6_reached[byte_index+1];
  end

  // Take its bits, its index and the rank of the target inside it
  always_comb begin
    s6_byte       = '0;
    s6_rank       = '0;
    s6_byte_index = '0;
    for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
      if (s6_select[byte_index]) begin
        s6_byte       = s6_byte | s6_padded[8*byte_index +: 8];
        s6_rank       = s6_rank | s6_offset[byte_index];
        s6_byte_index = s6_byte_index | INDEX_WIDTH'(byte_index);
      end
    end
  end

  logic                   s7_group;
  logic [8:0]             s7_member;
  logic [7:0]             s7_byte;
  logic [2:0]             s7_rank;
  logic [INDEX_WIDTH-1:0] s7_byte_index;
  logic                   s7_empty;
  logic [8:0]             s7_base;
  logic [8:0]             s7_fallback;

  always_ff @(posedge s7_pass_clk) begin
    s7_group  <= s6_group;
    s7_member <= s6_member;
  end

  always_ff @(posedge s7_group_clk) begin
    s7_byte       <= s6_byte;
    s7_rank       <= s6_rank;
    s7_byte_index <= s6_byte_index;
    s7_empty      <= s6_empty;
    s7_base       <= s6_base;
    s7_fallback   <= s6_fallback;
  end

  // Stage 8: find the bit inside the byte and add the base

  logic [7:0][2:0] s7_below;
  logic [7:0]      s7_hit;
  logic [2:0]      s7_position;
  logic [3:0]      s7_low_sum;
  logic [5:0]      s7_high_sum;
  logic [5:0]      s7_high_carry;
  logic [8:0]      s7_selected;
  logic [8:0]      s7_next_member;

  // Count the live bits below each bit of the byte
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      s7_below[bit_index] = '0;
      for (int lower = 0; lower < bit_index; lower++) begin
        s7_below[bit_index] = s7_below[bit_index] + {2'b00, s7_byte[lower]};
      end
    end
  end

  // Mark the live bit with exactly rank live bits below it
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_hit
    assign s7_hit[bit_index] = s7_byte[bit_index] & (s7_below[bit_index] == s7_rank);
  end

  always_comb begin
    s7_position = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (s7_hit[bit_index]) begin
        s7_position = s7_position | 3'(bit_index);
      end
    end
  end

  // Add the base modulo 512, with the upper bits chosen by the carry of the lower three
  assign s7_low_sum    = {1'b0, s7_base[2:0]} + {1'b0, s7_position};
  assign s7_high_sum   = s7_base[8:3] + 6'(s7_byte_index);
  assign s7_high_carry = s7_high_sum + 6'd1;
  assign s7_selected   = {(s7_low_sum[3] ? s7_high_carry : s7_high_sum), s7_low_sum[2:0]};

  always_comb begin
    if (!s7_group) begin
      s7_next_member = s7_member;
    end else if (s7_empty) begin
      s7_next_member = s7_fallback;
    end else begin
      s7_next_member = s7_selected;
    end
  end

  logic s8_clk;

  asu_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (s7_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_member <= s7_next_member;
  end

endmodule
