// Configuration controller, core side of the crossing

module asu_cfg_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fabric_rst_n,
  input  logic            scan_en,

  input  logic            req,
  input  logic [14:0]     req_addr,
  input  logic            req_write,
  input  logic [31:0]     req_wdata,
  output logic            ack,
  output logic            ack_error,
  output logic [31:0]     ack_rdata,
  output logic            ready,
  input  logic            ready_seen,

  output logic [4:0]      cfg_valid,
  output logic            cfg_write,
  output logic [13:0]     cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [4:0]      cfg_done,
  input  logic [4:0]      cfg_error,
  input  logic [4:0][31:0] cfg_rdata
);

  localparam logic [31:0] ASU_ID = 32'h4153_5501;
  localparam int          POOL   = 4;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SERVE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        reset;
  logic        req_sync;
  logic        ready_returned;
  logic        ready_returned_q;
  logic        ready_crossed_low;
  logic        fabric_rst_n_sync;
  logic        fabric_reset;
  logic        orphan;

  logic [14:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  logic [1:0]  region;
  logic        id_access;
  logic        allot_access;
  logic        top_error;
  logic [4:0]  target;
  logic [13:0] target_addr;

  logic [4:0]  target_q;
  logic [4:0]  done_q;
  logic [4:0]  error_q;
  logic [4:0][31:0] rdata_q;

  logic        take;
  logic        drive;
  logic        clk_take;
  logic        clk_drive;
  logic        answered;
  logic        served;
  logic [31:0] served_rdata;
  logic        served_error;

  // Retime the synchronized core reset, so that it is also asserted on a clock edge
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Synchronize the request and the fabric reset
  asu_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  asu_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_rst_n_sync)
  );

  assign fabric_reset = !fabric_rst_n_sync;

  // Return the slave's synchronized ready level. Neither these flops nor the
  // request's synchronizer are cleared by a core reset, so after any reset,
  // however short, the level read back low shows that the slave has seen
  // ready low. The third flop waits out one cycle of metastable settling, so
  // that a request raised on the slave's last edge with ready high is seen
  // here before ready can rise again.
  asu_sync u_ready_return (
    .clk (clk),
    .d   (ready_seen),
    .q   (ready_returned)
  );

  always_ff @(posedge clk) begin
    ready_returned_q <= ready_returned;
  end

  assign ready_crossed_low = !ready_returned && !ready_returned_q;

  // Take a request only while ready, which the slave has seen low and then
  // high since the last reset
  assign take = (state == IDLE) && ready && req_sync && !fabric_reset;

  // Decode the word address
  assign region       = access_addr[14:13];
  assign id_access    = access_addr[12:0] == 13'h0000;
  assign allot_access = access_addr[12:0] == 13'h0001;
  assign top_error    = !allot_access && (access_write || !id_access);

  always_comb begin
    target      = '0;
    target_addr = {1'b0, access_addr[12:0]};
    case (region)
      2'b00, 2'b01: begin
        target[{1'b0, access_addr[13:12]}] = 1'b1;
        target_addr                = {2'b00, access_addr[11:0]};
      end
      2'b10: begin
        target[POOL] = 1'b1;
      end
      default: begin
        target[POOL] = allot_access;
        target_addr  = 14'h2000;
      end
    endcase
  end

  // Register the partitions' answers where they arrive
  // Only the drop of cfg_valid uses cfg_done directly, because the partition
  // expects cfg_valid low in the cycle after its done pulse.
  always_ff @(posedge clk) begin
    done_q  <= cfg_done;
    error_q <= cfg_error;
    rdata_q <= cfg_rdata;
  end

  // Collect the answer of the partition in service
  assign served       = |(done_q & target_q);
  assign served_error = |(error_q & target_q);

  always_comb begin
    served_rdata = '0;
    for (int unit = 0; unit < 5; unit++)
      served_rdata = served_rdata | ({32{target_q[unit]}} & rdata_q[unit]);
  end

  // Top registers answer at once
  assign answered = (state == DECODE) && !fabric_reset && (target == '0);

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      ack       <= 1'b0;
      ready     <= 1'b0;
      orphan    <= 1'b0;
      cfg_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= DECODE;
        end
        DECODE: begin
          if (fabric_reset) begin
            state <= IDLE;
          end else if (target == '0) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end else begin
            state     <= SERVE;
            cfg_valid <= target;
          end
        end
        SERVE: begin
          if (fabric_reset)
            orphan <= 1'b1;
          if (served) begin
            orphan <= 1'b0;
            if (orphan || fabric_reset) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              ack   <= 1'b1;
            end
          end
        end
        ACKNOWLEDGE: begin
          if (fabric_reset || !req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // Release each partition as it answers
      if (state != DECODE)
        cfg_valid <= cfg_valid & ~cfg_done;
      // An access cut off by a fabric reset keeps the slave out until it has ended.
      // Ready rises only once the slave has seen it low and the request is low.
      if (fabric_reset && (state != IDLE || req_sync))
        ready <= 1'b0;
      else if (state == IDLE && !req_sync && !fabric_reset && ready_crossed_low)
        ready <= 1'b1;
    end
  end

  // Copy the held access
  asu_clock_gate u_gate_take (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (clk_take)
  );

  always_ff @(posedge clk_take) begin
    access_addr  <= req_addr;
    access_write <= req_write;
    access_wdata <= req_wdata;
  end

  // Drive the shared buses
  assign drive = state == DECODE;

  asu_clock_gate u_gate_drive (
    .clk       (clk),
    .enable    (drive),
    .scan_en   (scan_en),
    .gated_clk (clk_drive)
  );

  always_ff @(posedge clk_drive) begin
    target_q  <= target;
    cfg_write <= access_write;
    cfg_addr  <= target_addr;
    cfg_wdata <= access_wdata;
  end

  // Hold the answer for the slave
  always_ff @(posedge clk) begin
    if (answered) begin
      ack_error <= top_error;
      ack_rdata <= top_error ? 32'd0 : ASU_ID;
    end else if (state == SERVE && served) begin
      ack_error <= served_error;
      ack_rdata <= served_rdata;
    end
  end

endmodule
