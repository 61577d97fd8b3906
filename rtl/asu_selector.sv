// Group member selector

module asu_selector #(
  parameter int MAX_GROUP = 64
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         s4_valid,
  input  logic         s5_valid,
  input  logic         s6_valid,
  input  logic         s7_valid,
  input  logic         s4_group,
  input  logic [8:0]   s4_member,
  input  logic [15:0]  s4_hash,
  input  logic [MAX_GROUP-1:0] s4_live,
  input  logic [8:0]   s4_base,
  input  logic [8:0]   s4_fallback,
  output logic [8:0]   s8_member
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

  // Stage 5: prefix counts of the live bitmap

  logic [BYTES*8-1:0]                        s4_bitmap;
  logic [BYTES-1:0][3:0]                     s4_byte_count;
  logic [BYTES:1][COUNT_WIDTH-1:0]           s4_prefix;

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

  // Sum the bytes below each byte boundary; the last sum is the live count
  for (genvar byte_index = 1; byte_index <= BYTES; byte_index++) begin : g_prefix
    always_comb begin
      s4_prefix[byte_index] = '0;
      for (int lower = 0; lower < byte_index; lower++) begin
        s4_prefix[byte_index] = s4_prefix[byte_index] + COUNT_WIDTH'(s4_byte_count[lower]);
      end
    end
  end

  logic                              s4_group_valid;
  logic                              s5_group;
  logic [8:0]                        s5_member;
  logic [MAX_GROUP-1:0]              s5_bitmap;
  logic [BYTES:1][COUNT_WIDTH-1:0]   s5_prefix;
  logic [15:0]                       s5_hash;
  logic [8:0]                        s5_base;
  logic [8:0]                        s5_fallback;
  logic                              s5_pass_clk;
  logic                              s5_group_clk;

  assign s4_group_valid = s4_valid & s4_group;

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

  always_ff @(posedge s5_pass_clk) begin
    s5_group  <= s4_group;
    s5_member <= s4_member;
  end

  always_ff @(posedge s5_group_clk) begin
    s5_bitmap   <= s4_live;
    s5_prefix   <= s4_prefix;
    s5_hash     <= s4_hash;
    s5_base     <= s4_base;
    s5_fallback <= s4_fallback;
  end

  // Stage 6: scale the hash by the live count

  logic [COUNT_WIDTH-1:0] s5_target;
  logic [15:0]            unused_fraction;
  logic                   s5_group_valid;

  // The target is the integer part of hash / 65536 times the live count
  assign {s5_target, unused_fraction} = {{COUNT_WIDTH{1'b0}}, s5_hash} * {16'b0, s5_prefix[BYTES]};
  assign s5_group_valid = s5_valid & s5_group;

  logic                              s6_group;
  logic [8:0]                        s6_member;
  logic [MAX_GROUP-1:0]              s6_bitmap;
  logic [BYTES-1:1][COUNT_WIDTH-1:0] s6_prefix;
  logic [COUNT_WIDTH-1:0]            s6_target;
  logic                              s6_empty;
  logic [8:0]                        s6_base;
  logic [8:0]                        s6_fallback;
  logic                              s6_pass_clk;
  logic                              s6_group_clk;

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

  always_ff @(posedge s6_pass_clk) begin
    s6_group  <= s5_group;
    s6_member <= s5_member;
  end

  always_ff @(posedge s6_group_clk) begin
    s6_bitmap   <= s5_bitmap;
    s6_prefix   <= s5_prefix[BYTES-1:1];
    s6_target   <= s5_target;
    s6_empty    <= s5_prefix[BYTES] == '0;
    s6_base     <= s5_base;
    s6_fallback <= s5_fallback;
  end

  // Stage 7: find the byte that holds the target member

  logic [BYTES*8-1:0]    s6_padded;
  logic [BYTES:0]        s6_reached;
  logic [BYTES-1:0]      s6_select;
  logic [7:0]            s6_byte;
  logic [2:0]            s6_rank;
  logic [INDEX_WIDTH-1:0] s6_byte_index;

  always_comb begin
    s6_padded                = '0;
    s6_padded[MAX_GROUP-1:0] = s6_bitmap;
  end

  // Compare the target with every byte boundary
  assign s6_reached[0]     = 1'b1;
  assign s6_reached[BYTES] = 1'b0;
  for (genvar byte_index = 1; byte_index < BYTES; byte_index++) begin : g_reached
    assign s6_reached[byte_index] = s6_target >= s6_prefix[byte_index];
  end

  // The selected byte is the last boundary reached
  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_select
    assign s6_select[byte_index] = s6_reached[byte_index] & ~s6_reached[byte_index+1];
  end

  // Pick the byte, the rank inside it and its index
  always_comb begin
    s6_byte       = '0;
    s6_rank       = '0;
    s6_byte_index = '0;
    for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
      if (s6_select[byte_index]) begin
        s6_byte       = s6_byte | s6_padded[8*byte_index +: 8];
        s6_byte_index = s6_byte_index | INDEX_WIDTH'(byte_index);
      end
    end
    if (s6_select[0]) begin
      s6_rank = s6_target[2:0];
    end
    for (int byte_index = 1; byte_index < BYTES; byte_index++) begin
      if (s6_select[byte_index]) begin
        s6_rank = s6_rank | (s6_target[2:0] - s6_prefix[byte_index][2:0]);
      end
    end
  end

  logic                   s6_group_valid;
  logic                   s7_group;
  logic [8:0]             s7_member;
  logic [7:0]             s7_byte;
  logic [2:0]             s7_rank;
  logic [INDEX_WIDTH-1:0] s7_byte_index;
  logic                   s7_empty;
  logic [8:0]             s7_base;
  logic [8:0]             s7_fallback;
  logic                   s7_pass_clk;
  logic                   s7_group_clk;

  assign s6_group_valid = s6_valid & s6_group;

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

  // Add the base with the upper bits selected by the low carry, modulo 512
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
