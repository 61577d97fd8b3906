// Pool bank with its address stage

module asu_pool_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lookup_read,
  input  logic [7:0]   lookup_row,
  input  logic         cfg_issue,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_row,
  input  logic [127:0] cfg_wdata,
  output logic [127:0] rdata
);

  logic       access;
  logic       enable_s13;
  logic       write_s13;
  logic [7:0] row_s13;
  logic       clk_s13;

  // A lookup always has the bank, and configuration issues only into a free cycle
  assign access = lookup_read | cfg_issue;

  // Stage 13 bank address
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_s13 <= 1'b0;
      write_s13  <= 1'b0;
    end else begin
      enable_s13 <= access;
      write_s13  <= cfg_issue && cfg_write && !lookup_read;
    end
  end

  asu_clock_gate u_gate_s13 (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (clk_s13)
  );

  always_ff @(posedge clk_s13) begin
    if (lookup_read)
      row_s13 <= lookup_row;
    else
      row_s13 <= cfg_row;
  end

  // Stage 14 bank data at the macro outputs
  asu_ram_256x128 u_ram (
    .clk   (clk),
    .enable(enable_s13),
    .write (write_s13),
    .addr  (row_s13),
    .wdata (cfg_wdata),
    .rdata (rdata)
  );

endmodule
