// Pool output-stage data register

module asu_pool_clear_reg #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load,
  input  logic             held,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic enable;
  logic gated_clk;

  // Clock on a new or a leaving entry, and through reset
  assign enable = load | held | reset;

  asu_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Load zeros unless a valid entry arrives
  always_ff @(posedge gated_clk) begin
    if (load && !reset)
      q <= d;
    else
      q <= '0;
  end

endmodule
