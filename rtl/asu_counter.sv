// Hit counter update pipeline

module asu_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        op_load,
  input  logic        op_hit,
  input  logic        op_write,
  input  logic [8:0]  op_index,
  input  logic [8:0]  s9_index,
  input  logic [13:0] s10_length,
  input  logic [7:0]  s10_overhead_low,
  input  logic [7:0]  s10_overhead_high,
  input  logic [63:0] write_value,
  output logic        s10_odd,
  output logic        result_valid,
  output logic [63:0] result_value
);

  // Stage 9: read address, operation kind and matches with older operations

  logic [3:0]  s9_read_enable;
  logic        s9_valid;
  logic        s9_hit;
  logic        s9_write;
  logic        s9_match_10;
  logic        s9_match_11;
  logic        s9_match_12;
  logic        s9_clk;
  logic        s10_valid;
  logic [8:0]  s10_index;
  logic        s11_valid;
  logic [8:0]  s11_index;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset) begin
        s9_read_enable[bank] <= 1'b0;
      end else begin
        s9_read_enable[bank] <= op_load & (op_index[8:7] == 2'(bank));
      end
    end
  end

  asu_clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (op_load),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  // Match the operations one, two and three stages ahead, a cycle early
  always_ff @(posedge s9_clk) begin
    s9_hit      <= op_hit;
    s9_write    <= op_write;
    s9_match_10 <= s9_valid & (s9_index == op_index);
    s9_match_11 <= s10_valid & (s10_index == op_index);
    s9_match_12 <= s11_valid & (s11_index == op_index);
  end

  assign s9_valid = |s9_read_enable;

  // Counter tables, one per bank of 128 counters

  logic [3:0][63:0] bank_data;
  logic [3:0]       s12_write_enable;
  logic [6:0]       s12_row;
  logic [63:0]      s12_value;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    asu_regfile_128x64 u_counters (
      .clk          (clk),
      .read_enable  (s9_read_enable[bank]),
      .read_addr    (s9_index[6:0]),
      .read_data    (bank_data[bank]),
      .write_enable (s12_write_enable[bank]),
      .write_addr   (s12_row),
      .write_data   (s12_value)
    );
  end

  // Stage 10: find the newest value of the counter

  logic [63:0] s11_sum;
  logic        s9_forward;
  logic [63:0] s9_forward_value;

  // Forward a write's own value, else the younger in-flight sum
  assign s9_forward = s9_write | s9_match_11 | s9_match_12;

  always_comb begin
    if (s9_write) begin
      s9_forward_value = write_value;
    end else if (s9_match_11) begin
      s9_forward_value = s11_sum;
    end else begin
      s9_forward_value = s12_value;
    end
  end

  logic        s10_hit;
  logic        s10_write;
  logic        s10_take_sum;
  logic        s10_take_forward;
  logic [3:0]  s10_take_bank;
  logic [63:0] s10_forward_value;
  logic        s10_clk;
  logic        s10_forward_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s10_valid <= 1'b0;
    end else begin
      s10_valid <= s9_valid;
    end
  end

  asu_clock_gate u_gate_s10 (
    .clk       (clk),
    .enable    (s9_valid),
    .scan_en   (scan_en),
    .gated_clk (s10_clk)
  );

  asu_clock_gate u_gate_s10_forward (
    .clk       (clk),
    .enable    (s9_valid & s9_forward),
    .scan_en   (scan_en),
    .gated_clk (s10_forward_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_index        <= s9_index;
    s10_hit          <= s9_hit;
    s10_write        <= s9_write;
    s10_take_sum     <= s9_match_10 & ~s9_write;
    s10_take_forward <= ~(s9_match_10 & ~s9_write) & s9_forward;
    for (int bank = 0; bank < 4; bank++) begin
      s10_take_bank[bank] <= ~(s9_match_10 | s9_forward) & (s9_index[8:7] == 2'(bank));
    end
  end

  always_ff @(posedge s10_forward_clk) begin
    s10_forward_value <= s9_forward_value;
  end

  // Stage 11: add the hit

  logic [63:0] s10_operand;
  logic [15:0] s10_total_low;
  logic [15:0] s10_total_high;
  logic [14:0] s10_bytes_low;
  logic [14:0] s10_bytes_high;
  logic [14:0] s10_bytes;
  logic [35:0] s10_byte_sum;
  logic [27:0] s10_packet_sum;

  // Select the operand
  // Only this select and the adders may lie in the loop from the sum register back to itself,
  // because it must close in one cycle. Its selects therefore come straight from registers.
  always_comb begin
    s10_operand = ({64{s10_take_sum}} & s11_sum) | ({64{s10_take_forward}} & s10_forward_value);
    for (int bank = 0; bank < 4; bank++) begin
      s10_operand = s10_operand | ({64{s10_take_bank[bank]}} & bank_data[bank]);
    end
  end

  // Clamp length plus overhead at zero for both members of the row, then pick one
  assign s10_total_low  = {2'b00, s10_length} + {{8{s10_overhead_low[7]}}, s10_overhead_low};
  assign s10_total_high = {2'b00, s10_length} + {{8{s10_overhead_high[7]}}, s10_overhead_high};
  assign s10_bytes_low  = s10_total_low[15] ? 15'd0 : s10_total_low[14:0];
  assign s10_bytes_high = s10_total_high[15] ? 15'd0 : s10_total_high[14:0];

  always_comb begin
    if (!s10_hit) begin
      s10_bytes = 15'd0;
    end else if (s10_index[0]) begin
      s10_bytes = s10_bytes_high;
    end else begin
      s10_bytes = s10_bytes_low;
    end
  end

  asu_prefix_adder #(
    .WIDTH (36)
  ) u_byte_adder (
    .a   (s10_operand[35:0]),
    .b   ({21'd0, s10_bytes}),
    .sum (s10_byte_sum)
  );

  asu_prefix_adder #(
    .WIDTH (28)
  ) u_packet_adder (
    .a   (s10_operand[63:36]),
    .b   ({27'd0, s10_hit}),
    .sum (s10_packet_sum)
  );

  logic s11_write_back;
  logic s11_config;
  logic s11_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      s11_valid <= 1'b0;
    end else begin
      s11_valid <= s10_valid;
    end
  end

  asu_clock_gate u_gate_s11 (
    .clk       (clk),
    .enable    (s10_valid),
    .scan_en   (scan_en),
    .gated_clk (s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    s11_sum        <= {s10_packet_sum, s10_byte_sum};
    s11_index      <= s10_index;
    s11_write_back <= s10_hit | s10_write;
    s11_config     <= ~s10_hit;
  end

  assign s10_odd      = s10_index[0];
  assign result_valid = s11_valid & s11_config;
  assign result_value = s11_sum;

  // Stage 12: write-back registers drive the write port

  logic s12_clk;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset) begin
        s12_write_enable[bank] <= 1'b0;
      end else begin
        s12_write_enable[bank] <= s11_valid & s11_write_back & (s11_index[8:7] == 2'(bank));
      end
    end
  end

  asu_clock_gate u_gate_s12 (
    .clk       (clk),
    .enable    (s11_valid),
    .scan_en   (scan_en),
    .gated_clk (s12_clk)
  );

  always_ff @(posedge s12_clk) begin
    s12_row   <= s11_index[6:0];
    s12_value <= s11_sum;
  end

endmodule
