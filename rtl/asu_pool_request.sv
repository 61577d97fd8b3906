// Pool request stages of one lane

module asu_pool_request #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  pool_allot,

  input  logic        req_valid,
  input  logic [12:0] req_pointer,
  input  logic [2:0]  req_width,
  input  logic [17:0] req_context,
  input  logic        req_error,

  output logic [3:0]  lookup_target,
  output logic        lookup_odd,
  output logic        lookup_last,
  output logic [7:0]  lookup_row_even,
  output logic [7:0]  lookup_row_odd,
  output logic [1:0]  lookup_offset,
  output logic [2:0]  lookup_width,

  output logic        valid_s14,
  output logic        error_s14,
  output logic [17:0] context_s14,
  output logic        read_s14,
  output logic [1:0]  pair_s14
);

  logic        valid_s12;
  logic [12:0] pointer_s12;
  logic [2:0]  width_s12;
  logic [17:0] context_s12;
  logic        error_s12;
  logic        last_s12;
  logic        clk_s12;

  logic [1:0]  lookup_pair;
  logic        lookup_read;
  logic [8:0]  word;
  logic [1:0]  owner;
  logic        owned;
  logic [3:0]  span;
  logic        range_error;
  logic        lookup_error;

  logic        valid_s13;
  logic        error_s13;
  logic [17:0] context_s13;
  logic        read_s13;
  logic [1:0]  pair_s13;
  logic        clk_s13;
  logic        clk_s14;

  // Stage 12 request registers
  // The target pair and word 511 are decoded on the way in, so that the bank
  // selection behind them stays short.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s12     <= 1'b0;
      lookup_target <= '0;
    end else begin
      valid_s12     <= req_valid;
      lookup_target <= (req_valid && !req_error) ? (4'b0001 << req_pointer[12:11]) : 4'b0000;
    end
  end

  asu_clock_gate u_gate_s12 (
    .clk       (clk),
    .enable    (req_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_s12)
  );

  always_ff @(posedge clk_s12) begin
    pointer_s12 <= req_pointer;
    width_s12   <= req_width;
    context_s12 <= req_context;
    error_s12   <= req_error;
    last_s12    <= &req_pointer[10:2];
  end

  // Split the action pointer
  assign lookup_pair   = pointer_s12[12:11];
  assign word          = pointer_s12[10:2];
  assign lookup_offset = pointer_s12[1:0];
  assign lookup_width  = width_s12;
  assign lookup_odd    = word[0];
  assign lookup_last   = last_s12;

  // Check ownership against this cycle's allotment
  assign owner = pool_allot[2*lookup_pair +: 2];
  assign owned = owner == LANE;

  // Check the entry against the window and the pair
  assign span        = {2'b00, lookup_offset} + {1'b0, width_s12};
  assign range_error = (span > 4'd7) || (lookup_last && span > 4'd3);

  assign lookup_read  = valid_s12 && !error_s12 && owned;
  assign lookup_error = error_s12 || !owned || range_error;

  // Derive the bank rows of words k and k+1
  assign lookup_row_odd  = word[8:1];
  assign lookup_row_even = word[8:1] + {7'd0, word[0]};

  // Stage 13 lane state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s13 <= 1'b0;
      read_s13  <= 1'b0;
    end else begin
      valid_s13 <= valid_s12;
      read_s13  <= lookup_read;
    end
  end

  asu_clock_gate u_gate_s13 (
    .clk       (clk),
    .enable    (valid_s12),
    .scan_en   (scan_en),
    .gated_clk (clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    error_s13   <= lookup_error;
    context_s13 <= context_s12;
    pair_s13    <= lookup_pair;
  end

  // Stage 14 lane state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s14 <= 1'b0;
      read_s14  <= 1'b0;
    end else begin
      valid_s14 <= valid_s13;
      read_s14  <= read_s13;
    end
  end

  asu_clock_gate u_gate_s14 (
    .clk       (clk),
    .enable    (valid_s13),
    .scan_en   (scan_en),
    .gated_clk (clk_s14)
  );

  always_ff @(posedge clk_s14) begin
    error_s14   <= error_s13;
    context_s14 <= context_s13;
    pair_s14    <= pair_s13;
  end

endmodule
