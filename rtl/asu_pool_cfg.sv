// Pool configuration port

module asu_pool_cfg (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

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
    CAPTURE,
    DONE
  } state_t;

  state_t       state;
  state_t       state_next;

  logic         write_q;
  logic         register_q;
  logic         allot_q;
  logic [10:0]  entry_q;
  logic [3:0]   column_q;
  logic [7:0]   bank_q;
  logic [31:0]  wdata_q;

  logic [7:0]   pending;
  logic         issued;
  logic [7:0]   timer;
  logic [2:0]   mask;
  logic [10:0]  tag;

  logic         word_write;
  logic         last_write;
  logic         staged_full;
  logic [127:0] bank_word;
  logic [31:0]  column_word;

  logic         capture;
  logic         tag_load;
  logic         clk_capture;
  logic         clk_tag;
  logic [3:0]   clk_stage;

  logic         finish;
  logic         finish_error;
  logic [31:0]  finish_data;
  logic         stage_load;
  logic         mask_clear;
  logic         to_wait;

  // Classify the access
  assign word_write  = write_q && !register_q;
  assign last_write  = word_write && column_q[3];
  assign staged_full = (mask == 3'b111) && (tag == entry_q);

  // Issue into the bank's first cycle without a lookup
  // The sequencer learns of the issue one cycle later, from issued and from
  // the cleared pending bit, which keeps the busy banks off its own paths.
  assign bank_issue = pending & ~bank_busy;
  assign bank_write = write_q;

  // Select the addressed word of the bank read
  always_comb begin
    bank_word   = '0;
    column_word = '0;
    for (int bank = 0; bank < 8; bank++)
      bank_word = bank_word | ({128{bank_q[bank]}} & bank_rdata[bank]);
    for (int column = 0; column < 4; column++)
      column_word = column_word | ({32{column_q[column]}} & bank_word[32*column +: 32]);
  end

  // Sequence one access
  always_comb begin
    state_next   = state;
    finish       = 1'b0;
    finish_error = 1'b0;
    finish_data  = '0;
    stage_load   = 1'b0;
    mask_clear   = 1'b0;
    to_wait      = 1'b0;
    case (state)
      IDLE: begin
        if (cfg_valid)
          state_next = DECODE;
      end
      DECODE: begin
        if (register_q) begin
          finish       = 1'b1;
          finish_error = !allot_q;
          finish_data  = (allot_q && !write_q) ? {24'd0, pool_allot} : '0;
        end else if (!write_q) begin
          to_wait = 1'b1;
        end else if (!last_write) begin
          finish     = 1'b1;
          stage_load = 1'b1;
        end else if (staged_full) begin
          to_wait    = 1'b1;
          stage_load = 1'b1;
          mask_clear = 1'b1;
        end else begin
          finish       = 1'b1;
          finish_error = 1'b1;
          mask_clear   = 1'b1;
        end
      end
      WAIT: begin
        if (issued && write_q) begin
          finish = 1'b1;
        end else if (issued) begin
          state_next = CAPTURE;
        end else if (pending == '0) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end
      end
      CAPTURE: begin
        finish      = 1'b1;
        finish_data = column_word;
      end
      DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (to_wait)
      state_next = WAIT;
    if (finish)
      state_next = DONE;
  end

  // Control state
  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      pending    <= '0;
      issued     <= 1'b0;
      cfg_done   <= 1'b0;
      cfg_error  <= 1'b0;
      mask       <= '0;
      pool_allot <= 8'hE4;
    end else begin
      state    <= state_next;
      cfg_done <= finish;
      if (finish)
        cfg_error <= finish_error;
      issued <= |bank_issue;
      if (to_wait)
        pending <= bank_q;
      else if (timer == 8'd252)
        pending <= '0;
      else
        pending <= pending & bank_busy;
      if (state == DECODE && register_q && allot_q && write_q)
        pool_allot <= wdata_q[7:0];
      if (mask_clear)
        mask <= '0;
      else if (stage_load && tag == entry_q)
        mask <= mask | column_q[2:0];
      else if (stage_load)
        mask <= column_q[2:0];
    end
  end

  // Copy the access, already decoded
  assign capture = state == IDLE && cfg_valid;

  asu_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    write_q    <= cfg_write;
    register_q <= cfg_addr[13];
    allot_q    <= cfg_addr[12:0] == 13'h0000;
    entry_q    <= cfg_addr[12:2];
    column_q   <= 4'b0001 << cfg_addr[1:0];
    bank_q     <= 8'h01 << {cfg_addr[12:11], cfg_addr[2]};
    bank_row   <= cfg_addr[10:3];
    wdata_q    <= cfg_wdata;
  end

  // Stage the entry word by word
  for (genvar column = 0; column < 4; column++) begin : g_stage
    logic [31:0] word;

    asu_clock_gate u_gate_stage (
      .clk       (clk),
      .enable    (stage_load && column_q[column]),
      .scan_en   (scan_en),
      .gated_clk (clk_stage[column])
    );

    always_ff @(posedge clk_stage[column]) begin
      word <= wdata_q;
    end

    assign stage_data[32*column +: 32] = word;
  end

  assign tag_load = stage_load && !mask_clear;

  asu_clock_gate u_gate_tag (
    .clk       (clk),
    .enable    (tag_load),
    .scan_en   (scan_en),
    .gated_clk (clk_tag)
  );

  always_ff @(posedge clk_tag) begin
    tag <= entry_q;
  end

  // Count the wait and hold the answer
  // Counting from 0 in the cycle in which cfg_valid is first seen, the last
  // try falls in cycle 254 and a timed-out access raises cfg_done in cycle 256.
  always_ff @(posedge clk) begin
    if (state == DECODE)
      timer <= '0;
    else if (state == WAIT)
      timer <= timer + 8'd1;
    if (finish)
      cfg_rdata <= finish_data;
  end

endmodule
