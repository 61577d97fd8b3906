// Pool return path of one lane

module asu_pool_return (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              valid_s14,
  input  logic              error_s14,
  input  logic [17:0]       context_s14,
  input  logic              read_s14,
  input  logic [1:0]        pair_s14,
  input  logic [3:0][255:0] aligned_s15,

  output logic              action_valid,
  output logic              action_error,
  output logic [17:0]       action_context,
  output logic [255:0]      action_data
);

  logic         valid_s15;
  logic         error_s15;
  logic [17:0]  context_s15;
  logic [3:0]   select_s15;
  logic [255:0] picked;

  logic         valid_s16;
  logic         error_s16;
  logic [17:0]  context_s16;
  logic [255:0] data_s16;

  // Stage 15 lane state and pair select
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s15   <= 1'b0;
      error_s15   <= 1'b0;
      context_s15 <= '0;
      select_s15  <= '0;
    end else begin
      valid_s15   <= valid_s14;
      error_s15   <= valid_s14 && error_s14;
      context_s15 <= valid_s14 ? context_s14 : '0;
      select_s15  <= (valid_s14 && read_s14) ? (4'b0001 << pair_s14) : 4'b0000;
    end
  end

  // Pick the pair that this lane read
  always_comb begin
    picked = '0;
    for (int pair = 0; pair < 4; pair++)
      picked = picked | ({256{select_s15[pair]}} & aligned_s15[pair]);
  end

  // Stage 16 crossbar first level
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s16   <= 1'b0;
      error_s16   <= 1'b0;
      context_s16 <= '0;
    end else begin
      valid_s16   <= valid_s15;
      error_s16   <= error_s15;
      context_s16 <= context_s15;
    end
  end

  asu_pool_clear_reg #(
    .WIDTH (256)
  ) u_data_s16 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (valid_s15),
    .held    (valid_s16),
    .d       (picked),
    .q       (data_s16)
  );

  // Stage 17 output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      action_valid   <= 1'b0;
      action_error   <= 1'b0;
      action_context <= '0;
    end else begin
      action_valid   <= valid_s16;
      action_error   <= error_s16;
      action_context <= context_s16;
    end
  end

  asu_pool_clear_reg #(
    .WIDTH (256)
  ) u_data_s17 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .load    (valid_s16),
    .held    (action_valid),
    .d       (data_s16),
    .q       (action_data)
  );

endmodule
