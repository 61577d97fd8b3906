// Outputs of the top through both resets

`timescale 1ns/1ps

module reset_bench;

  localparam real CLK_HALF = 0.4445;
  localparam real HCLK_HALF = 1.25;
  localparam int POWER_UP_CYCLES = 5;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 60;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          hresetn = 1'b1;
  logic [3:0]    match_valid = '0;
  logic [255:0]  match_data = '0;
  logic [3:0]    action_valid;
  logic [1023:0] action_data;
  logic [71:0]   action_context;
  logic [3:0]    action_error;
  logic          ahb_hsel = 1'b0;
  logic [16:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  asu dut (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Count the edges since each reset was asserted
  int core_edges = 0;
  int fabric_edges = 0;
  logic core_reset_seen = 1'b0;
  logic fabric_reset_seen = 1'b0;
  always @(posedge clk) begin
    if (core_reset_seen)
      core_edges <= core_edges + 1;
  end
  always @(posedge hclk) begin
    if (fabric_reset_seen)
      fabric_edges <= fabric_edges + 1;
  end

  // Judge the core outputs in the middle of every clk cycle once the core reset has acted
  int unknown_control = 0;
  int nonzero_data = 0;
  int unknown_fabric = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  always @(negedge clk) begin
    if (core_edges >= 2) begin
      core_samples++;
      if ($isunknown({action_valid, action_error}) || action_valid !== '0 || action_error !== '0) begin
        if (unknown_control < 5)
          $display("%0.1f ns: action_valid %b, action_error %b", $realtime, action_valid, action_error);
        unknown_control++;
      end
      if (action_data !== '0 || action_context !== '0) begin
        if (nonzero_data < 5)
          $display("%0.1f ns: action_data has %0d unknown and %0d set bits, action_context %h", $realtime,
            count_unknown(action_data), count_set(action_data), action_context);
        nonzero_data++;
      end
    end
  end

  // Judge the AHB-Lite response in the middle of every hclk cycle once the fabric reset has acted.
  // The slave retimes its reset, so it acts on the second hclk edge, and a state unknown from
  // power-up still sets the response on that edge; from the third the response is known.
  always @(negedge hclk) begin
    if (fabric_edges >= 3) begin
      fabric_samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown_fabric < 5)
          $display("%0.1f ns: ahb_hreadyout %b, ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        unknown_fabric++;
      end
    end
  end

  function automatic int count_unknown(logic [1023:0] value);
    int count = 0;
    foreach (value[bit_index])
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  function automatic int count_set(logic [1023:0] value);
    int count = 0;
    foreach (value[bit_index])
      count += (value[bit_index] === 1'b1);
    return count;
  endfunction

  initial begin
    // Power up with every input known
    $display("reset bench: power-up, %0d clk cycles with both resets released", POWER_UP_CYCLES);
    repeat (POWER_UP_CYCLES) @(posedge clk);
    $display("reset bench: outputs at power-up: action_valid %b, ahb_hreadyout %b", action_valid, ahb_hreadyout);

    // Assert both resets between edges, as a board would
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_seen = 1'b1;
    fabric_reset_seen = 1'b1;
    $display("reset bench: %0.1f ns, both resets asserted for %0d clk cycles", $realtime, RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);

    // Release them and let the idle block run
    #0.2;
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("reset bench: %0.1f ns, both resets released, %0d idle clk cycles", $realtime, RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);

    // Verdict
    $display("reset bench: %0d core samples, %0d fabric samples", core_samples, fabric_samples);
    $display("reset bench: %0d samples with action_valid or action_error unknown or set", unknown_control);
    $display("reset bench: %0d samples with action_data or action_context not zero", nonzero_data);
    $display("reset bench: %0d samples with ahb_hreadyout or ahb_hresp unknown", unknown_fabric);
    $display("reset bench: final ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp);
    if (core_samples == 0 || fabric_samples == 0)
      $error("reset bench: nothing was judged");
    else if (unknown_control + nonzero_data + unknown_fabric > 0)
      $error("reset bench: FAIL");
    else
      $display("reset bench: PASS");
    $finish;
  end

endmodule
