// Action pool partition

module asu_pool (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    req_valid,
  input  logic [51:0]   req_pointer,
  input  logic [11:0]   req_width,
  input  logic [71:0]   req_context,
  input  logic [3:0]    req_error,

  output logic [3:0]    action_valid,
  output logic [1023:0] action_data,
  output logic [71:0]   action_context,
  output logic [3:0]    action_error,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  input  logic [13:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_done,
  output logic          cfg_error,
  output logic [31:0]   cfg_rdata,

  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  logic                rst_n_retimed;
  logic                reset;
  logic [7:0]          pool_allot;

  logic [3:0][3:0]     lookup_target;
  logic [3:0]          lookup_odd;
  logic [3:0]          lookup_last;
  logic [3:0][7:0]     lookup_row_even;
  logic [3:0][7:0]     lookup_row_odd;
  logic [3:0][1:0]     lookup_offset;
  logic [3:0][2:0]     lookup_width;

  logic [3:0]          valid_s14;
  logic [3:0]          error_s14;
  logic [3:0][17:0]    context_s14;
  logic [3:0]          read_s14;
  logic [3:0][1:0]     pair_s14;

  logic [7:0]          bank_busy;
  logic [7:0]          bank_issue;
  logic                bank_write;
  logic [7:0]          bank_row;
  logic [127:0]        stage_data;
  logic [7:0][127:0]   bank_rdata;
  logic [3:0][255:0]   aligned_s15;

  logic [3:0][255:0]   lane_data;

  // Retime the synchronized core reset
  always_ff @(posedge clk) begin
    rst_n_retimed <= rst_n;
  end

  assign reset = !rst_n_retimed;

  // Stages 12 to 14, one request path per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_request
    asu_pool_request #(
      .LANE (2'(lane))
    ) u_request (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .pool_allot      (pool_allot),
      .req_valid       (req_valid[lane]),
      .req_pointer     (req_pointer[13*lane +: 13]),
      .req_width       (req_width[3*lane +: 3]),
      .req_context     (req_context[18*lane +: 18]),
      .req_error       (req_error[lane]),
      .lookup_target   (lookup_target[lane]),
      .lookup_odd      (lookup_odd[lane]),
      .lookup_last     (lookup_last[lane]),
      .lookup_row_even (lookup_row_even[lane]),
      .lookup_row_odd  (lookup_row_odd[lane]),
      .lookup_offset   (lookup_offset[lane]),
      .lookup_width    (lookup_width[lane]),
      .valid_s14       (valid_s14[lane]),
      .error_s14       (error_s14[lane]),
      .context_s14     (context_s14[lane]),
      .read_s14        (read_s14[lane]),
      .pair_s14        (pair_s14[lane])
    );
  end

  // Stages 13 to 15, one bank pair each
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    asu_pool_pair #(
      .PAIR (2'(pair))
    ) u_pair (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .owner           (pool_allot[2*pair +: 2]),
      .lookup_target   (lookup_target),
      .lookup_odd      (lookup_odd),
      .lookup_last     (lookup_last),
      .lookup_row_even (lookup_row_even),
      .lookup_row_odd  (lookup_row_odd),
      .lookup_offset   (lookup_offset),
      .lookup_width    (lookup_width),
      .bank_busy       (bank_busy[2*pair +: 2]),
      .cfg_issue       (bank_issue[2*pair +: 2]),
      .cfg_write       (bank_write),
      .cfg_row         (bank_row),
      .cfg_wdata       (stage_data),
      .bank_rdata      (bank_rdata[2*pair +: 2]),
      .aligned_s15     (aligned_s15[pair])
    );
  end

  // Stages 15 to 17, one return path per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    asu_pool_return u_return (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .valid_s14      (valid_s14[lane]),
      .error_s14      (error_s14[lane]),
      .context_s14    (context_s14[lane]),
      .read_s14       (read_s14[lane]),
      .pair_s14       (pair_s14[lane]),
      .aligned_s15    (aligned_s15),
      .action_valid   (action_valid[lane]),
      .action_error   (action_error[lane]),
      .action_context (action_context[18*lane +: 18]),
      .action_data    (lane_data[lane])
    );
  end

  // Interleave the lanes by word in ALU order
  for (genvar column = 0; column < 8; column++) begin : g_column
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign action_data[32*(4*column+lane) +: 32] = lane_data[lane][32*column +: 32];
    end
  end

  // Configuration port
  asu_pool_cfg u_cfg (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_error  (cfg_error),
    .cfg_rdata  (cfg_rdata),
    .pool_allot (pool_allot),
    .bank_busy  (bank_busy),
    .bank_rdata (bank_rdata),
    .bank_issue (bank_issue),
    .bank_write (bank_write),
    .bank_row   (bank_row),
    .stage_data (stage_data)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

endmodule
