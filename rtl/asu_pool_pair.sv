// Pool bank pair with its aligner

module asu_pool_pair #(
  parameter logic [1:0] PAIR = 2'd0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [1:0]        owner,
  input  logic [3:0][3:0]   lookup_target,
  input  logic [3:0]        lookup_odd,
  input  logic [3:0]        lookup_last,
  input  logic [3:0][7:0]   lookup_row_even,
  input  logic [3:0][7:0]   lookup_row_odd,
  input  logic [3:0][1:0]   lookup_offset,
  input  logic [3:0][2:0]   lookup_width,
  output logic [1:0]        bank_busy,

  input  logic [1:0]        cfg_issue,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_row,
  input  logic [127:0]      cfg_wdata,
  output logic [1:0][127:0] bank_rdata,

  output logic [255:0]      aligned_s15
);

  logic [3:0]   hit;
  logic         pair_read;
  logic         hit_odd;
  logic         hit_last;
  logic [7:0]   hit_row_even;
  logic [7:0]   hit_row_odd;
  logic [1:0]   hit_offset;
  logic [2:0]   hit_width;

  logic         read_s13;
  logic         odd_s13;
  logic         last_s13;
  logic [1:0]   offset_s13;
  logic [2:0]   width_s13;
  logic         clk_s13;

  logic [7:0]   keep;

  logic         read_s14;
  logic         odd_s14;
  logic [1:0]   offset_s14;
  logic [7:0]   keep_s14;
  logic         clk_s14;

  logic [127:0] word_low;
  logic [127:0] word_high;
  logic [255:0] window;
  logic [255:0] shifted;
  logic [255:0] masked;
  logic         valid_s15;

  // Take the lookup of the owning lane, at most one hits
  always_comb begin
    hit          = '0;
    hit_odd      = 1'b0;
    hit_last     = 1'b0;
    hit_row_even = '0;
    hit_row_odd  = '0;
    hit_offset   = '0;
    hit_width    = '0;
    for (int lane = 0; lane < 4; lane++) begin
      hit[lane]    = lookup_target[lane][PAIR] && (owner == 2'(lane));
      hit_odd      = hit_odd | (hit[lane] & lookup_odd[lane]);
      hit_last     = hit_last | (hit[lane] & lookup_last[lane]);
      hit_row_even = hit_row_even | ({8{hit[lane]}} & lookup_row_even[lane]);
      hit_row_odd  = hit_row_odd | ({8{hit[lane]}} & lookup_row_odd[lane]);
      hit_offset   = hit_offset | ({2{hit[lane]}} & lookup_offset[lane]);
      hit_width    = hit_width | ({3{hit[lane]}} & lookup_width[lane]);
    end
  end

  assign pair_read = |hit;

  // Word 511 has no successor, so the even bank stays idle
  assign bank_busy[0] = pair_read && !hit_last;
  assign bank_busy[1] = pair_read;

  // Banks 2p and 2p+1
  asu_pool_bank u_bank_even (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_read (bank_busy[0]),
    .lookup_row  (hit_row_even),
    .cfg_issue   (cfg_issue[0]),
    .cfg_write   (cfg_write),
    .cfg_row     (cfg_row),
    .cfg_wdata   (cfg_wdata),
    .rdata       (bank_rdata[0])
  );

  asu_pool_bank u_bank_odd (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lookup_read (bank_busy[1]),
    .lookup_row  (hit_row_odd),
    .cfg_issue   (cfg_issue[1]),
    .cfg_write   (cfg_write),
    .cfg_row     (cfg_row),
    .cfg_wdata   (cfg_wdata),
    .rdata       (bank_rdata[1])
  );

  // Stage 13 pair state
  always_ff @(posedge clk) begin
    if (reset)
      read_s13 <= 1'b0;
    else
      read_s13 <= pair_read;
  end

  asu_clock_gate u_gate_s13 (
    .clk       (clk),
    .enable    (pair_read),
    .scan_en   (scan_en),
    .gated_clk (clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    odd_s13    <= hit_odd;
    last_s13   <= hit_last;
    offset_s13 <= hit_offset;
    width_s13  <= hit_width;
  end

  // Mark the columns inside the entry and before the end of the pair
  always_comb begin
    for (int column = 0; column < 8; column++)
      keep[column] = (column <= int'(width_s13)) && !(last_s13 && column + int'(offset_s13) > 3);
  end

  // Stage 14 pair state
  always_ff @(posedge clk) begin
    if (reset)
      read_s14 <= 1'b0;
    else
      read_s14 <= read_s13;
  end

  asu_clock_gate u_gate_s14 (
    .clk       (clk),
    .enable    (read_s13),
    .scan_en   (scan_en),
    .gated_clk (clk_s14)
  );

  always_ff @(posedge clk_s14) begin
    odd_s14    <= odd_s13;
    offset_s14 <= offset_s13;
    keep_s14   <= keep;
  end

  // Order the two bank words into the window
  // The even bank is not read at word 511 and holds an old word, which the
  // column mask removes.
  assign word_low  = odd_s14 ? bank_rdata[1] : bank_rdata[0];
  assign word_high = odd_s14 ? bank_rdata[0] : bank_rdata[1];
  assign window    = {word_high, word_low};

  // Shift by the offset and cut to the entry
  assign shifted = window >> {offset_s14, 5'd0};

  always_comb begin
    for (int column = 0; column < 8; column++)
      masked[32*column +: 32] = {32{keep_s14[column]}} & shifted[32*column +: 32];
  end

  // Stage 15 aligned entry
  always_ff @(posedge clk) begin
    if (reset)
      valid_s15 <= 1'b0;
    else
      valid_s15 <= read_s14;
  end

  asu_pool_clear_reg #(
    .WIDTH (256)
  ) u_aligned_s15 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (read_s14),
    .held    (valid_s15),
    .d       (masked),
    .q       (aligned_s15)
  );

endmodule
