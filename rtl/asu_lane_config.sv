// Lane configuration port

module asu_lane_config #(
  parameter int MAX_GROUP = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,
  output logic         group_request,
  output logic         group_write,
  output logic [7:0]   group_index,
  output logic [127:0] group_wdata,
  input  logic         group_grant,
  input  logic [127:0] group_rdata,
  output logic         slot_request,
  output logic         slot_member,
  output logic         slot_write,
  output logic [8:0]   slot_index,
  output logic [63:0]  member_wdata,
  output logic [63:0]  counter_wdata,
  input  logic         slot_grant,
  input  logic [63:0]  member_rdata,
  input  logic         counter_done,
  input  logic [63:0]  counter_value
);

  // Input registers

  logic        valid_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  asu_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    write_q <= cfg_write;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // Address decode

  logic       in_group;
  logic       in_member;
  logic       in_counter;
  logic       in_info;
  logic [1:0] word;
  logic [7:0] entry;
  logic [8:0] member;
  logic [8:0] counter;
  logic       counter_high;

  assign in_group     = addr_q[11:10] == 2'b00;
  assign in_member    = addr_q[11:9] == 3'b010;
  assign in_counter   = addr_q[11:10] == 2'b10;
  assign in_info      = addr_q == 12'hC00;
  assign word         = addr_q[1:0];
  assign entry        = addr_q[9:2];
  assign member       = addr_q[8:0];
  assign counter      = addr_q[9:1];
  assign counter_high = addr_q[0];

  // Access state

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RETURN,
    CLOSE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        write_phase;
  logic [7:0]  timer;
  logic [2:0]  stage_mask;
  logic [7:0]  stage_index;
  logic [3:0]  stage_load;
  logic [3:0][31:0] stage_data;
  logic [63:0] row;
  logic [63:0] merged_row;
  logic        high_valid;
  logic [8:0]  high_index;
  logic [31:0] high_data;
  logic        snapshot_valid;
  logic [8:0]  snapshot_index;
  logic [31:0] snapshot_data;
  logic [1:0]  group_return;
  logic [1:0]  member_return;
  logic        start;
  logic        grant;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        stage_word;
  logic        commit_ready;
  logic        stage_high;
  logic        clear_high;
  logic        take_snapshot;
  logic        take_row;
  logic        next_write_phase;

  assign start        = (state == IDLE) & valid_q;
  assign grant        = group_grant | slot_grant;
  assign commit_ready = (stage_mask == 3'b111) & (stage_index == entry);

  // Port requests
  assign group_request = (state == REQUEST) & in_group;
  assign group_write   = write_q;
  assign group_index   = entry;
  assign group_wdata   = {stage_data[3], stage_data[2], stage_data[1], stage_data[0]};

  assign slot_request  = (state == REQUEST) & ~in_group;
  assign slot_member   = in_member;
  assign slot_write    = in_member ? write_phase : write_q;
  assign slot_index    = in_member ? member : counter;
  // The write's slot can follow the read's at once, when the row is still
  // on the member table's read data and not yet in the row register
  assign member_wdata  = member_return[1] ? merged_row : row;
  assign counter_wdata = {high_data, wdata_q};

  always_comb begin
    next_state       = state;
    next_write_phase = write_phase;
    finish           = 1'b0;
    finish_error     = 1'b0;
    finish_data      = '0;
    stage_word       = 1'b0;
    stage_high       = 1'b0;
    clear_high       = 1'b0;
    take_snapshot    = 1'b0;

    case (state)
      // Serve registers and staging at once, or ask for a port
      IDLE: begin
        if (valid_q) begin
          next_write_phase = 1'b0;
          if (in_group && write_q && word != 2'd3) begin
            stage_word = 1'b1;
            finish     = 1'b1;
          end else if (in_group && write_q) begin
            if (commit_ready) begin
              next_state = REQUEST;
            end else begin
              finish       = 1'b1;
              finish_error = 1'b1;
            end
          end else if (in_group || in_member) begin
            next_state = REQUEST;
          end else if (in_counter && write_q && counter_high) begin
            stage_high = 1'b1;
            finish     = 1'b1;
          end else if (in_counter && write_q) begin
            clear_high = 1'b1;
            if (high_valid && high_index == counter) begin
              next_state = REQUEST;
            end else begin
              finish       = 1'b1;
              finish_error = 1'b1;
            end
          end else if (in_counter && !counter_high) begin
            next_state = REQUEST;
          end else if (in_counter) begin
            finish       = 1'b1;
            finish_error = !(snapshot_valid && snapshot_index == counter);
            finish_data  = finish_error ? 32'd0 : snapshot_data;
          end else if (in_info && !write_q) begin
            finish      = 1'b1;
            finish_data = {24'd0, 8'(MAX_GROUP)};
          end else begin
            finish       = 1'b1;
            finish_error = 1'b1;
          end
        end
      end

      // Finish on the grant, or give up after 256 cycles without one. A
      // member write asks for its write slot from the cycle after the read's.
      REQUEST: begin
        if (grant) begin
          if (in_group && write_q) begin
            finish = 1'b1;
          end else if (in_member && write_phase) begin
            finish = 1'b1;
          end else if (in_member && write_q) begin
            next_write_phase = 1'b1;
          end else begin
            next_state = RETURN;
          end
        end else if (timer == 8'hFF) begin
          finish       = 1'b1;
          finish_error = 1'b1;
        end
      end

      // Collect read data
      RETURN: begin
        if (in_group && group_return[1]) begin
          finish      = 1'b1;
          finish_data = group_rdata[32*word +: 32];
        end else if (in_member && member_return[1]) begin
          finish      = 1'b1;
          finish_data = member[0] ? member_rdata[63:32] : member_rdata[31:0];
        end else if (in_counter && counter_done) begin
          finish        = 1'b1;
          take_snapshot = !write_q;
          finish_data   = write_q ? 32'd0 : counter_value[31:0];
        end
      end

      // Wait for the request to drop
      default: begin
        if (!valid_q) begin
          next_state = IDLE;
        end
      end
    endcase

    if (finish) begin
      next_state = CLOSE;
    end

    // Keep the row of a member write when it leaves the table, whatever the state
    take_row = in_member & write_q & member_return[1];
  end

  // State, write phase and time-out
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      write_phase <= 1'b0;
      timer       <= '0;
    end else begin
      state       <= next_state;
      write_phase <= next_write_phase;
      if (start) begin
        timer <= '0;
      end else if (timer != 8'hFF) begin
        timer <= timer + 8'd1;
      end
    end
  end

  // Mark the cycle in which read data leaves each memory
  always_ff @(posedge clk) begin
    if (reset) begin
      group_return  <= '0;
      member_return <= '0;
    end else begin
      group_return  <= {group_return[0], group_grant & ~write_q};
      member_return <= {member_return[0], slot_grant & in_member & ~write_phase};
    end
  end

  // Group staging
  logic clear_mask;

  assign clear_mask = start & in_group & write_q & (word == 2'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_mask <= '0;
    end else if (stage_word && stage_mask != '0 && stage_index == entry) begin
      stage_mask <= stage_mask | (3'b001 << word);
    end else if (stage_word) begin
      stage_mask <= 3'b001 << word;
    end else if (clear_mask) begin
      stage_mask <= '0;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_stage_load
    assign stage_load[index] = stage_word & (word == 2'(index));
  end
  assign stage_load[3] = clear_mask & commit_ready;

  for (genvar index = 0; index < 4; index++) begin : g_stage_word
    logic        word_clk;
    logic [31:0] word_data;

    asu_clock_gate u_gate_word (
      .clk       (clk),
      .enable    (stage_load[index]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= wdata_q;
    end

    assign stage_data[index] = word_data;
  end

  logic stage_index_clk;

  asu_clock_gate u_gate_stage_index (
    .clk       (clk),
    .enable    (stage_word),
    .scan_en   (scan_en),
    .gated_clk (stage_index_clk)
  );

  always_ff @(posedge stage_index_clk) begin
    stage_index <= entry;
  end

  // Counter high word staging
  logic high_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
    end else if (stage_high) begin
      high_valid <= 1'b1;
    end else if (clear_high) begin
      high_valid <= 1'b0;
    end
  end

  asu_clock_gate u_gate_high (
    .clk       (clk),
    .enable    (stage_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_index <= counter;
    high_data  <= wdata_q;
  end

  // Counter snapshot
  logic snapshot_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_valid <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_valid <= 1'b1;
    end
  end

  asu_clock_gate u_gate_snapshot (
    .clk       (clk),
    .enable    (take_snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_index <= counter;
    snapshot_data  <= counter_value[63:32];
  end

  // Member row for the read-modify-write
  logic row_clk;

  asu_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (take_row),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  assign merged_row = member[0] ? {wdata_q, member_rdata[31:0]} : {member_rdata[63:32], wdata_q};

  always_ff @(posedge row_clk) begin
    row <= merged_row;
  end

  // Response registers
  logic response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_done  <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_done <= finish;
      if (finish) begin
        cfg_error <= finish_error;
      end
    end
  end

  asu_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    cfg_rdata <= finish_data;
  end

endmodule
