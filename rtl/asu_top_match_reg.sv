// Match result port register of one lane

module asu_top_match_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        match_valid,
  input  logic [63:0] match_data,
  output logic        valid_s1,
  output logic [63:0] data_s1
);

  logic reset;
  logic gated_clk;

  // Retime the synchronized core reset, so that it is also asserted on a clock edge
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Stage 1 valid
  always_ff @(posedge clk) begin
    if (reset)
      valid_s1 <= 1'b0;
    else
      valid_s1 <= match_valid;
  end

  // Stage 1 data, loaded with its valid bit
  asu_clock_gate u_gate (
    .clk       (clk),
    .enable    (match_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_s1 <= match_data;
  end

endmodule
