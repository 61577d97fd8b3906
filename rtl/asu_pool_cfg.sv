// Pool configuration port

module asu_pool_cfg (
  input  logic              clk,
  input  logic              reset,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [13:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_done,
  output logic              cfg_error,
  output logic [31:0]       cfg_rdata,

  output logic [7:0]        pool_allot,

  input  logic [7:0]        bank_busy,
  input  logic [7:0][127:0] bank_rdata,
  output logic [7:0]        bank_issue,
  output logic              bank_write,
  output logic [7:0]        bank_row,
  output logic [127:0]      stage_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT,
    READ,
    CAPTURE,
    DONE
  } state_t;

  state_t       state;
  state_t       state_next;

  logic         write_q;
  logic [13:0]  addr_q;
  logic [31:0]  wdata_q;
  logic [7:0]   timer;

  logic [2:0]   mask;
  logic [10:0]  tag;

  logic         register_access;
  logic         allot_access;
  logic [10:0]  entry;
  logic [1:0]   column;
  logic [2:0]   bank;
  logic [127:0] bank_word;
  logic         staged_full;
  logic         bank_free;

  logic         finish;
  logic         finish_error;
  logic [31:0]  finish_data;
  logic         stage_load;
  logic         mask_clear;

  // Split the word address
  assign register_access = addr_q[13];
  assign allot_access    = addr_q[12:0] == 13'h0000;
  assign entry           = addr_q[12:2];
  assign column          = addr_q[1:0];
  assign bank            = {addr_q[12:11], addr_q[2]};
  assign bank_row        = addr_q[10:3];
  assign bank_word       = bank_rdata[bank];
  assign bank_free       = !bank_busy[bank];
  assign bank_write      = write_q;
  assign staged_full     = (mask == 3'b111) && (tag == entry);

  // Sequence one access
  always_comb begin
    state_next   = state;
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = '0;
    stage_load   = 1'b0;
    mask_clear       = 1'b0;
    case (state)
      IDLE: begin
        if (cfg_valid)
          state_next = DECODE;
      end
      DECODE: begin
        if (register_access) begin
          finish       = 1'b1;
          finish_error = !allot_access;
          finish_data  = (allot_access && !write_q) ? {24'd0, pool_allot} : '0;
        end else if (!write_q) begin
          state_next = WAIT;
        end else if (column != 2'd3) begin
          finish     = 1'b1;
          stage_load = 1'b1;
        end else if (staged_full) begin
          state_next = WAIT;
          stage_load = 1'b1;
          mask_clear     = 1'b1;
        end else begin
          finish       = 1'b1;
          finish_error = 1'b1;
          mask_clear       = 1'b1;
        end
      end
      WAIT: begin
        if (bank_free) begin
          if (write_q)
            finish = 1'b1;
          else
            state_next = READ;
        end else if (timer == 8'd255) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end
      end
      READ: begin
        state_next = CAPTURE;
      end
      CAPTURE: begin
        finish      = 1'b1;
        finish_data = bank_word[32*column +: 32];
      end
      DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (finish)
      state_next = DONE;
  end

  // Issue into the bank's first cycle without a lookup
  assign bank_issue = {7'd0, state == WAIT && bank_free} << bank;

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      cfg_done   <= 1'b0;
      cfg_error  <= 1'b0;
      mask       <= '0;
      pool_allot <= 8'hE4;
    end else begin
      state    <= state_next;
      cfg_done <= finish;
      if (finish)
        cfg_error <= finish_error;
      if (state == DECODE && register_access && allot_access && write_q)
        pool_allot <= wdata_q[7:0];
      if (mask_clear)
        mask <= '0;
      else if (stage_load && tag == entry)
        mask <= mask | (3'b001 << column);
      else if (stage_load)
        mask <= 3'b001 << column;
    end
  end

  // Access, staging and read data
  always_ff @(posedge clk) begin
    if (state == IDLE && cfg_valid) begin
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
    if (state == DECODE)
      timer <= '0;
    else if (state == WAIT)
      timer <= timer + 8'd1;
    if (stage_load)
      stage_data[32*column +: 32] <= wdata_q;
    if (stage_load && !mask_clear)
      tag <= entry;
    if (finish)
      cfg_rdata <= finish_data;
  end

endmodule
