// Two-flop synchronizer

module asu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Both stages stay out of the scan chains
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
