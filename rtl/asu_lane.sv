// ASU lane partition

module asu_lane #(
  parameter int MAX_GROUP = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        match_valid,
  input  logic [63:0] match_data,
  output logic        req_valid,
  output logic [12:0] req_pointer,
  output logic [2:0]  req_width,
  output logic [17:0] req_context,
  output logic        req_error,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Retime the synchronized reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Chains are not stitched yet
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // Valid bits and travelling fields, indexed by stage

  logic [10:2]        stage_valid;
  logic [10:3]        stage_error;
  logic [10:3][13:0]  stage_length;
  logic [10:3][17:0]  stage_context;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[9:2], match_valid};
    end
  end

  // Stage 2: input registers

  logic [63:0] s2_data;
  logic        s2_clk;

  asu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (match_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= match_data;
  end

  // Decode the pointer
  logic [15:0] s2_pointer;
  logic        s2_group;
  logic        s2_error;
  logic        s2_group_lookup;

  assign s2_pointer      = s2_data[15:0];
  assign s2_group        = s2_pointer[15];
  assign s2_error        = s2_group ? (s2_pointer[14:8] != '0) : (s2_pointer[14:9] != '0);
  assign s2_group_lookup = stage_valid[2] & s2_group & ~s2_error;

  // Stage 3: group table address

  logic         group_request;
  logic         group_write;
  logic [7:0]   group_index;
  logic [127:0] group_wdata;
  logic         group_grant;
  logic         group_load;
  logic         group_enable;
  logic         group_write_enable;
  logic [7:0]   group_address;
  logic         group_address_clk;

  // Configuration takes the port in a cycle without a group lookup
  assign group_grant = group_request & ~s2_group_lookup;
  assign group_load  = s2_group_lookup | group_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_enable       <= 1'b0;
      group_write_enable <= 1'b0;
    end else begin
      group_enable       <= group_load;
      group_write_enable <= group_grant & group_write;
    end
  end

  asu_clock_gate u_gate_group_address (
    .clk       (clk),
    .enable    (group_load),
    .scan_en   (scan_en),
    .gated_clk (group_address_clk)
  );

  always_ff @(posedge group_address_clk) begin
    if (s2_group_lookup) begin
      group_address <= s2_pointer[7:0];
    end else begin
      group_address <= group_index;
    end
  end

  logic        s3_group;
  logic [8:0]  s3_member;
  logic [15:0] s3_hash;
  logic        s3_clk;

  asu_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    stage_error[3]   <= s2_error;
    stage_length[3]  <= s2_data[29:16];
    stage_context[3] <= s2_data[47:30];
    s3_group         <= s2_group & ~s2_error;
    s3_member        <= s2_pointer[8:0];
    s3_hash          <= s2_data[63:48];
  end

  // Stage 4: group entry from the table

  logic [127:0] group_entry;

  asu_ram_256x128 u_group_table (
    .clk    (clk),
    .enable (group_enable),
    .write  (group_write_enable),
    .addr   (group_address),
    .wdata  (group_wdata),
    .rdata  (group_entry)
  );

  logic        s4_group;
  logic [8:0]  s4_member;
  logic [15:0] s4_hash;

  // Stages 4 to 10 carry the error flag, length and context
  for (genvar stage = 4; stage <= 10; stage++) begin : g_travel
    logic stage_clk;

    asu_clock_gate u_gate_travel (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_error[stage]   <= stage_error[stage-1];
      stage_length[stage]  <= stage_length[stage-1];
      stage_context[stage] <= stage_context[stage-1];
    end

    if (stage == 4) begin : g_selector_inputs
      always_ff @(posedge stage_clk) begin
        s4_group  <= s3_group;
        s4_member <= s3_member;
        s4_hash   <= s3_hash;
      end
    end
  end

  // Stages 5 to 8: member selection

  logic [8:0] s8_member;

  asu_selector #(
    .MAX_GROUP (MAX_GROUP)
  ) u_selector (
    .clk         (clk),
    .scan_en     (scan_en),
    .s4_valid    (stage_valid[4]),
    .s5_valid    (stage_valid[5]),
    .s6_valid    (stage_valid[6]),
    .s7_valid    (stage_valid[7]),
    .s4_group    (s4_group),
    .s4_member   (s4_member),
    .s4_hash     (s4_hash),
    .s4_live     (group_entry[MAX_GROUP-1:0]),
    .s4_base     (group_entry[104:96]),
    .s4_fallback (group_entry[120:112]),
    .s8_member   (s8_member)
  );

  // Stage 9: member table and counter read addresses

  logic        slot_request;
  logic        slot_member;
  logic        slot_write;
  logic [8:0]  slot_index;
  logic [63:0] member_wdata;
  logic [63:0] counter_wdata;
  logic        s8_counts;
  logic        slot_grant;
  logic        slot_load;
  logic [8:0]  slot_next_index;
  logic        member_enable;
  logic        member_write_enable;
  logic [8:0]  s9_index;
  logic        s9_index_clk;

  // Configuration takes the slot in a cycle without a counted lookup
  assign s8_counts       = stage_valid[8] & ~stage_error[8];
  assign slot_grant      = slot_request & ~s8_counts;
  assign slot_load       = s8_counts | slot_grant;
  assign slot_next_index = s8_counts ? s8_member : slot_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      member_enable       <= 1'b0;
      member_write_enable <= 1'b0;
    end else begin
      member_enable       <= s8_counts | (slot_grant & slot_member);
      member_write_enable <= slot_grant & slot_member & slot_write;
    end
  end

  asu_clock_gate u_gate_s9_index (
    .clk       (clk),
    .enable    (slot_load),
    .scan_en   (scan_en),
    .gated_clk (s9_index_clk)
  );

  always_ff @(posedge s9_index_clk) begin
    s9_index <= slot_next_index;
  end

  // Stage 10: member entry from the table

  logic [63:0] member_row;

  asu_ram_256x64 u_member_table (
    .clk    (clk),
    .enable (member_enable),
    .write  (member_write_enable),
    .addr   (s9_index[8:1]),
    .wdata  (member_wdata),
    .rdata  (member_row)
  );

  // Stages 9 to 12: counter update

  logic        s10_odd;
  logic        counter_done;
  logic [63:0] counter_value;

  asu_counter u_counter (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .op_load           (s8_counts | (slot_grant & ~slot_member)),
    .op_hit            (s8_counts),
    .op_write          (slot_grant & ~slot_member & slot_write),
    .op_index          (slot_next_index),
    .s9_index          (s9_index),
    .s10_length        (stage_length[10]),
    .s10_overhead_low  (member_row[23:16]),
    .s10_overhead_high (member_row[55:48]),
    .write_value       (counter_wdata),
    .s10_odd           (s10_odd),
    .result_valid      (counter_done),
    .result_value      (counter_value)
  );

  // Stage 11: pool request registers

  logic [15:0] s10_entry;
  logic        req_clk;

  // Odd members sit in the upper half of the row
  assign s10_entry = s10_odd ? member_row[47:32] : member_row[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= stage_valid[10];
    end
  end

  asu_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (stage_valid[10]),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_error   <= stage_error[10];
    req_context <= stage_context[10];
    if (stage_error[10]) begin
      req_pointer <= '0;
      req_width   <= '0;
    end else begin
      req_pointer <= s10_entry[12:0];
      req_width   <= s10_entry[15:13];
    end
  end

  // Configuration port

  asu_lane_config #(
    .MAX_GROUP (MAX_GROUP)
  ) u_config (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_error     (cfg_error),
    .cfg_rdata     (cfg_rdata),
    .group_request (group_request),
    .group_write   (group_write),
    .group_index   (group_index),
    .group_wdata   (group_wdata),
    .group_grant   (group_grant),
    .group_rdata   (group_entry),
    .slot_request  (slot_request),
    .slot_member   (slot_member),
    .slot_write    (slot_write),
    .slot_index    (slot_index),
    .member_wdata  (member_wdata),
    .counter_wdata (counter_wdata),
    .slot_grant    (slot_grant),
    .member_rdata  (member_row),
    .counter_done  (counter_done),
    .counter_value (counter_value)
  );

endmodule
