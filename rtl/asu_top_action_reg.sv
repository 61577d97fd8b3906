// Action port register of one lane

module asu_top_action_reg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         valid_s17,
  input  logic         error_s17,
  input  logic [17:0]  context_s17,
  input  logic [255:0] data_s17,
  output logic         valid_s18,
  output logic         error_s18,
  output logic [17:0]  context_s18,
  output logic [255:0] data_s18
);

  logic reset;
  logic load;
  logic enable;
  logic gated_clk;

  // Retime the synchronized core reset, so that every register of the lane
  // sees it on the same clock edge
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign load = valid_s17 && !reset;

  // Stage 18 valid, error and context
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s18   <= 1'b0;
      error_s18   <= 1'b0;
      context_s18 <= '0;
    end else begin
      valid_s18   <= valid_s17;
      error_s18   <= valid_s17 && error_s17;
      context_s18 <= valid_s17 ? context_s17 : '0;
    end
  end

  // Clock the data on a new or a leaving entry, and through reset
  assign enable = valid_s17 | valid_s18 | reset;

  asu_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Stage 18 data, zero unless a valid entry arrives
  always_ff @(posedge gated_clk) begin
    if (load)
      data_s18 <= data_s17;
    else
      data_s18 <= '0;
  end

endmodule
