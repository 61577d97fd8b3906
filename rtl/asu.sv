// Action and selector unit

module asu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  input  logic [3:0]    match_valid,
  input  logic [255:0]  match_data,
  output logic [3:0]    action_valid,
  output logic [1023:0] action_data,
  output logic [71:0]   action_context,
  output logic [3:0]    action_error,

  input  logic          ahb_hsel,
  input  logic [16:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out
);

  logic                core_rst_n;
  logic                fabric_rst_n;

  logic [3:0]          valid_s1;
  logic [3:0][63:0]    data_s1;

  logic [3:0]          req_valid;
  logic [3:0][12:0]    req_pointer;
  logic [3:0][2:0]     req_width;
  logic [3:0][17:0]    req_context;
  logic [3:0]          req_error;

  logic [3:0]          valid_s17;
  logic [1023:0]       data_s17;
  logic [71:0]         context_s17;
  logic [3:0]          error_s17;
  logic [3:0][255:0]   lane_data_s17;
  logic [3:0][255:0]   lane_data_s18;

  logic                cfg_req;
  logic [14:0]         cfg_req_addr;
  logic                cfg_req_write;
  logic [31:0]         cfg_req_wdata;
  logic                cfg_ack;
  logic                cfg_ack_error;
  logic [31:0]         cfg_ack_rdata;
  logic                cfg_ready;
  logic                cfg_ready_seen;

  logic [4:0]          cfg_valid;
  logic                cfg_write;
  logic [13:0]         cfg_addr;
  logic [31:0]         cfg_wdata;
  logic [4:0]          cfg_done;
  logic [4:0]          cfg_error;
  logic [4:0][31:0]    cfg_rdata;

  // Reset synchronizers
  asu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  asu_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Lanes with their stage 1 port registers
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    asu_top_match_reg u_match_reg (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .match_valid (match_valid[lane]),
      .match_data  (match_data[64*lane +: 64]),
      .valid_s1    (valid_s1[lane]),
      .data_s1     (data_s1[lane])
    );
  end

  asu_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .match_valid (valid_s1[0]),
    .match_data  (data_s1[0]),
    .req_valid   (req_valid[0]),
    .req_pointer (req_pointer[0]),
    .req_width   (req_width[0]),
    .req_context (req_context[0]),
    .req_error   (req_error[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[11:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[0]),
    .cfg_error   (cfg_error[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  asu_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .match_valid (valid_s1[1]),
    .match_data  (data_s1[1]),
    .req_valid   (req_valid[1]),
    .req_pointer (req_pointer[1]),
    .req_width   (req_width[1]),
    .req_context (req_context[1]),
    .req_error   (req_error[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[11:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[1]),
    .cfg_error   (cfg_error[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  asu_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .match_valid (valid_s1[2]),
    .match_data  (data_s1[2]),
    .req_valid   (req_valid[2]),
    .req_pointer (req_pointer[2]),
    .req_width   (req_width[2]),
    .req_context (req_context[2]),
    .req_error   (req_error[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[11:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[2]),
    .cfg_error   (cfg_error[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  asu_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .match_valid (valid_s1[3]),
    .match_data  (data_s1[3]),
    .req_valid   (req_valid[3]),
    .req_pointer (req_pointer[3]),
    .req_width   (req_width[3]),
    .req_context (req_context[3]),
    .req_error   (req_error[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr[11:0]),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done[3]),
    .cfg_error   (cfg_error[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // Pool
  asu_pool u_pool (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_pointer    (req_pointer),
    .req_width      (req_width),
    .req_context    (req_context),
    .req_error      (req_error),
    .action_valid   (valid_s17),
    .action_data    (data_s17),
    .action_context (context_s17),
    .action_error   (error_s17),
    .cfg_valid      (cfg_valid[4]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done[4]),
    .cfg_error      (cfg_error[4]),
    .cfg_rdata      (cfg_rdata[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  // Stage 18 port registers, one lane's words each
  for (genvar lane = 0; lane < 4; lane++) begin : g_action
    for (genvar column = 0; column < 8; column++) begin : g_column
      assign lane_data_s17[lane][32*column +: 32]  = data_s17[32*(4*column+lane) +: 32];
      assign action_data[32*(4*column+lane) +: 32] = lane_data_s18[lane][32*column +: 32];
    end

    asu_top_action_reg u_action_reg (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .valid_s17   (valid_s17[lane]),
      .error_s17   (error_s17[lane]),
      .context_s17 (context_s17[18*lane +: 18]),
      .data_s17    (lane_data_s17[lane]),
      .valid_s18   (action_valid[lane]),
      .error_s18   (action_error[lane]),
      .context_s18 (action_context[18*lane +: 18]),
      .data_s18    (lane_data_s18[lane])
    );
  end

  // AHB-Lite slave on the fabric clock
  asu_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (fabric_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (cfg_req),
    .req_addr      (cfg_req_addr),
    .req_write     (cfg_req_write),
    .req_wdata     (cfg_req_wdata),
    .ack           (cfg_ack),
    .ack_error     (cfg_ack_error),
    .ack_rdata     (cfg_ack_rdata),
    .ready         (cfg_ready),
    .ready_seen    (cfg_ready_seen)
  );

  // Configuration controller on the core clock
  asu_cfg_ctrl u_cfg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .req          (cfg_req),
    .req_addr     (cfg_req_addr),
    .req_write    (cfg_req_write),
    .req_wdata    (cfg_req_wdata),
    .ack          (cfg_ack),
    .ack_error    (cfg_ack_error),
    .ack_rdata    (cfg_ack_rdata),
    .ready        (cfg_ready),
    .ready_seen   (cfg_ready_seen),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata)
  );

  // Top chains are stitched after synthesis
  assign scan_out[3:0] = 4'b0000;

endmodule
