// AHB-Lite slave and fabric side of the crossing

module asu_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [16:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req,
  output logic [14:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,
  input  logic        ready,
  output logic        ready_seen
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    DATA,
    HOLD,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;

  logic        reset;
  logic        ack_sync;
  logic        ready_sync;

  logic        transfer;
  logic [11:0] lane_word;
  logic        lane_mapped;
  logic        top_mapped;
  logic        mapped;
  logic        legal;
  logic        accept;
  logic        req_next;
  logic        data_phase;
  logic        answer;
  logic        answer_error;
  logic        clk_accept;
  logic        clk_data;
  logic        clk_answer;

  // Retime the synchronized fabric reset, so that it is also asserted on a clock edge
  always_ff @(posedge hclk) begin
    reset <= !hresetn;
  end

  // Synchronize the core side's levels
  asu_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  asu_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_sync)
  );

  // The core side raises ready only once it has seen this level low
  assign ready_seen = ready_sync;

  // Decode the address phase
  assign transfer    = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign lane_word   = ahb_haddr[13:2];
  assign lane_mapped = (lane_word[11:10] == 2'b00) ||
                       (lane_word[11:9] == 3'b010) ||
                       (lane_word[11:10] == 2'b10) ||
                       (lane_word == 12'hC00);
  assign top_mapped  = ahb_haddr[14:3] == 12'h000;
  assign mapped      = ahb_haddr[16] ? (!ahb_haddr[15] || top_mapped) : lane_mapped;
  assign legal       = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00) && mapped;

  // Take a new transfer only while the bus is ready
  assign accept = (state == IDLE || state == ERROR_SECOND) && transfer;

  // Sequence one transfer
  always_comb begin
    state_next = state;
    req_next   = req;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (accept && (!legal || !ready_sync))
          state_next = ERROR_FIRST;
        else if (accept)
          state_next = DATA;
        else
          state_next = IDLE;
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      DATA, HOLD: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!ack_sync) begin
          state_next = WAIT;
          req_next   = 1'b1;
        end else begin
          state_next = HOLD;
        end
      end
      WAIT: begin
        if (!ready_sync) begin
          state_next = ERROR_FIRST;
          req_next   = 1'b0;
        end else if (ack_sync) begin
          state_next = RESPOND;
          req_next   = 1'b0;
        end
      end
      RESPOND: begin
        state_next = answer_error ? ERROR_FIRST : IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Control state and response
  // A transfer that arrives while the retimed reset is still held after
  // hresetn has risen gets the full two-cycle ERROR, because the slave can't
  // take it yet. Masters drive IDLE while hresetn is low.
  always_ff @(posedge hclk) begin
    if (reset) begin
      req <= 1'b0;
      if (state == ERROR_FIRST) begin
        state         <= ERROR_SECOND;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else if (transfer) begin
        state         <= ERROR_FIRST;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else begin
        state         <= IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      state         <= state_next;
      req           <= req_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      ahb_hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  // Hold the access stable while the request is raised
  asu_clock_gate u_gate_accept (
    .clk       (hclk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (clk_accept)
  );

  always_ff @(posedge clk_accept) begin
    req_addr  <= ahb_haddr[16:2];
    req_write <= ahb_hwrite;
  end

  assign data_phase = state == DATA;

  asu_clock_gate u_gate_data (
    .clk       (hclk),
    .enable    (data_phase),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  always_ff @(posedge clk_data) begin
    req_wdata <= ahb_hwdata;
  end

  // Copy the core side's answer
  // Only synchronized levels enable the copy, and the response follows one
  // cycle later from the copy, so no core-domain signal steers the state.
  assign answer = state == WAIT && ready_sync && ack_sync;

  asu_clock_gate u_gate_answer (
    .clk       (hclk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    answer_error <= ack_error;
    ahb_hrdata   <= ack_rdata;
  end

endmodule
