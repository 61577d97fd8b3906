// ASU top-level testbench

`timescale 1ns / 1ps

module asu_tb;
  import asu_model_pkg::*;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam real HCLK_PERIOD_NS      = 2.5;
  localparam real HCLK_FIRST_EDGE_NS  = 0.713;
  localparam real HCLK_SAMPLE_NS      = 1.2;
  localparam int  RELEASE_HOLD_CYCLES = 8;
  localparam real TIMEOUT_MARGIN_NS   = 100.0;
  localparam real READY_BOUND_NS      = 100.0;
  localparam real TRANSFER_LIMIT_NS   = 3000.0;
  localparam real ACK_CROSSING_HCLK   = 5.0;

  // Ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b1;
  logic [3:0]    match_valid = '0;
  logic [255:0]  match_data = '0;
  logic [3:0]    action_valid;
  logic [1023:0] action_data;
  logic [71:0]   action_context;
  logic [3:0]    action_error;
  logic          ahb_hsel = 1'b0;
  logic [16:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = HTRANS_IDLE;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  logic hready_forced_low = 1'b0;

  assign ahb_hready = hready_forced_low ? 1'b0 : ahb_hreadyout;

  asu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .match_valid    (match_valid),
    .match_data     (match_data),
    .action_valid   (action_valid),
    .action_data    (action_data),
    .action_context (action_context),
    .action_error   (action_error),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  asu_model model;

  string test_name = "workload";
  real   clk_period_ns = 0.889;
  int    failures = 0;
  longint cycle = 0;
  longint output_check_from = 2;
  longint lookup_hold_until = 0;

  // Lookups in the first cycles after a core reset, which may or may not be served
  bit          release_probe = 1'b0;
  logic [15:0] release_pointer [4] = '{default: 16'd0};

  // Clocks
  initial begin : core_clock
    real period;
    realtime high;
    realtime low;
    period = 0.889;
    void'($value$plusargs("period_ns=%f", period));
    high = $floor(period * 500.0) / 1000.0;
    low = period - high;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin : fabric_clock
    #(HCLK_FIRST_EDGE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting
  function automatic void note(string message);
    $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    if (failures >= 40) begin
      $display("BENCH FAIL: stopping after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Lookups and action outputs
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {EXPECT_EXACT, EXPECT_EXACT_OR_ZERO, EXPECT_EITHER} expect_kind_e;

  typedef struct packed {
    expect_kind_e kind;
    action_t      first;
    action_t      second;
  } expectation_t;

  expectation_t expected_output [longint];

  // Generated traffic, per lane
  bit          traffic_on [4] = '{default: 1'b0};
  int          traffic_period [4] = '{default: 1};
  int          traffic_density [4] = '{default: 100};
  logic [15:0] traffic_pointer [4][64];
  int          traffic_pointer_count [4] = '{default: 0};
  logic [17:0] context_sequence [4] = '{default: '0};

  // Scripted cycles take precedence over generated traffic: {valid[3:0], data[255:0]}
  logic [259:0] script[$];

  // Ports that the bench declares busy on every cycle
  port_set_t busy_ports = '0;
  bit        busy_check = 1'b0;

  // Throughput and latency
  bit     window_open = 1'b0;
  longint window_outputs = 0;
  longint window_cycles = 0;
  longint lookups_presented = 0;
  longint outputs_seen = 0;
  int     latency_min = 1000;
  int     latency_max = -1;
  longint presented_at [int];

  function automatic logic [63:0] make_match(logic [15:0] pointer, logic [13:0] length,
                                             logic [17:0] context_value, logic [15:0] hash);
    return {hash, context_value, length, pointer};
  endfunction

  function automatic action_t lane_output(int lane);
    action_t actual;
    actual.valid = action_valid[lane];
    actual.error = action_error[lane];
    actual.match_context = action_context[18*lane +: 18];
    for (int word = 0; word < 8; word++)
      actual.data[32*word +: 32] = action_data[32*(4*word + lane) +: 32];
    return actual;
  endfunction

  function automatic string show_action(action_t value);
    return $sformatf("valid %b error %b context %h data %h", value.valid, value.error,
                     value.match_context, value.data);
  endfunction

  function automatic void check_outputs();
    for (int lane = 0; lane < 4; lane++) begin
      action_t actual;
      expectation_t expectation;
      longint key;
      bit good;
      actual = lane_output(lane);
      key = cycle * 4 + lane;
      expectation = '{kind: EXPECT_EXACT, first: '0, second: '0};
      if (expected_output.exists(key)) begin
        expectation = expected_output[key];
        expected_output.delete(key);
      end
      if (cycle < output_check_from)
        continue;
      good = (actual === expectation.first);
      if (expectation.kind == EXPECT_EXACT_OR_ZERO && actual === '0)
        good = 1'b1;
      if (expectation.kind == EXPECT_EITHER && actual === expectation.second)
        good = 1'b1;
      if (!good) begin
        fail($sformatf("lane %0d output\n    got      %s\n    expected %s%s", lane, show_action(actual),
                       show_action(expectation.first),
                       expectation.kind == EXPECT_EXACT ? "" :
                       expectation.kind == EXPECT_EXACT_OR_ZERO ? " (or all zero)" :
                       $sformatf("\n    or       %s", show_action(expectation.second))));
      end
      if (actual.valid === 1'b1) begin
        int tag;
        outputs_seen++;
        if (window_open)
          window_outputs++;
        tag = lane * 262144 + int'(actual.match_context);
        if (presented_at.exists(tag)) begin
          int latency;
          latency = int'(cycle - presented_at[tag]);
          presented_at.delete(tag);
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    end
    if (window_open)
      window_cycles++;
  endfunction

  function automatic logic [63:0] generated_match(int lane);
    logic [15:0] pointer;
    pointer = traffic_pointer[lane][$urandom_range(traffic_pointer_count[lane] - 1)];
    context_sequence[lane] = context_sequence[lane] + 18'd1;
    return make_match(pointer, 14'($urandom), context_sequence[lane], 16'($urandom));
  endfunction

  function automatic void drive_lookups();
    logic [3:0] valid;
    logic [255:0] data;
    port_set_t used;
    valid = '0;
    data = {8{$urandom}};
    if (cycle < lookup_hold_until) begin
      valid = '0;
      for (int lane = 0; lane < 4 && release_probe; lane++) begin
        valid[lane] = 1'b1;
        context_sequence[lane] = context_sequence[lane] + 18'd1;
        data[64*lane +: 64] = make_match(release_pointer[lane], 14'($urandom), context_sequence[lane],
                                         16'($urandom));
      end
    end else if (script.size() > 0) begin
      {valid, data} = script.pop_front();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (traffic_on[lane] && traffic_pointer_count[lane] > 0
            && (cycle % traffic_period[lane]) == 0
            && (traffic_density[lane] >= 100 || $urandom_range(99) < traffic_density[lane])) begin
          valid[lane] = 1'b1;
          data[64*lane +: 64] = generated_match(lane);
        end
      end
    end
    match_valid = valid;
    match_data = data;

    used = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane] && rst_n === 1'b1) begin
        action_t result;
        bit usable;
        logic [63:0] match;
        match = data[64*lane +: 64];
        if (cycle < lookup_hold_until) begin
          bit counted;
          logic [8:0] member;
          logic [35:0] bytes;
          result = model.lookup(lane, match, counted, member, bytes, usable);
          if (counted)
            model.forget_counter(lane, member);
          expected_output[(cycle + LATENCY) * 4 + lane] = '{kind: EXPECT_EXACT_OR_ZERO, first: result, second: '0};
        end else begin
          result = model.present(lane, match, cycle, usable);
          expected_output[(cycle + LATENCY) * 4 + lane] = '{kind: EXPECT_EXACT, first: result, second: '0};
        end
        if (!usable)
          fail($sformatf("bench: lane %0d lookup %h reads a table entry that was never written", lane, match));
        presented_at[lane * 262144 + int'(match[47:30])] = cycle;
        lookups_presented++;
        if (!model.last_pointer_error) begin
          used[PORT_MEMBER + lane] = 1'b1;
          used[PORT_COUNTER + lane] = 1'b1;
          if (model.last_group)
            used[PORT_GROUP + lane] = 1'b1;
          if (model.last_bank_first >= 0)
            used[PORT_BANK + model.last_bank_first] = 1'b1;
          if (model.last_bank_second >= 0)
            used[PORT_BANK + model.last_bank_second] = 1'b1;
        end
      end
    end
    if (busy_check && rst_n === 1'b1 && (busy_ports & ~used) != '0)
      fail($sformatf("bench: ports %h declared busy but unused in this cycle", busy_ports & ~used));
  endfunction

  always @(negedge clk) begin
    check_outputs();
    drive_lookups();
  end

  // Traffic set-up
  function automatic void traffic_set(int lane, bit on, int period, int density);
    traffic_on[lane] = on;
    traffic_period[lane] = period;
    traffic_density[lane] = density;
  endfunction

  function automatic void traffic_pointers(int lane, logic [15:0] pointers[$]);
    traffic_pointer_count[lane] = pointers.size();
    foreach (pointers[index])
      traffic_pointer[lane][index] = pointers[index];
  endfunction

  function automatic void traffic_stop();
    for (int lane = 0; lane < 4; lane++)
      traffic_on[lane] = 1'b0;
  endfunction

  function automatic void script_lookup(int lane, logic [15:0] pointer, logic [13:0] length,
                                        logic [15:0] hash);
    logic [259:0] entry;
    entry = {4'b0000, {8{$urandom}}};
    context_sequence[lane] = context_sequence[lane] + 18'd1;
    entry[256 + lane] = 1'b1;
    entry[64*lane +: 64] = make_match(pointer, length, context_sequence[lane], hash);
    script.push_back(entry);
  endfunction

  function automatic void script_idle(int count);
    for (int index = 0; index < count; index++)
      script.push_back({4'b0000, {8{$urandom}}});
  endfunction

  task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
  endtask

  // Wait for the script to run out and every result to leave
  task automatic drain();
      wait (script.size() == 0);
    wait_cycles(LATENCY + 6);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master and monitor
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [16:0] address;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic        hready_low;
    logic        error;
    logic [31:0] rdata;
    logic        done;
    logic        abandoned;
    logic [63:0] start_ps;
    logic [63:0] end_ps;
    logic [63:0] start_cycle;
    logic [63:0] end_cycle;
  } transfer_t;

  transfer_t transfers[$];
  event address_accepted;
  bit ahb_busy = 1'b0;

  function automatic transfer_t make_transfer(logic [16:0] address, logic write, logic [31:0] wdata,
                                              logic [2:0] size, logic [1:0] trans, logic select);
    transfer_t item;
    item = '0;
    item.address = address;
    item.write = write;
    item.wdata = wdata;
    item.size = size;
    item.trans = trans;
    item.select = select;
    return item;
  endfunction

  // Take the time into a variable first. Verilator truncates $realtime to whole ns when it
  // is scaled inside the cast.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Run every queued transfer, pipelined as an AHB-Lite master does
  task automatic run_transfers();
      int address_slot;
    int data_slot;
    int next;
    longint started;
    address_slot = -1;
    data_slot = -1;
    next = 0;
    started = now_ps();
    ahb_busy = 1'b1;
    while (next < transfers.size() || address_slot >= 0 || data_slot >= 0) begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        for (int index = 0; index < transfers.size(); index++)
          if (!transfers[index].done) begin
            transfers[index].done = 1'b1;
            transfers[index].abandoned = 1'b1;
          end
        address_slot = -1;
        data_slot = -1;
        next = transfers.size();
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        break;
      end
      if (address_slot < 0 && next < transfers.size()) begin
        address_slot = next;
        next++;
      end
      if (address_slot >= 0) begin
        ahb_hsel = transfers[address_slot].select;
        ahb_haddr = transfers[address_slot].address;
        ahb_htrans = transfers[address_slot].trans;
        ahb_hwrite = transfers[address_slot].write;
        ahb_hsize = transfers[address_slot].size;
        hready_forced_low = transfers[address_slot].hready_low;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_haddr = 17'($urandom);
        ahb_hwrite = 1'($urandom);
        hready_forced_low = 1'b0;
      end
      ahb_hwdata = (data_slot >= 0) ? transfers[data_slot].wdata : $urandom;

      #(HCLK_SAMPLE_NS);
      if (hresetn !== 1'b1)
        continue;
      if (data_slot >= 0 && ahb_hready === 1'b1) begin
        transfers[data_slot].error = ahb_hresp;
        transfers[data_slot].rdata = ahb_hrdata;
        transfers[data_slot].end_ps = 64'(now_ps());
        transfers[data_slot].end_cycle = 64'(cycle);
        transfers[data_slot].done = 1'b1;
        data_slot = -1;
      end
      if (address_slot >= 0) begin
        if (transfers[address_slot].hready_low) begin
          transfers[address_slot].done = 1'b1;
          transfers[address_slot].abandoned = 1'b1;
          address_slot = -1;
        end else if (ahb_hready === 1'b1) begin
          transfers[address_slot].start_ps = 64'(now_ps());
          transfers[address_slot].start_cycle = 64'(cycle);
          -> address_accepted;
          data_slot = address_slot;
          address_slot = -1;
        end
      end
      if (now_ps() - started > longint'(TRANSFER_LIMIT_NS * 1000.0) * longint'(transfers.size())) begin
        fail($sformatf("AHB transfer to %h hung", transfers[next > 0 ? next - 1 : 0].address));
        break;
      end
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    hready_forced_low = 1'b0;
    ahb_busy = 1'b0;
    if (batch_checked)
      check_batch();
  endtask

  // One master process serves every caller, which keeps the simulation build small
  int batch_requested = 0;
  int batch_finished = 0;
  bit batch_checked = 1'b0;

  always begin : ahb_master
    wait (batch_requested != batch_finished);
    run_transfers();
    batch_finished = batch_requested;
  end

  task automatic ahb_execute(bit checked);
    batch_checked = checked;
    batch_requested++;
    wait (batch_finished == batch_requested);
  endtask

  task automatic ahb_single(input logic [16:0] address, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans, input logic select,
                            output transfer_t result);
      transfers.delete();
    transfers.push_back(make_transfer(address, write, wdata, size, trans, select));
    ahb_execute(1'b0);
    result = transfers[0];
  endtask

  function automatic real transfer_ns(transfer_t item);
    return real'(longint'(item.end_ps) - longint'(item.start_ps)) / 1000.0;
  endfunction

  // Protocol monitor: zero-wait OKAY outside transfers, two-cycle ERROR
  int  hreset_low_samples = 0;
  bit  monitor_data_active = 1'b0;
  bit  monitor_error_first = 1'b0;

  always @(negedge hclk) begin
    #(HCLK_SAMPLE_NS);
    if (hresetn !== 1'b1) begin
      hreset_low_samples++;
      monitor_data_active = 1'b0;
      monitor_error_first = 1'b0;
      if (hreset_low_samples >= 3 && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        fail($sformatf("slave not idle in fabric reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end else begin
      hreset_low_samples = 0;
      if (monitor_data_active) begin
        if (monitor_error_first) begin
          if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
            fail($sformatf("ERROR response broken in its second cycle: hreadyout %b hresp %b",
                           ahb_hreadyout, ahb_hresp));
          monitor_error_first = 1'b0;
        end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          monitor_error_first = 1'b1;
        end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          fail("ERROR response without its first cycle");
        end else if (!(ahb_hresp === 1'b0 && (ahb_hreadyout === 1'b0 || ahb_hreadyout === 1'b1))) begin
          fail($sformatf("unknown response: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
      end else if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail($sformatf("no zero-wait OKAY outside a transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hready === 1'b1 && !monitor_error_first)
        monitor_data_active = (ahb_hsel === 1'b1) && (ahb_htrans[1] === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration accesses checked against the model
  // ---------------------------------------------------------------------------

  function automatic string describe(logic [16:0] address, logic write);
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    return $sformatf("%s %05h", kind, address);
  endfunction

  function automatic void check_response(transfer_t item, response_t expected);
    string what;
    real duration;
    what = describe(item.address, item.write);
    duration = transfer_ns(item);
    if (item.abandoned) begin
      fail($sformatf("%s was cut by a fabric reset", what));
      return;
    end
    if (item.error !== expected.error)
      fail($sformatf("%s answered %s, expected %s", what, item.error ? "ERROR" : "OKAY",
                     expected.error ? "ERROR" : "OKAY"));
    if (!item.write && item.error === 1'b0 && expected.rdata_known && item.rdata !== expected.rdata)
      fail($sformatf("%s returned %h, expected %h", what, item.rdata, expected.rdata));
    if (expected.timeout && item.error === 1'b1) begin
      if (duration < ACCESS_TIMEOUT * clk_period_ns)
        fail($sformatf("%s ended with ERROR after %0.1f ns, before the access timeout", what, duration));
      if (duration > ACCESS_TIMEOUT * clk_period_ns + TIMEOUT_MARGIN_NS)
        fail($sformatf("%s ended with ERROR after %0.1f ns, long after the access timeout", what, duration));
    end
  endfunction

  task automatic cfg_access(input logic [16:0] address, input logic write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic error, output logic [31:0] rdata);
    transfers.delete();
    transfers.push_back(make_transfer(address, write, wdata, size, HTRANS_NONSEQ, 1'b1));
    ahb_execute(1'b1);
    error = transfers[0].error;
    rdata = transfers[0].rdata;
  endtask

  task automatic cfg_write(logic [16:0] address, logic [31:0] wdata);
      logic error;
    logic [31:0] rdata;
    cfg_access(address, 1'b1, wdata, 3'b010, error, rdata);
  endtask

  task automatic cfg_read(input logic [16:0] address, output logic [31:0] rdata);
      logic error;
    cfg_access(address, 1'b0, '0, 3'b010, error, rdata);
  endtask

  task automatic cfg_check(logic [16:0] address);
      logic [31:0] rdata;
    cfg_read(address, rdata);
  endtask

  // Check each response of a finished batch against the model, in bus order
  function automatic void check_batch();
    foreach (transfers[index]) begin
      if (transfers[index].trans[1] && transfers[index].select)
        check_response(transfers[index], model.access(transfers[index].address, transfers[index].write,
                                                       transfers[index].wdata, transfers[index].size,
                                                       busy_ports));
      else if (transfers[index].error !== 1'b0)
        fail("IDLE, BUSY or unselected transfer answered ERROR");
    end
  endfunction

  task automatic cfg_sequence(transfer_t items[$]);
    transfers = items;
    ahb_execute(1'b1);
  endtask

  // Table helpers
  task automatic write_group(int lane, int group, logic [127:0] entry);
      for (int word = 0; word < 4; word++)
      cfg_write(group_address(lane, group, word), entry[32*word +: 32]);
  endtask

  task automatic read_group(int lane, int group);
      for (int word = 0; word < 4; word++)
      cfg_check(group_address(lane, group, word));
  endtask

  task automatic write_pool(int index, logic [127:0] value);
      for (int word = 0; word < 4; word++)
      cfg_write(pool_address(index, word), value[32*word +: 32]);
  endtask

  task automatic read_pool(int index);
      for (int word = 0; word < 4; word++)
      cfg_check(pool_address(index, word));
  endtask

  task automatic write_member(int lane, int member, logic [31:0] entry);
      cfg_write(member_address(lane, member), entry);
  endtask

  task automatic write_counter(int lane, int member, logic [63:0] value);
      cfg_write(counter_address(lane, member, 1), value[63:32]);
    cfg_write(counter_address(lane, member, 0), value[31:0]);
  endtask

  task automatic read_counter(input int lane, input int member, output logic [63:0] value);
      logic [31:0] low;
    logic [31:0] high;
    cfg_read(counter_address(lane, member, 0), low);
    cfg_read(counter_address(lane, member, 1), high);
    value = {high, low};
    if (!model.settle_counter(lane, member, value))
      fail($sformatf("lane %0d counter %0d reads %h (packets %0d, bytes %0d), which no order of its hits gives",
                     lane, member, value, value[63:36], value[35:0]));
  endtask

  task automatic check_counter(int lane, int member);
      logic [63:0] value;
    read_counter(lane, member, value);
  endtask

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
      longint fall;
    longint keys[$];
    rst_n = 1'b0;
    fall = cycle;
    model.core_reset(fall);
    foreach (expected_output[key])
      keys.push_back(key);
    foreach (keys[index]) begin
      longint out_cycle;
      out_cycle = keys[index] / 4;
      if (out_cycle >= fall + 2)
        expected_output.delete(keys[index]);
      else if (out_cycle >= fall)
        expected_output[keys[index]].kind = EXPECT_EXACT_OR_ZERO;
    end
  endtask

  task automatic core_reset_release();
      rst_n = 1'b1;
    lookup_hold_until = cycle + RELEASE_HOLD_CYCLES;
  endtask

  // Power-up: both resets, then wait for the ready level to cross. The resets fall 0.1 ns
  // after time 0, so that the synchronizers see a falling edge and clear at once, as in the
  // chip. Low from time 0, they would clear only at their first clock edge.
  task automatic power_up();
      logic [31:0] rdata;
    transfer_t item;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #23.0;
    hresetn = 1'b1;
    #4.2;
    core_reset_release();
    note("resets released");
    #READY_BOUND_NS;
    ahb_single(17'h18000, 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1, item);
    check(item.error === 1'b0 && item.rdata === ASU_ID_VALUE,
          $sformatf("ASU_ID read after power-up: error %b data %h", item.error, item.rdata));
    ahb_single(lane_info_address(0), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1, item);
    check(item.error === 1'b0, "LANE_INFO read failed");
    check(item.rdata[31:8] === '0, $sformatf("LANE_INFO upper bits %h", item.rdata));
    check(item.rdata[7:0] >= 8'd1 && item.rdata[7:0] <= 8'(BITMAP_BITS),
          $sformatf("LANE_INFO MAX_GROUP %0d outside the bitmap", item.rdata[7:0]));
    model.max_group = (item.error === 1'b0 && item.rdata[7:0] >= 1 && item.rdata[7:0] <= BITMAP_BITS)
                      ? int'(item.rdata[7:0]) : 64;
    note($sformatf("MAX_GROUP is %0d", model.max_group));
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.1f us in test %s", limit_us, test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Shared set-up
  // ---------------------------------------------------------------------------

  function automatic logic [12:0] action_pointer(int pair, int word, int offset);
    return {2'(pair), 9'(word), 2'(offset)};
  endfunction

  function automatic logic [79:0] bits_above_limit();
    logic [79:0] bitmap;
    bitmap = {$urandom, $urandom, $urandom};
    for (int index = 0; index < int'(model.max_group); index++)
      bitmap[index] = 1'b0;
    return bitmap;
  endfunction

  function automatic logic [79:0] random_bitmap(int width, int density);
    logic [79:0] bitmap;
    bitmap = '0;
    for (int index = 0; index < width; index++)
      bitmap[index] = ($urandom_range(99) < density);
    return bitmap;
  endfunction

  // One scripted cycle with the same pointer and hash on every lane in lanes
  function automatic void script_lanes(logic [3:0] lanes, logic [15:0] pointer, logic [15:0] hash);
    logic [259:0] entry;
    entry = {lanes, {8{$urandom}}};
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      context_sequence[lane] = context_sequence[lane] + 18'd1;
      entry[64*lane +: 64] = make_match(pointer, 14'($urandom), context_sequence[lane], hash);
    end
    script.push_back(entry);
  endfunction

  // One scripted cycle with one lookup on every lane, each with its own length
  function automatic void script_lengths(logic [15:0] pointer, logic [13:0] lengths[4]);
    logic [259:0] entry;
    entry = {4'b1111, {8{$urandom}}};
    for (int lane = 0; lane < 4; lane++) begin
      context_sequence[lane] = context_sequence[lane] + 18'd1;
      entry[64*lane +: 64] = make_match(pointer, lengths[lane], context_sequence[lane], 16'($urandom));
    end
    script.push_back(entry);
  endfunction

  // Pool words 0 to words-1 of the lane's own pair, and members that point into them
  task automatic load_members(int lane, int members[$], int words);
    for (int word = 0; word < words; word++)
      write_pool(lane * 512 + word, random_128());
    foreach (members[index]) begin
      int offset;
      offset = $urandom_range(3);
      write_member(lane, members[index],
                   member_entry(action_pointer(lane, $urandom_range(words - 2), offset),
                                3'($urandom_range(7 - offset)), 8'($urandom), 8'($urandom)));
    end
  endtask

  function automatic void add_range(ref int members[$], input int first, input int last);
    for (int member = first; member <= last; member++)
      members.push_back(member);
  endfunction

  task automatic ahb_raw(input logic [16:0] address, input logic write, input logic [31:0] wdata,
                         output transfer_t item);
    ahb_single(address, write, wdata, 3'b010, HTRANS_NONSEQ, 1'b1, item);
  endtask

  // Retry a write until it is served, and return the served transfer
  task automatic write_until_served(input logic [16:0] address, input real limit_ns,
                                    output transfer_t served, output logic [31:0] value);
    longint started;
    started = now_ps();
    served = '0;
    value = '0;
    forever begin
      transfer_t item;
      value = $urandom;
      ahb_raw(address, 1'b1, value, item);
      if (item.error === 1'b0) begin
        served = item;
        break;
      end
      if (now_ps() - started > longint'(limit_ns * 1000.0)) begin
        fail($sformatf("write %05h still answered ERROR %0.1f ns later", address, limit_ns));
        break;
      end
    end
  endtask

  // Read a member without the model and accept only the listed values
  task automatic member_one_of(int lane, int member, logic [31:0] choices[$]);
    transfer_t item;
    bit found;
    ahb_raw(member_address(lane, member), 1'b0, '0, item);
    found = 1'b0;
    foreach (choices[index])
      if (item.rdata === choices[index])
        found = 1'b1;
    if (item.error !== 1'b0 || !found)
      fail($sformatf("lane %0d member %0d reads %h (error %b), allowed values %p", lane, member,
                     item.rdata, item.error, choices));
    model.set_member(lane, member, item.rdata);
  endtask

  function automatic port_set_t lane_ports(int lane);
    port_set_t ports;
    ports = '0;
    ports[PORT_GROUP + lane] = 1'b1;
    ports[PORT_MEMBER + lane] = 1'b1;
    ports[PORT_COUNTER + lane] = 1'b1;
    ports[PORT_BANK + 2 * lane] = 1'b1;
    ports[PORT_BANK + 2 * lane + 1] = 1'b1;
    return ports;
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int window;
    int members[$];
    int counted[$];
    real rate;
    realtime window_start;
    window = 2000;
    void'($value$plusargs("window=%d", window));
    add_range(members, 0, 8);
    add_range(members, 120, 135);
    add_range(members, 250, 265);
    add_range(members, 380, 395);
    add_range(members, 505, 511);
    counted = '{0, 127, 128, 255, 256, 383, 384, 511};

    note("loading the tables of all four lanes");
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] pointers[$];
      load_members(lane, members, 6);
      write_group(lane, 0, group_entry(random_bitmap(16, 60), 9'd120, 9'd0, random_128()));
      write_group(lane, 1, group_entry(random_bitmap(16, 40), 9'd250, 9'd8, random_128()));
      write_group(lane, 2, group_entry(random_bitmap(16, 80), 9'd380, 9'd511, random_128()));
      write_group(lane, 3, group_entry(random_bitmap(13, 50), 9'd505, 9'd130, random_128()));
      write_group(lane, 4, group_entry(bits_above_limit(), 9'd3, 9'($urandom_range(8)), random_128()));
      write_group(lane, 5, group_entry(80'd1 << $urandom_range(8), 9'd0, 9'd0, random_128()));
      foreach (counted[index])
        write_counter(lane, counted[index], '0);
      for (int group = 0; group < 6; group++) begin
        pointers.push_back(group_pointer(group));
        pointers.push_back(group_pointer(group));
      end
      foreach (counted[index])
        pointers.push_back(16'(counted[index]));
      pointers.push_back(16'd5);
      pointers.push_back(16'd260);
      traffic_pointers(lane, pointers);
    end

    note("full rate on all four lanes");
    for (int lane = 0; lane < 4; lane++)
      traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    window_start = $realtime;
    latency_min = 1000;
    latency_max = -1;
    window_outputs = 0;
    window_cycles = 0;
    @(posedge clk);
    window_open = 1'b1;
    wait_cycles(window);
    window_open = 1'b0;
    traffic_stop();
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain();

    rate = real'(window_outputs) / real'(window_cycles);
    note($sformatf("%0d results in %0d cycles, latency %0d to %0d cycles", window_outputs, window_cycles,
                   latency_min, latency_max));
    check(latency_min == LATENCY && latency_max == LATENCY,
          $sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    check(window_outputs == 4 * window_cycles, $sformatf("throughput %0.3f lookups per cycle", rate));
    $display("FIGURE lookups_per_cycle %0.2f", rate);
    $display("FIGURE latency_cycles %0d", latency_max);

    note("counters and group entries after the workload");
    for (int lane = 0; lane < 4; lane++) begin
      foreach (counted[index])
        check_counter(lane, counted[index]);
      read_group(lane, 0);
      read_group(lane, 3);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  // Lowest or highest hash whose target floor(hash * live / 65536) is rank
  function automatic logic [15:0] rank_hash(int rank, int live, bit highest);
    if (highest)
      return 16'(((rank + 1) * 65536 + live - 1) / live - 1);
    return 16'((rank * 65536 + live - 1) / live);
  endfunction

  task automatic test_selection();
    int limit;
    logic [15:0] hashes[$];
    logic [79:0] bitmap;
    logic [79:0] sweep[$];
    limit = int'(model.max_group);

    note("LANE_INFO of every lane");
    for (int lane = 0; lane < 4; lane++)
      cfg_check(lane_info_address(lane));

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("loading lane %0d: members 0 to MAX_GROUP-1 and 500 to 511, eleven groups", lane));
      for (int word = 0; word < 9; word++)
        write_pool(lane * 512 + word, random_128());
      for (int member = 0; member < MEMBERS; member++) begin
        int code;
        if (member >= limit && member < 500)
          continue;
        code = (member >= 500) ? member - 416 : member;
        write_member(lane, member, member_entry(action_pointer(lane, code % 8, (code / 8) % 4), 3'(code / 32),
                                                8'($urandom), 8'($urandom)));
      end
      write_group(lane, 0, group_entry('0, 9'd0, 9'd3, random_128()));
      write_group(lane, 1, group_entry(bits_above_limit(), 9'd0, 9'd5, random_128()));
      write_group(lane, 2, group_entry(80'd1 | bits_above_limit(), 9'd0, 9'd7, random_128()));
      write_group(lane, 3, group_entry(80'd1 << (limit - 1), 9'd0, 9'd7, random_128()));
      write_group(lane, 4, group_entry({80{1'b1}}, 9'd0, 9'd9, random_128()));
      write_group(lane, 5, group_entry(random_bitmap(BITMAP_BITS, 50), 9'd500, 9'd2, random_128()));
      write_group(lane, 6, group_entry(random_bitmap(BITMAP_BITS, 10), 9'd0, 9'd4, random_128()));
      write_group(lane, 7, group_entry(random_bitmap(BITMAP_BITS, 90), 9'd500, 9'd6, random_128()));
      write_group(lane, 8, group_entry((80'd1 << $urandom_range(limit - 1)) | bits_above_limit(), 9'd500, 9'd1,
                                       random_128()));
      write_group(lane, 9, group_entry({40{2'b01}}, 9'd0, 9'd8, random_128()));
      write_group(lane, 10, group_entry((80'd1 << (limit - 1)) | bits_above_limit(), 9'd500, 9'd8,
                                        random_128()));
      write_counter(lane, 0, '0);
      write_counter(lane, 1, '0);
      write_counter(lane, limit - 1, '0);
    end

    note("group entries read back with their reserved bits");
    for (int lane = 0; lane < 4; lane++) begin
      read_group(lane, 5);
      read_group(lane, 10);
    end

    note("lookups on all lanes: live counts 0, 1 and MAX_GROUP, hashes 0 and 0xFFFF");
    hashes = '{16'h0000, 16'h0001, 16'h7FFF, 16'h8000, 16'hFFFE, 16'hFFFF};
    for (int round = 0; round < 2; round++) begin
      for (int group = 0; group <= 10; group++) begin
        foreach (hashes[index])
          script_lanes(4'b1111, group_pointer(group), hashes[index]);
        for (int index = 0; index < 6; index++)
          script_lanes(4'b1111, group_pointer(group), 16'($urandom));
      end
    end
    for (int member = 0; member < limit; member += 7)
      script_lanes(4'b1111, 16'(member), 16'($urandom));
    drain();

    note("pointer errors: reserved bits of group and member pointers");
    for (int position = 8; position <= 14; position++) begin
      script_lanes(4'b1111, group_pointer(2) | (16'd1 << position), 16'($urandom));
      script_idle(position % 3);
    end
    for (int position = 9; position <= 14; position++) begin
      script_lanes(4'b1111, 16'd1 | (16'd1 << position), 16'($urandom));
      script_lanes(4'b1010, 16'h7E01, 16'($urandom));
    end
    drain();

    note("counters of the members that pointer errors name");
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, 0);
      check_counter(lane, 1);
      check_counter(lane, limit - 1);
    end

    // Leave one bit of every byte dead (patterns 0 to 7) or every other bit live (8 and 9), so that
    // each bitmap bit is dead beside live ones and live beside dead ones. A bit stuck after the live
    // count moves only the picks inside its own byte.
    note("bitmap sweep: each bit dead among live bits and live among dead bits, groups 16 to 25");
    for (int pattern = 0; pattern < 10; pattern++) begin
      bitmap = '0;
      for (int position = 0; position < limit; position++)
        bitmap[position] = (pattern < 8) ? (position % 8 != pattern) : (position % 2 == pattern - 8);
      sweep.push_back(bitmap);
      for (int lane = 0; lane < 4; lane++)
        write_group(lane, 16 + pattern, group_entry(bitmap, 9'd0, 9'd3, random_128()));
    end

    // Select every live member at both ends of its hash range
    note("bitmap sweep: lookups on every live rank, on all lanes");
    foreach (sweep[pattern]) begin
      int live;
      live = $countones(sweep[pattern]);
      for (int rank = 0; rank < live; rank++) begin
        script_lanes(4'b1111, group_pointer(16 + pattern), rank_hash(rank, live, 1'b0));
        script_lanes(4'b1111, group_pointer(16 + pattern), rank_hash(rank, live, 1'b1));
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Counter value after the hits of log position first on, where an operation that
  // wrote value came after the first cut of them
  function automatic logic [63:0] counter_after_cut(int lane, int member, int first, int cut,
                                                    logic [63:0] value);
    int seen;
    seen = 0;
    for (int position = first; position < model.hit_log.size(); position++) begin
      if (int'(model.hit_log[position].lane) != lane || int'(model.hit_log[position].member) != member)
        continue;
      if (seen >= cut)
        value = counter_add(value, model.hit_log[position].bytes);
      seen++;
    end
    return value;
  endfunction

  // Counter value that a read placed after the first cut hits returns
  function automatic logic [63:0] counter_before_cut(int lane, int member, int first, int cut,
                                                     logic [63:0] value);
    int seen;
    seen = 0;
    for (int position = first; position < model.hit_log.size(); position++) begin
      if (int'(model.hit_log[position].lane) != lane || int'(model.hit_log[position].member) != member)
        continue;
      if (seen < cut)
        value = counter_add(value, model.hit_log[position].bytes);
      seen++;
    end
    return value;
  endfunction

  // Cuts at which a counter operation can enter between the lane's hits: before the
  // first, after the last, or where a cycle between two hits is free. Hits presented
  // more than LATENCY+6 cycles before the transfer started come before it, and hits
  // presented after it ended come after it.
  function automatic void allowed_cuts(int lane, int member, int first, longint start_cycle,
                                       longint end_cycle, output int lowest, output int highest,
                                       output bit gap_after [$]);
    longint stamps[$];
    for (int position = first; position < model.hit_log.size(); position++)
      if (int'(model.hit_log[position].lane) == lane && int'(model.hit_log[position].member) == member)
        stamps.push_back(longint'(model.hit_log[position].cycle));
    lowest = 0;
    highest = 0;
    foreach (stamps[index]) begin
      if (stamps[index] < start_cycle - LATENCY - 6)
        lowest = index + 1;
      if (stamps[index] <= end_cycle)
        highest = index + 1;
    end
    gap_after.delete();
    gap_after.push_back(1'b1);
    for (int index = 0; index < stamps.size(); index++)
      gap_after.push_back(index == stamps.size() - 1 || stamps[index + 1] > stamps[index] + 1);
  endfunction

  task automatic clear_under_traffic(int lane, int member);
    int first;
    int lowest;
    int highest;
    bit gap_after[$];
    bit found;
    logic [63:0] value;
    transfer_t high_item;
    transfer_t low_item;
    transfer_t item;
    write_counter(lane, member, {28'h000_1000, 36'h0_0010_0000});
    first = model.hit_log.size();
    for (int slot = 0; slot < 400; slot++) begin
      if ($urandom_range(99) < 55)
        script_lanes(4'b0001 << lane, 16'(member), 16'($urandom));
      else
        script_idle(1);
    end
    wait_cycles(40);
    ahb_raw(counter_address(lane, member, 1), 1'b1, 32'h0, high_item);
    ahb_raw(counter_address(lane, member, 0), 1'b1, 32'h0, low_item);
    check(high_item.error === 1'b0 && low_item.error === 1'b0,
          $sformatf("counter clear under traffic answered %b %b", high_item.error, low_item.error));
    check(script.size() > 0, "bench: the traffic ended before the counter clear");
    drain();
    ahb_raw(counter_address(lane, member, 0), 1'b0, '0, item);
    value[31:0] = item.rdata;
    ahb_raw(counter_address(lane, member, 1), 1'b0, '0, item);
    value[63:32] = item.rdata;
    allowed_cuts(lane, member, first, longint'(low_item.start_cycle), longint'(low_item.end_cycle),
                 lowest, highest, gap_after);
    found = 1'b0;
    for (int cut = lowest; cut <= highest; cut++)
      if (gap_after[cut] && counter_after_cut(lane, member, first, cut, '0) == value)
        found = 1'b1;
    check(found, $sformatf("lane %0d counter %0d after a clear under traffic reads %h (packets %0d, bytes %0d), not the sum of any run of last hits",
                           lane, member, value, value[63:36], value[35:0]));
    model.set_counter(lane, member, value);
  endtask

  task automatic read_under_traffic(int lane, int member);
    int first;
    int lowest;
    int highest;
    bit gap_after[$];
    bit found;
    logic [63:0] value;
    logic [63:0] start_value;
    transfer_t low_item;
    transfer_t high_item;
    start_value = {28'h0AB_CDEF, 36'h1_2345_6789};
    write_counter(lane, member, start_value);
    first = model.hit_log.size();
    for (int slot = 0; slot < 300; slot++) begin
      if ($urandom_range(99) < 60)
        script_lanes(4'b0001 << lane, 16'(member), 16'($urandom));
      else
        script_idle(1);
    end
    wait_cycles(40);
    ahb_raw(counter_address(lane, member, 0), 1'b0, '0, low_item);
    wait_cycles(30);
    ahb_raw(counter_address(lane, member, 1), 1'b0, '0, high_item);
    check(low_item.error === 1'b0 && high_item.error === 1'b0, "counter read under traffic answered ERROR");
    check(script.size() > 0, "bench: the traffic ended before the counter read");
    value = {high_item.rdata, low_item.rdata};
    drain();
    allowed_cuts(lane, member, first, longint'(low_item.start_cycle), longint'(low_item.end_cycle),
                 lowest, highest, gap_after);
    found = 1'b0;
    for (int cut = lowest; cut <= highest; cut++)
      if (gap_after[cut] && counter_before_cut(lane, member, first, cut, start_value) == value)
        found = 1'b1;
    check(found, $sformatf("lane %0d counter %0d read under traffic returns %h, not the count after any run of first hits",
                           lane, member, value));
    check_counter(lane, member);
  endtask

  task automatic test_counters();
    int members[$];
    logic [13:0] lengths[$];

    note("a high-word read with no snapshot");
    for (int lane = 0; lane < 4; lane++)
      cfg_check(counter_address(lane, 5, 1));

    note("loading members and counters of all four lanes");
    members = '{5, 4, 7, 1, 13, 21, 37, 69, 133, 261, 389, 9, 300, 301};
    for (int lane = 0; lane < 4; lane++) begin
      write_pool(lane * 512, random_128());
      write_pool(lane * 512 + 1, random_128());
      write_pool(lane * 512 + 2, random_128());
      foreach (members[index]) begin
        logic signed [7:0] overhead;
        overhead = 8'($urandom);
        if (members[index] == 5)
          overhead = -8'sd20;
        if (members[index] == 7)
          overhead = 8'sd127;
        if (members[index] == 13)
          overhead = -8'sd128;
        write_member(lane, members[index],
                     member_entry(action_pointer(lane, $urandom_range(1), $urandom_range(3)),
                                  3'($urandom_range(4)), overhead, 8'($urandom)));
        if (members[index] < 300)
          write_counter(lane, members[index], '0);
      end
    end

    note("hits on one member 1, 2, 3 and 4 cycles apart, all lanes in the same cycles");
    for (int gap = 1; gap <= 4; gap++) begin
      for (int hit = 0; hit < 6; hit++) begin
        script_lanes(4'b1111, 16'd5, 16'($urandom));
        script_idle(gap - 1);
      end
      drain();
      for (int lane = 0; lane < 4; lane++)
        check_counter(lane, 5);
    end
    for (int hit = 0; hit < 24; hit++) begin
      script_lanes(4'($urandom) | 4'b0001, 16'd5, 16'($urandom));
      script_idle($urandom_range(3));
    end
    drain();
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane, 5);

    note("hits on members that differ in one index bit");
    foreach (members[index]) begin
      logic [15:0] other;
      other = 16'(members[index]);
      if (other == 5 || other >= 300 || other == 9)
        continue;
      script_lanes(4'b1111, 16'd5, 16'($urandom));
      script_lanes(4'b1111, other, 16'($urandom));
      script_lanes(4'b1111, 16'd5, 16'($urandom));
      script_lanes(4'b1111, other, 16'($urandom));
      script_idle(1);
      script_lanes(4'b1111, 16'd5, 16'($urandom));
      script_idle(1);
      script_lanes(4'b1111, other, 16'($urandom));
      script_lanes(4'b1111, 16'd5, 16'($urandom));
      script_idle(2);
      script_lanes(4'b1111, other, 16'($urandom));
      script_idle(3);
      script_lanes(4'b1111, 16'd5, 16'($urandom));
    end
    drain();
    for (int lane = 0; lane < 4; lane++)
      foreach (members[index])
        if (members[index] < 300)
          check_counter(lane, members[index]);

    note("wrap of the packet and byte counts");
    for (int lane = 0; lane < 4; lane++)
      write_counter(lane, 7, {28'hFFF_FFFF, 36'hF_FFFF_FF00});
    for (int hit = 0; hit < 4; hit++)
      script_lanes(4'b1111, 16'd7, 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, 7);
      write_counter(lane, 7, {28'h000_0123, 36'h0_FFFF_C000 + 36'(lane * 'h1000)});
    end
    for (int hit = 0; hit < 5; hit++)
      script_lanes(4'b1111, 16'd7, 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, 7);
      write_counter(lane, 7, {28'h7FF_FFFF, 36'h7_FFFF_FFF0});
    end
    script_lanes(4'b1111, 16'd7, 16'($urandom));
    script_idle(1);
    script_lanes(4'b1111, 16'd7, 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane, 7);

    // Every bit of the byte count is set but one odd bit, and the hit adds a single bit
    // below it, so the carry must stop at the cleared bit. Stepping the added bit through
    // all 15 addend bits reaches every node of the prefix adder that an addend can reach.
    // Member 7's overhead of 127 allows the addend 2**14.
    note("carries that start at every addend bit and stop at every odd bit of the counts");
    for (int step = 0; step < 19; step++) begin
      logic [63:0] value;
      int stop;
      int start;
      int member;
      value = '1;
      start = 10;
      if (step < 18) begin
        stop = 2 * step + 1;
        start = (step + 13) % 15;
        if (start >= stop)
          start = 0;
        value[stop] = 1'b0;
        value[36 + stop % 28] = 1'b0;
      end
      member = (start == 14) ? 7 : 5;
      for (int lane = 0; lane < 4; lane++)
        write_counter(lane, member, value);
      script_lengths(16'(member), '{default: (start == 14) ? 14'(16384 - 127) : 14'(20 + (1 << start))});
      wait (script.size() == 0);
      for (int lane = 0; lane < 4; lane++)
        check_counter(lane, member);
    end

    note("byte addend clamped at zero");
    lengths = '{14'd0, 14'd50, 14'd127, 14'd128, 14'd129, 14'd16383, 14'd1, 14'd200};
    foreach (lengths[hit])
      for (int lane = 0; lane < 4; lane++)
        script_lookup(lane, 16'd13, lengths[hit], 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane, 13);

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: counter write staging and snapshots of two indexes interleaved", lane));
      cfg_write(counter_address(lane, 5, 0), 32'h1234_5678);
      cfg_write(counter_address(lane, 5, 1), 32'hAAAA_0001);
      cfg_write(counter_address(lane, 9, 0), 32'h1234_5678);
      cfg_write(counter_address(lane, 5, 0), 32'h1234_5678);
      cfg_write(counter_address(lane, 5, 1), 32'hAAAA_0002);
      cfg_write(counter_address(lane, 9, 1), 32'hBBBB_0003);
      cfg_write(counter_address(lane, 5, 0), 32'h1234_5678);
      check_counter(lane, 5);
      check_counter(lane, 9);
      write_counter(lane, 9, {$urandom, $urandom});
      cfg_write(counter_address(lane, 9, 0), 32'h0BAD_0001);
      check_counter(lane, 9);
      cfg_check(counter_address(lane, 5, 0));
      cfg_check(counter_address(lane, 9, 0));
      cfg_check(counter_address(lane, 5, 1));
      cfg_check(counter_address(lane, 9, 1));
      cfg_check(counter_address(lane, 9, 1));
    end

    note("counter staging and snapshots in back-to-back transfers");
    for (int lane = 0; lane < 4; lane++) begin
      transfer_t items[$];
      items.push_back(make_transfer(counter_address(lane, 5, 1), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 1), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 1), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 0), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 1), 1'b1, $urandom, 3'b010, HTRANS_SEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 5, 1), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 1), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 0), 1'b0, '0, 3'b010, HTRANS_SEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 1), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 9, 1), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      cfg_sequence(items);
      check_counter(lane, 9);
    end

    note("a snapshot holds while hits change the count");
    for (int lane = 0; lane < 4; lane++) begin
      write_counter(lane, 21, {28'h000_00FF, 36'hF_FFFF_FFF0});
      cfg_check(counter_address(lane, 21, 0));
    end
    for (int hit = 0; hit < 3; hit++)
      script_lanes(4'b1111, 16'd21, 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      cfg_check(counter_address(lane, 21, 1));
      check_counter(lane, 21);
    end

    // Member 9's counter is known on every lane, so its low-word read checks data
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: counter indexes that differ from the staged or read one in one bit", lane));
      for (int position = 0; position < 9; position++) begin
        int member;
        member = $urandom_range(511);
        cfg_write(counter_address(lane, member, 1), $urandom);
        cfg_write(counter_address(lane, member ^ (1 << position), 0), $urandom);
        cfg_check(counter_address(lane, 9, 0));
        cfg_check(counter_address(lane, 9 ^ (1 << position), 1));
      end
    end

    note("each lane keeps its own snapshot");
    for (int lane = 0; lane < 4; lane++)
      cfg_check(counter_address(lane, 9, 0));
    for (int lane = 3; lane >= 0; lane--)
      cfg_check(counter_address(lane, 9, 1));

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: counter clear and counter read under same-member traffic", lane));
      clear_under_traffic(lane, 300);
      read_under_traffic(lane, 301);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pool
  // ---------------------------------------------------------------------------

  task automatic ownership_round();
    for (int member = 110; member <= 117; member++)
      script_lanes(4'b1111, 16'(member), 16'($urandom));
    script_idle(2);
    for (int member = 117; member >= 110; member--)
      script_lanes(4'b1111, 16'(member), 16'($urandom));
    drain();
  endtask

  task automatic set_allotment(logic [7:0] allotment);
    drain();
    note($sformatf("allotment %02h", allotment));
    cfg_write(17'h18004, {24'd0, allotment});
    cfg_check(17'h18004);
    ownership_round();
  endtask

  // One lane owns every pair and reads its own pair on every cycle, which must leave the
  // banks of the other three pairs free for accesses
  task automatic pair_isolation(int lane);
    logic [15:0] pointers[$];
    note($sformatf("lane %0d owns every pair and reads pair %0d back to back", lane, lane));
    cfg_write(17'h18004, {24'd0, {4{2'(lane)}}});
    pointers = '{16'(110 + lane)};
    traffic_pointers(lane, pointers);
    traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    busy_ports = '0;
    busy_ports[PORT_BANK + 2 * lane] = 1'b1;
    busy_ports[PORT_BANK + 2 * lane + 1] = 1'b1;
    busy_check = 1'b1;
    for (int pair = 0; pair < 4; pair++) begin
      if (pair == lane)
        continue;
      cfg_check(pool_address(pair * 512 + 511, pair));
      write_pool(pair * 512 + 2 + pair % 2, random_128());
    end
    busy_check = 1'b0;
    busy_ports = '0;
    traffic_stop();
    drain();
    cfg_write(17'h18004, 32'hE4);
  endtask

  // A commit whose pool word differs from the staged one in a single bit must fail
  task automatic pool_tags();
    note("pool commits to words that differ from the staged one in one bit");
    for (int position = 0; position < 11; position++) begin
      int index;
      index = $urandom_range(POOL_WORDS - 1);
      for (int word = 0; word < 3; word++)
        cfg_write(pool_address(index, word), $urandom);
      cfg_write(pool_address(index ^ (1 << position), 3), $urandom);
    end
  endtask

  task automatic test_pool();
    int words[$];
    int pairs[$];
    pairs = '{0, 4, 0, 7, 1, 3, 1, 6, 2, 5, 3, 4, 3, 1, 2, 2};
    words = '{100, 101, 102, 103, 510, 511, 0, 1};

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("loading pair %0d and lane %0d members at every offset and width", lane, lane));
      foreach (words[index])
        write_pool(lane * 512 + words[index], random_128());
      for (int member = 0; member < 32; member++) begin
        write_member(lane, member, member_entry(action_pointer(lane, 100, member / 8), 3'(member % 8),
                                                8'($urandom), 8'd0));
        write_member(lane, 32 + member, member_entry(action_pointer(lane, 101, member / 8), 3'(member % 8),
                                                     8'($urandom), 8'($urandom)));
        write_member(lane, 64 + member, member_entry(action_pointer(lane, 511, member / 8), 3'(member % 8),
                                                     8'($urandom), 8'd0));
      end
      for (int index = 0; index < 8; index++)
        write_member(lane, 96 + index, member_entry(action_pointer(lane, 510, pairs[2*index]),
                                                    3'(pairs[2*index + 1]), 8'($urandom), 8'd0));
      for (int pair = 0; pair < 4; pair++) begin
        int offset;
        offset = $urandom_range(3);
        write_member(lane, 110 + pair, member_entry(action_pointer(pair, 0, offset), 3'($urandom_range(7 - offset)),
                                                    8'($urandom), 8'd0));
        write_member(lane, 114 + pair, member_entry(action_pointer(pair, 511, pair), 3'(4 - pair), 8'($urandom), 8'd0));
        write_counter(lane, 110 + pair, '0);
        write_counter(lane, 114 + pair, '0);
      end
      for (int member = 0; member < 104; member += 9)
        write_counter(lane, member, '0);
    end

    note("pool words read back");
    read_pool(100);
    read_pool(512 + 511);
    read_pool(1024 + 101);
    read_pool(1536 + 510);

    note("entries at every offset and width, at words 100, 101, 510 and 511");
    for (int member = 0; member < 104; member++)
      script_lanes(4'b1111, 16'(member), 16'($urandom));
    script_idle(3);
    for (int member = 103; member >= 0; member -= 5)
      script_lanes(4'($urandom), 16'(member), 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++)
      for (int member = 0; member < 104; member += 9)
        check_counter(lane, member);

    note("pointer errors: reserved pointer bits count no hit");
    for (int lane = 0; lane < 4; lane++)
      write_counter(lane, 5, '0);
    for (int position = 9; position <= 14; position++)
      script_lanes(4'b1111, 16'd5 | (16'd1 << position), 16'($urandom));
    for (int position = 8; position <= 14; position++)
      script_lanes(4'b1111, 16'h8005 | (16'd1 << position), 16'($urandom));
    script_lanes(4'b1111, 16'hFFFF, 16'($urandom));
    drain();
    for (int lane = 0; lane < 4; lane++)
      check_counter(lane, 5);

    note("ownership: every lane reads every pair under several allotments");
    ownership_round();
    set_allotment(8'h39);
    set_allotment(8'h4E);
    set_allotment(8'h93);
    set_allotment(8'h00);
    set_allotment(8'hFF);
    set_allotment(8'h81);
    set_allotment(8'h55);
    set_allotment(8'hAA);
    set_allotment(8'hE4);
    for (int lane = 0; lane < 4; lane++)
      for (int member = 110; member <= 117; member++)
        check_counter(lane, member);

    for (int lane = 0; lane < 4; lane++)
      pair_isolation(lane);

    note("pool staging with two words interleaved");
    write_pool(5, random_128());
    write_pool(9, random_128());
    cfg_write(pool_address(5, 0), $urandom);
    cfg_write(pool_address(9, 0), $urandom);
    cfg_write(pool_address(5, 1), $urandom);
    cfg_write(pool_address(5, 2), $urandom);
    cfg_write(pool_address(5, 3), $urandom);
    read_pool(5);
    read_pool(9);
    cfg_write(pool_address(9, 1), $urandom);
    cfg_write(pool_address(9, 2), $urandom);
    cfg_write(pool_address(9, 3), $urandom);
    read_pool(9);
    cfg_write(pool_address(5, 0), $urandom);
    cfg_write(pool_address(5, 2), $urandom);
    cfg_write(pool_address(5, 3), $urandom);
    cfg_write(pool_address(5, 1), $urandom);
    cfg_write(pool_address(5, 3), $urandom);
    read_pool(5);
    cfg_write(pool_address(5, 2), $urandom);
    cfg_write(pool_address(5, 1), $urandom);
    cfg_write(pool_address(5, 0), $urandom);
    cfg_write(pool_address(5, 0), $urandom);
    cfg_write(pool_address(5, 3), $urandom);
    read_pool(5);
    cfg_write(pool_address(5, 3), $urandom);
    read_pool(5);

    pool_tags();
  endtask

  // ---------------------------------------------------------------------------
  // Configuration against lookups, address map and transfers
  // ---------------------------------------------------------------------------

  task automatic cfg_bad_write(logic [16:0] address, logic [2:0] size);
    logic error;
    logic [31:0] rdata;
    cfg_access(address, 1'b1, $urandom, size, error, rdata);
  endtask

  task automatic cfg_bad_read(logic [16:0] address, logic [2:0] size);
    logic error;
    logic [31:0] rdata;
    cfg_access(address, 1'b0, '0, size, error, rdata);
  endtask

  task automatic busy_accesses(int lane);
    note($sformatf("lane %0d: accesses to busy ports end with ERROR after the timeout", lane));
    cfg_check(group_address(lane, 0, 0));
    cfg_write(group_address(lane, 1, 0), $urandom);
    cfg_write(group_address(lane, 1, 1), $urandom);
    cfg_write(group_address(lane, 1, 2), $urandom);
    cfg_write(group_address(lane, 1, 3), $urandom);
    cfg_write(member_address(lane, 100), $urandom);
    cfg_check(member_address(lane, 0));
    cfg_write(counter_address(lane, 300, 1), $urandom);
    cfg_write(counter_address(lane, 300, 0), $urandom);
    cfg_write(counter_address(lane, 301, 1), $urandom);
    cfg_write(counter_address(lane, 300, 0), $urandom);
    cfg_check(counter_address(lane, 200, 1));
    cfg_check(counter_address(lane, 200, 0));
    cfg_check(counter_address(lane, 200, 1));
    cfg_check(pool_address(lane * 512 + 1, 2));
    cfg_write(pool_address(lane * 512 + 8, 0), $urandom);
    cfg_write(pool_address(lane * 512 + 8, 1), $urandom);
    cfg_write(pool_address(lane * 512 + 8, 2), $urandom);
    cfg_write(pool_address(lane * 512 + 8, 3), $urandom);
    cfg_write(pool_address(lane * 512 + 8, 3), $urandom);
    cfg_write(group_address(lane, 1, 3), $urandom);
  endtask

  task automatic free_accesses(int lane);
    note($sformatf("lane %0d: idle, so its ports serve accesses", lane));
    cfg_check(17'h18000);
    cfg_check(lane_info_address(lane));
    cfg_write(17'h18004, 32'hE4);
    cfg_check(17'h18004);
    cfg_check(group_address(lane, 1, 2));
    cfg_check(member_address(lane, 3));
    cfg_write(member_address(lane, 4), member_entry(action_pointer(lane, 0, 0), 3'd3, 8'sd0, 8'($urandom)));
    cfg_check(counter_address(lane, 200, 0));
    cfg_check(counter_address(lane, 200, 1));
    cfg_check(pool_address(lane * 512 + 2, 1));
  endtask

  task automatic idle_cycle_accesses(int lane);
    write_group(lane, 1, group_entry(random_bitmap(8, 50), 9'd0, 9'd1, random_128()));
    read_group(lane, 1);
    cfg_write(member_address(lane, 100), member_entry(action_pointer(lane, 1, 1), 3'd5, 8'($urandom), 8'($urandom)));
    cfg_check(member_address(lane, 100));
    write_counter(lane, 300, {$urandom, $urandom});
    check_counter(lane, 300);
    write_pool(lane * 512 + 8, random_128());
    read_pool(lane * 512 + 8);
    cfg_check(pool_address(lane * 512 + 1, 2));
  endtask

  // Every lane's group and counter staging and the pool staging hold their words
  // through each other's writes and through other accesses
  task automatic staging_interleave();
    for (int word = 0; word < 3; word++)
      for (int lane = 0; lane < 4; lane++)
        cfg_write(group_address(lane, 9, word), $urandom);
    for (int lane = 0; lane < 4; lane++)
      cfg_write(counter_address(lane, 200, 1), $urandom);
    cfg_write(pool_address(3, 0), $urandom);
    cfg_write(pool_address(3, 1), $urandom);
    cfg_check(counter_address(1, 300, 0));
    cfg_check(lane_info_address(2));
    cfg_write(member_address(3, 6), member_entry(action_pointer(3, 1, 1), 3'd2, 8'sd3, 8'($urandom)));
    cfg_write(pool_address(3, 2), $urandom);
    cfg_check(group_address(0, 5, 1));
    cfg_check(counter_address(1, 300, 1));
    cfg_check(17'h18004);
    cfg_write(17'h18004, 32'hE4);
    for (int word = 0; word < 4; word++)
      cfg_check(pool_address(2, word));
    cfg_write(counter_address(0, 200, 0), $urandom);
    cfg_write(group_address(1, 9, 3), $urandom);
    cfg_write(pool_address(3, 3), $urandom);
    cfg_write(group_address(0, 9, 3), $urandom);
    cfg_write(counter_address(1, 200, 0), $urandom);
    cfg_write(counter_address(3, 200, 0), $urandom);
    cfg_write(group_address(2, 9, 3), $urandom);
    cfg_write(group_address(3, 9, 3), $urandom);
    cfg_write(counter_address(2, 200, 0), $urandom);
    for (int lane = 0; lane < 4; lane++) begin
      read_group(lane, 9);
      check_counter(lane, 200);
    end
    read_pool(3);

    for (int lane = 0; lane < 4; lane++) begin
      cfg_write(counter_address(lane, 201, 1), $urandom);
      cfg_write(group_address(lane, 5, 1), $urandom);
      cfg_write(group_address(lane, 5, 0), $urandom);
      cfg_write(counter_address(lane, 300, 1), $urandom);
      cfg_write(group_address(lane, 5, 2), $urandom);
      cfg_write(counter_address(lane, 300, 0), $urandom);
      cfg_write(group_address(lane, 5, 3), $urandom);
      cfg_write(counter_address(lane, 201, 0), $urandom);
      read_group(lane, 5);
      check_counter(lane, 300);
    end

    for (int lane = 0; lane < 4; lane++) begin
      transfer_t items[$];
      items.push_back(make_transfer(group_address(lane, 9, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(group_address(lane, 9, 1), 1'b1, $urandom, 3'b010, HTRANS_SEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 200, 1), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(group_address(lane, 9, 2), 1'b1, $urandom, 3'b010, HTRANS_SEQ, 1'b1));
      items.push_back(make_transfer(group_address(lane, 9, 3), 1'b1, $urandom, 3'b010, HTRANS_SEQ, 1'b1));
      items.push_back(make_transfer(group_address(lane, 9, 3), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 200, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(group_address(lane, 9, 2), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 200, 0), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
      items.push_back(make_transfer(counter_address(lane, 200, 1), 1'b0, '0, 3'b010, HTRANS_SEQ, 1'b1));
      cfg_sequence(items);
    end
  endtask

  // A commit whose entry differs from the staged one in a single bit must fail
  task automatic group_tags();
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: group commits to entries that differ from the staged one in one bit", lane));
      write_group(lane, 255, random_128());
      read_group(lane, 255);
      for (int position = 0; position < 8; position++) begin
        int group;
        group = $urandom_range(255);
        for (int word = 0; word < 3; word++)
          cfg_write(group_address(lane, group, word), $urandom);
        cfg_write(group_address(lane, group ^ (1 << position), 3), $urandom);
      end
    end
  endtask

  task automatic busy_round(logic [3:0] busy_lanes);
    logic [15:0] pointers[$];
    pointers = '{group_pointer(0)};
    busy_ports = '0;
    for (int lane = 0; lane < 4; lane++) begin
      traffic_pointers(lane, pointers);
      traffic_set(lane, busy_lanes[lane], 1, 100);
      if (busy_lanes[lane])
        busy_ports |= lane_ports(lane);
    end
    cfg_check(counter_address(0, 200, 0));
    cfg_check(counter_address(1, 200, 0));
    cfg_check(counter_address(2, 200, 0));
    cfg_check(counter_address(3, 200, 0));
    wait_cycles(LATENCY + 12);
    busy_check = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      if (busy_lanes[lane])
        busy_accesses(lane);
      else
        free_accesses(lane);
    busy_check = 1'b0;
    busy_ports = '0;
    traffic_stop();
    drain();
    note("entries after the refused accesses, whose commits cleared their staging");
    for (int lane = 0; lane < 4; lane++) begin
      if (!busy_lanes[lane])
        continue;
      cfg_write(group_address(lane, 1, 3), $urandom);
      read_group(lane, 1);
      cfg_check(member_address(lane, 100));
      cfg_write(counter_address(lane, 300, 0), $urandom);
      cfg_write(counter_address(lane, 301, 0), $urandom);
      check_counter(lane, 300);
      cfg_write(pool_address(lane * 512 + 8, 3), $urandom);
      read_pool(lane * 512 + 8);
    end
  endtask

  task automatic test_config();
    transfer_t items[$];
    logic [15:0] pointers[$];

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("loading lane %0d", lane));
      for (int word = 0; word < 4; word++)
        write_pool(lane * 512 + word, random_128());
      write_pool(lane * 512 + 8, random_128());
      for (int member = 0; member < 8; member++)
        write_member(lane, member, member_entry(action_pointer(lane, $urandom_range(2), $urandom_range(3)),
                                                3'($urandom_range(4)), 8'($urandom), 8'($urandom)));
      write_member(lane, 100, member_entry(action_pointer(lane, 2, 3), 3'd4, 8'sd0, 8'd0));
      write_member(lane, 101, member_entry(action_pointer(lane, 0, 0), 3'd7, 8'sd0, 8'd0));
      write_group(lane, 0, group_entry(random_bitmap(8, 70) | 80'd1, 9'd0, 9'd0, random_128()));
      write_group(lane, 1, group_entry(random_bitmap(8, 50), 9'd0, 9'd1, random_128()));
      write_group(lane, 5, random_128());
      write_group(lane, 9, random_128());
      write_counter(lane, 200, {$urandom, $urandom});
      write_counter(lane, 300, {$urandom, $urandom});
    end

    note("registers");
    cfg_check(17'h18000);
    cfg_check(17'h18004);
    for (int lane = 0; lane < 4; lane++)
      cfg_check(lane_info_address(lane));
    cfg_write(17'h18000, 32'h0);
    for (int lane = 0; lane < 4; lane++)
      cfg_write(lane_info_address(lane), 32'h0);
    cfg_check(17'h18000);
    cfg_check(lane_info_address(2));
    cfg_write(17'h18004, 32'hFFFF_FF1B);
    cfg_check(17'h18004);
    cfg_write(17'h18004, 32'h0000_00E4);
    cfg_check(17'h18004);

    note("unmapped addresses");
    for (int lane = 0; lane < 4; lane++) begin
      cfg_bad_write(17'(lane * 'h4000 + 'h1800), 3'b010);
      cfg_bad_read(17'(lane * 'h4000 + 'h1FFC), 3'b010);
      cfg_bad_write(17'(lane * 'h4000 + 'h3004), 3'b010);
      cfg_bad_read(17'(lane * 'h4000 + 'h3FFC), 3'b010);
      cfg_check(member_address(lane, 0));
    end
    cfg_bad_write(17'h18008, 3'b010);
    cfg_bad_write(17'h1800C, 3'b010);
    cfg_bad_read(17'h1800C, 3'b010);
    cfg_bad_write(17'h1FFFC, 3'b010);
    cfg_bad_write(17'h18010, 3'b010);
    cfg_bad_read(17'h18104, 3'b010);
    cfg_bad_write(17'h19004, 3'b010);
    cfg_bad_write(17'h1A004, 3'b010);
    cfg_bad_read(17'h1A004, 3'b010);
    cfg_bad_write(17'h1C004, 3'b010);
    cfg_bad_read(17'h1E000, 3'b010);
    cfg_check(17'h18004);

    note("sizes other than 32 bits and unaligned addresses");
    cfg_bad_write(member_address(0, 0), 3'b000);
    cfg_bad_write(member_address(1, 0), 3'b001);
    cfg_bad_write(member_address(2, 0), 3'b011);
    cfg_bad_read(member_address(3, 0), 3'b001);
    cfg_bad_write(member_address(0, 0) + 17'd1, 3'b010);
    cfg_bad_write(member_address(1, 0) + 17'd2, 3'b010);
    cfg_bad_read(member_address(2, 0) + 17'd3, 3'b010);
    cfg_bad_write(17'h18004 + 17'd2, 3'b010);
    cfg_bad_write(pool_address(3, 3), 3'b100);
    for (int lane = 0; lane < 4; lane++)
      cfg_check(member_address(lane, 0));
    cfg_check(17'h18004);

    note("IDLE, BUSY, unselected and not-ready address phases");
    items.delete();
    items.push_back(make_transfer(member_address(0, 0), 1'b1, $urandom, 3'b010, HTRANS_IDLE, 1'b1));
    items.push_back(make_transfer(member_address(1, 0), 1'b1, $urandom, 3'b010, HTRANS_BUSY, 1'b1));
    items.push_back(make_transfer(member_address(2, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b0));
    items.push_back(make_transfer(member_address(3, 0), 1'b1, $urandom, 3'b010, HTRANS_IDLE, 1'b1));
    cfg_sequence(items);
    items.delete();
    items.push_back(make_transfer(member_address(0, 0), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
    items[0].hready_low = 1'b1;
    transfers = items;
    ahb_execute(1'b0);
    for (int lane = 0; lane < 4; lane++)
      cfg_check(member_address(lane, 0));

    note("back-to-back transfers in bus order");
    items.delete();
    items.push_back(make_transfer(member_address(0, 2), 1'b1, $urandom, 3'b010, HTRANS_NONSEQ, 1'b1));
    items.push_back(make_transfer(member_address(0, 2), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
    items.push_back(make_transfer(member_address(3, 3), 1'b1, $urandom, 3'b010, HTRANS_SEQ, 1'b1));
    items.push_back(make_transfer(17'h18000, 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
    items.push_back(make_transfer(member_address(3, 3), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
    items.push_back(make_transfer(17'h18008, 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
    items.push_back(make_transfer(member_address(0, 2), 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1));
    cfg_sequence(items);
    write_member(0, 2, member_entry(action_pointer(0, 1, 2), 3'd2, 8'sd0, 8'd0));
    write_member(3, 3, member_entry(action_pointer(3, 0, 1), 3'd6, 8'sd0, 8'd0));

    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("lane %0d: group staging with two entries interleaved", lane));
      cfg_write(group_address(lane, 5, 0), $urandom);
      cfg_write(group_address(lane, 9, 0), $urandom);
      cfg_write(group_address(lane, 5, 1), $urandom);
      cfg_write(group_address(lane, 5, 2), $urandom);
      cfg_write(group_address(lane, 5, 3), $urandom);
      read_group(lane, 5);
      read_group(lane, 9);
      cfg_write(group_address(lane, 9, 1), $urandom);
      cfg_write(group_address(lane, 9, 2), $urandom);
      cfg_write(group_address(lane, 9, 3), $urandom);
      cfg_write(group_address(lane, 5, 0), $urandom);
      cfg_write(group_address(lane, 5, 2), $urandom);
      cfg_write(group_address(lane, 5, 3), $urandom);
      cfg_write(group_address(lane, 5, 1), $urandom);
      cfg_write(group_address(lane, 5, 3), $urandom);
      cfg_write(group_address(lane, 9, 3), $urandom);
      read_group(lane, 9);
      read_group(lane, 5);
      cfg_write(group_address(lane, 5, 2), $urandom);
      cfg_write(group_address(lane, 5, 0), $urandom);
      cfg_write(group_address(lane, 5, 0), $urandom);
      cfg_write(group_address(lane, 5, 1), $urandom);
      cfg_write(group_address(lane, 5, 3), $urandom);
      read_group(lane, 5);
      cfg_write(group_address(lane, 5, 3), $urandom);
      read_group(lane, 5);
    end

    note("staging registers of every lane and of the pool interleaved");
    staging_interleave();
    group_tags();

    note("back-to-back group lookups on lanes 0 and 1");
    busy_round(4'b0011);
    note("back-to-back group lookups on lanes 2 and 3");
    busy_round(4'b1100);

    note("back-to-back member lookups leave the group port free");
    pointers.delete();
    for (int member = 0; member < 8; member++)
      pointers.push_back(16'(member));
    for (int lane = 0; lane < 4; lane++) begin
      traffic_pointers(lane, pointers);
      traffic_set(lane, 1'b1, 1, 100);
    end
    wait_cycles(LATENCY + 12);
    for (int lane = 0; lane < 4; lane++) begin
      busy_ports[PORT_MEMBER + lane] = 1'b1;
      busy_ports[PORT_COUNTER + lane] = 1'b1;
    end
    busy_check = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      read_group(lane, 1);
      write_group(lane, 1, group_entry(random_bitmap(8, 50), 9'd0, 9'd2, random_128()));
      read_group(lane, 1);
    end
    cfg_write(member_address(2, 100), $urandom);
    busy_check = 1'b0;
    busy_ports = '0;
    traffic_stop();
    drain();

    // Group pointers with reserved bits on lanes 0 and 2 and member pointers with reserved
    // bits on lanes 1 and 3, then the other way round
    for (int round = 0; round < 2; round++) begin
      logic [15:0] group_errors[$];
      logic [15:0] member_errors[$];
      note($sformatf("back-to-back pointer errors use no port, round %0d", round));
      group_errors = '{16'h8100, 16'hC001, 16'hFF00, 16'h8805};
      member_errors = '{16'h0200, 16'h4005, 16'h7E01, 16'h0601};
      for (int lane = 0; lane < 4; lane++) begin
        traffic_pointers(lane, (lane % 2 == round) ? group_errors : member_errors);
        traffic_set(lane, 1'b1, 1, 100);
      end
      wait_cycles(LATENCY + 12);
      for (int lane = 0; lane < 4; lane++)
        idle_cycle_accesses(lane);
      traffic_stop();
      drain();
    end

    note("group lookups on every other cycle leave idle cycles");
    pointers = '{group_pointer(0)};
    for (int lane = 0; lane < 4; lane++) begin
      traffic_pointers(lane, pointers);
      traffic_set(lane, 1'b1, 2, 100);
    end
    wait_cycles(LATENCY + 12);
    for (int lane = 0; lane < 4; lane++)
      idle_cycle_accesses(lane);
    traffic_stop();
    drain();

    note("member writes beside their row partners under traffic on the partners");
    pointers = '{16'd101};
    for (int lane = 0; lane < 4; lane++) begin
      traffic_pointers(lane, pointers);
      traffic_set(lane, 1'b1, 2, 100);
    end
    wait_cycles(LATENCY + 12);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_write(member_address(lane, 100), member_entry(action_pointer(lane, 3, 0), 3'd3, 8'sd1, 8'h5A));
      cfg_check(member_address(lane, 101));
      cfg_check(member_address(lane, 100));
    end
    traffic_stop();
    drain();
    pointers = '{16'd100};
    for (int lane = 0; lane < 4; lane++) begin
      traffic_pointers(lane, pointers);
      traffic_set(lane, 1'b1, 2, 100);
    end
    wait_cycles(LATENCY + 12);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_write(member_address(lane, 101), member_entry(action_pointer(lane, 2, 2), 3'd5, -8'sd1, 8'hA5));
      cfg_check(member_address(lane, 100));
      cfg_check(member_address(lane, 101));
    end
    traffic_stop();
    drain();
    for (int round = 0; round < 2; round++) begin
      script_lanes(4'b1111, 16'd100, 16'($urandom));
      script_lanes(4'b1111, 16'd101, 16'($urandom));
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  task automatic load_reset_lanes();
    int members[$];
    members = '{0, 1, 2, 3, 10, 11, 12, 13, 30, 31, 40, 41};
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] pointers[$];
      load_members(lane, members, 3);
      write_group(lane, 0, group_entry(random_bitmap(4, 70) | 80'd1, 9'd0, 9'd0, random_128()));
      for (int member = 0; member < 4; member++)
        write_counter(lane, member, '0);
      pointers = '{group_pointer(0), 16'd0, 16'd1, 16'd2, 16'd3};
      traffic_pointers(lane, pointers);
    end
  endtask

  // Read ASU_ID until it is served. Every read after the first served one must be served too.
  task automatic wait_until_ready(realtime released);
    transfer_t item;
    int served;
    served = 0;
    while (served < 3) begin
      ahb_raw(17'h18000, 1'b0, '0, item);
      if (item.error === 1'b0) begin
        check(item.rdata === ASU_ID_VALUE, $sformatf("ASU_ID reads %h", item.rdata));
        if (served == 0)
          note($sformatf("first transfer served %0.1f ns after the release", $realtime - released));
        served++;
      end else begin
        check(served == 0, "a transfer answered ERROR after an earlier one was served");
        if ($realtime - released > READY_BOUND_NS) begin
          fail($sformatf("transfers still answered ERROR %0.1f ns after the reset", $realtime - released));
          break;
        end
      end
    end
  endtask

  // Drop rst_n at a different phase of a write each time. The fabric side learns of a
  // core reset only through the ready synchronizer, so an acknowledge that was already
  // crossing can still end the write with OKAY for ACK_CROSSING_HCLK cycles after the
  // fall, and such a write must have been carried out. Any later end is an ERROR, after
  // which the write either happened or not. The first six steps drop rst_n up to 7.8 ns
  // before the write starts, so that the write begins before the fall has crossed.
  task automatic core_reset_sweep();
    int outcomes[4];
    outcomes = '{default: 0};
    for (int step = -6; step < 24; step++) begin
      transfer_t item;
      int member;
      logic [31:0] old_value;
      logic [31:0] new_value;
      longint fall_ps;
      longint late_ps;
      realtime released;
      member = 10 + (step + 8) % 4;
      old_value = model.member_table[2][member];
      new_value = $urandom;
      fall_ps = 0;
      fork
        begin
          if (step < 0)
            #(-1.3 * step);
          ahb_raw(member_address(2, member), 1'b1, new_value, item);
        end
        begin
          if (step >= 0) begin
            @(address_accepted);
            #(0.35 + 1.3 * step);
          end
          fall_ps = now_ps();
          core_reset_assert();
          #6.0;
          core_reset_release();
        end
      join
      released = $realtime;
      late_ps = longint'(item.end_ps) - fall_ps;
      wait_until_ready(released);
      if (late_ps <= 0) begin
        check(item.error === 1'b0, $sformatf("write that ended before the core reset answered ERROR (step %0d)", step));
        member_one_of(2, member, '{new_value});
        outcomes[0]++;
      end else if (item.error === 1'b0) begin
        check(late_ps <= longint'(ACK_CROSSING_HCLK * HCLK_PERIOD_NS * 1000.0),
              $sformatf("write in progress %0.1f ns into a core reset answered OKAY (step %0d)",
                        real'(late_ps) / 1000.0, step));
        member_one_of(2, member, '{new_value});
        outcomes[1]++;
      end else begin
        member_one_of(2, member, '{old_value, new_value});
        outcomes[model.member_table[2][member] == new_value ? 2 : 3]++;
      end
    end
    note($sformatf("%0d writes ended before the reset, %0d with OKAY while it crossed, %0d with ERROR and written, %0d with ERROR and not written",
                   outcomes[0], outcomes[1], outcomes[2], outcomes[3]));
  endtask

  task automatic test_core_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    transfer_t cut_item;
    transfer_t item;
    realtime released;

    note("loading all four lanes");
    load_reset_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      write_group(lane, 7, random_128());
      write_counter(lane, 9, {$urandom, $urandom});
    end
    write_pool(1030, random_128());

    note("staging, snapshots and an allotment before the reset");
    for (int lane = 0; lane < 4; lane++) begin
      cfg_check(counter_address(lane, 9, 0));
      cfg_write(group_address(lane, 7, 0), $urandom);
      cfg_write(group_address(lane, 7, 1), $urandom);
      cfg_write(group_address(lane, 7, 2), $urandom);
      cfg_write(counter_address(lane, 9, 1), $urandom);
    end
    cfg_write(17'h18004, 32'hE1);
    cfg_write(pool_address(1030, 0), $urandom);
    cfg_write(pool_address(1030, 1), $urandom);
    cfg_write(pool_address(1030, 2), $urandom);

    note("full rate on all lanes, a member write waiting behind lane 0");
    for (int lane = 0; lane < 4; lane++)
      traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    old_value = model.member_table[0][30];
    new_value = member_entry(action_pointer(0, 1, 0), 3'd2, 8'sd0, 8'h77);
    fork
      ahb_raw(member_address(0, 30), 1'b1, new_value, cut_item);
      begin
        #120.0;
        @(posedge clk);
        #0.1;
        note("rst_n falls");
        core_reset_assert();
      end
    join
    check(cut_item.error === 1'b1, "a transfer in progress at a core reset did not end with ERROR");

    note("a transfer during the core reset gets ERROR at once");
    ahb_raw(17'h18000, 1'b0, '0, item);
    check(item.error === 1'b1, "ASU_ID read served while the core domain is in reset");
    check(transfer_ns(item) < 2.0 * HCLK_PERIOD_NS + 0.01,
          $sformatf("ERROR during the core reset took %0.1f ns", transfer_ns(item)));
    wait_cycles(6);

    // Lookups go on through the release. Those of the first seven cycles after it may be
    // served or not, and every later one must be served.
    note("rst_n rises under full-rate lookups; a write in the first hclk cycle after it");
    for (int lane = 0; lane < 4; lane++)
      release_pointer[lane] = 16'd13;
    release_probe = 1'b1;
    @(posedge hclk);
    #0.3;
    core_reset_release();
    released = $realtime;
    @(posedge hclk);
    ahb_raw(member_address(1, 31), 1'b1, $urandom, item);
    check(item.error === 1'b1, "a write in the first cycle after the core reset was answered OKAY");
    wait_cycles(40);
    traffic_stop();
    release_probe = 1'b0;
    wait_until_ready(released);
    cfg_check(member_address(1, 31));

    note("the reset cleared the allotment, staging and snapshots");
    cfg_check(17'h18004);
    for (int lane = 0; lane < 4; lane++) begin
      cfg_check(counter_address(lane, 9, 1));
      cfg_write(group_address(lane, 7, 3), $urandom);
      read_group(lane, 7);
      cfg_write(counter_address(lane, 9, 0), $urandom);
      check_counter(lane, 9);
    end
    cfg_write(pool_address(1030, 0), $urandom);
    cfg_write(pool_address(1030, 1), $urandom);
    cfg_write(pool_address(1030, 3), $urandom);
    read_pool(1030);

    note("the cut write either happened or not");
    member_one_of(0, 30, '{old_value, new_value});

    note("counters keep the hits of a run of first results");
    for (int lane = 0; lane < 4; lane++)
      for (int member = 0; member < 4; member++)
        check_counter(lane, member);

    note("traffic after the reset");
    for (int lane = 0; lane < 4; lane++)
      traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(200);
    traffic_stop();
    drain();
    for (int lane = 0; lane < 4; lane++)
      for (int member = 0; member < 4; member++)
        check_counter(lane, member);

    note("a transfer in the hclk cycle in which rst_n rises");
    core_reset_assert();
    #10.0;
    @(posedge hclk);
    #0.3;
    core_reset_release();
    released = $realtime;
    ahb_raw(member_address(1, 31), 1'b1, $urandom, item);
    check(item.error === 1'b1, "a write in the cycle of the core reset's release was answered OKAY");
    wait_until_ready(released);
    cfg_check(member_address(1, 31));

    note("a short core reset while a write waits behind back-to-back lookups");
    for (int lane = 0; lane < 4; lane++)
      traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    old_value = model.member_table[0][40];
    new_value = member_entry(action_pointer(0, 1, 1), 3'd2, 8'sd0, 8'h3C);
    fork
      ahb_raw(member_address(0, 40), 1'b1, new_value, cut_item);
      begin
        @(address_accepted);
        #1.05;
        core_reset_assert();
        traffic_stop();
        #1.0;
        core_reset_release();
        released = $realtime;
      end
    join
    check(cut_item.error === 1'b1, "W1 did not end with ERROR after the short core reset");
    begin
      transfer_t served;
      logic [31:0] value;
      write_until_served(member_address(0, 41), READY_BOUND_NS + 200.0, served, value);
      drain();
      member_one_of(0, 41, '{value});
    end
    member_one_of(0, 40, '{old_value, new_value});
    for (int lane = 0; lane < 4; lane++)
      for (int member = 0; member < 4; member++)
        check_counter(lane, member);

    note("a core reset at each of 30 phases around a write");
    core_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------

  task automatic fabric_reset_pulse(realtime low_ns);
    hresetn = 1'b0;
    note("hresetn falls");
    #(low_ns);
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    note("hresetn rises");
  endtask

  // Drop hresetn at a different phase of a write each time. The write either happened
  // or not, and the next transfer is answered for itself.
  task automatic fabric_reset_sweep();
    int outcomes[3];
    outcomes = '{default: 0};
    for (int step = 0; step < 24; step++) begin
      transfer_t item;
      transfer_t served;
      int member;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] value;
      member = 11 + step % 3;
      old_value = model.member_table[3][member];
      new_value = $urandom;
      fork
        ahb_raw(member_address(3, member), 1'b1, new_value, item);
        begin
          @(address_accepted);
          #(0.35 + 0.9 * step);
          hresetn = 1'b0;
          #(2.6 + 1.1 * (step % 4));
          @(posedge hclk);
          #0.3;
          hresetn = 1'b1;
        end
      join
      write_until_served(member_address(3, 10), READY_BOUND_NS, served, value);
      member_one_of(3, 10, '{value});
      if (item.abandoned)
        member_one_of(3, member, '{old_value, new_value});
      else if (item.error === 1'b0)
        member_one_of(3, member, '{new_value});
      else
        member_one_of(3, member, '{old_value});
      if (item.abandoned)
        outcomes[model.member_table[3][member] == new_value ? 0 : 1]++;
      else
        outcomes[2]++;
    end
    note($sformatf("%0d cut writes happened, %0d did not, %0d ended before the reset",
                   outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // Stage an entry of lane 0, start its commit while lookups hold the port and reset the
  // fabric under it. The core has taken the commit, so it ends with the timeout and clears
  // the staging, and the same commit later fails.
  task automatic staged_commit_cut(logic [16:0] commit_address);
    transfer_t cut_item;
    transfer_t served;
    logic [31:0] value;
    region_e region;
    int lane;
    int index;
    int word;
    logic [15:0] pointers[$];
    model.decode(commit_address, region, lane, index, word);
    traffic_set(0, 1'b0, 1, 100);
    drain();
    if (region == REGION_GROUP) begin
      write_group(0, index, random_128());
      for (int staged = 0; staged < 3; staged++)
        cfg_write(group_address(0, index, staged), $urandom);
    end else begin
      write_counter(0, index, {$urandom, $urandom});
      cfg_write(counter_address(0, index, 1), $urandom);
    end
    pointers = '{group_pointer(0)};
    traffic_pointers(0, pointers);
    traffic_set(0, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    fork
      ahb_raw(commit_address, 1'b1, $urandom, cut_item);
      begin
        #60.3;
        fabric_reset_pulse(10.0);
      end
    join
    check(cut_item.abandoned == 1'b1, "bench: the commit was not cut by the fabric reset");
    write_until_served(member_address(3, 12), ACCESS_TIMEOUT * clk_period_ns + 200.0, served, value);
    member_one_of(3, 12, '{value});
    traffic_set(0, 1'b0, 1, 100);
    drain();
    model.group_staging[0].clear();
    model.counter_write[0].clear();
    cfg_write(commit_address, $urandom);
    if (region == REGION_GROUP)
      read_group(0, index);
    else
      check_counter(0, index);
    pointers = '{group_pointer(0), 16'd0, 16'd1, 16'd2, 16'd3};
    traffic_pointers(0, pointers);
    traffic_set(0, 1'b1, 1, 100);
  endtask

  task automatic test_fabric_reset();
    transfer_t first_item;
    transfer_t cut_item;
    transfer_t served;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime released;

    note("loading all four lanes");
    load_reset_lanes();

    note("full rate on lanes 0 to 2; a member write waiting behind lane 0");
    for (int lane = 0; lane < 3; lane++)
      traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(LATENCY + 12);
    fork
      ahb_raw(member_address(0, 10), 1'b1, $urandom, cut_item);
      begin
        #60.3;
        fabric_reset_pulse(10.0);
      end
    join
    check(cut_item.abandoned == 1'b1, "bench: the write was not cut by the fabric reset");

    note("a write in the first hclk cycle after hresetn rises, while the cut access still waits");
    ahb_raw(member_address(3, 11), 1'b1, $urandom, first_item);
    check(first_item.error === 1'b1, "a write after the fabric reset was served before the cut access ended");
    write_until_served(member_address(3, 12), ACCESS_TIMEOUT * clk_period_ns + 200.0, served, value);
    check(longint'(served.start_ps) >= longint'(cut_item.start_ps) + longint'(ACCESS_TIMEOUT * clk_period_ns * 1000.0),
          $sformatf("a transfer was served %0.1f ns after the cut access started, before its timeout",
                    real'(longint'(served.start_ps) - longint'(cut_item.start_ps)) / 1000.0));
    member_one_of(3, 12, '{value});
    cfg_check(member_address(3, 11));

    note("commits waiting behind lane 0 when hresetn falls still clear their staging");
    staged_commit_cut(group_address(0, 6, 3));
    staged_commit_cut(counter_address(0, 41, 0));

    note("a fabric reset with no transfer, and a write in the first cycle after it");
    wait_cycles(20);
    fabric_reset_pulse(7.5);
    released = $realtime;
    old_value = model.member_table[3][11];
    new_value = $urandom;
    ahb_raw(member_address(3, 11), 1'b1, new_value, first_item);
    note($sformatf("the first write after the fabric reset answered %s", first_item.error ? "ERROR" : "OKAY"));
    write_until_served(member_address(3, 13), READY_BOUND_NS, served, value);
    member_one_of(3, 11, first_item.error === 1'b1 ? '{old_value} : '{new_value});
    member_one_of(3, 13, '{value});

    note("a write whose address phase is the whole first hclk cycle after hresetn rises");
    wait_cycles(20);
    fabric_reset_pulse(7.5);
    @(posedge hclk);
    old_value = model.member_table[3][11];
    new_value = $urandom;
    ahb_raw(member_address(3, 11), 1'b1, new_value, first_item);
    note($sformatf("that write answered %s", first_item.error ? "ERROR" : "OKAY"));
    write_until_served(member_address(3, 13), READY_BOUND_NS, served, value);
    member_one_of(3, 11, first_item.error === 1'b1 ? '{old_value} : '{new_value});
    member_one_of(3, 13, '{value});

    note("a fabric reset while an access to an idle port crosses");
    old_value = model.member_table[3][12];
    new_value = $urandom;
    fork
      ahb_raw(member_address(3, 12), 1'b1, new_value, cut_item);
      begin
        @(address_accepted);
        #3.1;
        fabric_reset_pulse(5.0);
      end
    join
    released = $realtime;
    wait_until_ready(released);
    member_one_of(3, 12, '{old_value, new_value});

    note("a fabric reset at each phase of a write");
    fabric_reset_sweep();

    note("lookups ran through every fabric reset");
    traffic_stop();
    drain();
    cfg_check(member_address(0, 10));
    for (int lane = 0; lane < 4; lane++)
      for (int member = 0; member < 4; member++)
        check_counter(lane, member);
  endtask

  // ---------------------------------------------------------------------------
  // Short core resets against transfers
  // ---------------------------------------------------------------------------

  // Where a transfer of a trial lay against the fall of rst_n
  typedef enum {ENDED_BEFORE, CUT, STARTED_AFTER} reset_place_e;

  string short_reset_case = "";
  int    trials_broken = 0;
  int    cut_okay = 0;
  int    cut_error = 0;
  int    after_refused = 0;
  int    after_served = 0;

  // Pulse widths in ns, taken in turn, twelve of them under 3.5 ns
  real pulse_widths[$] = '{0.1, 0.4, 0.7, 1.0, 1.3, 1.8, 2.2, 2.6, 3.0, 3.4, 0.25, 1.55, 4.5, 9.0, 20.0, 60.0};

  function automatic bit short_reset_selected(string name, string title);
    if (short_reset_case != "" && short_reset_case != name)
      return 1'b0;
    note($sformatf("%s: %s", name, title));
    trials_broken = 0;
    cut_okay = 0;
    cut_error = 0;
    after_refused = 0;
    after_served = 0;
    return 1'b1;
  endfunction

  // Fall of rst_n after the first address phase of trial number trial out of count. The
  // fall sweeps 0.4 to 24.4 ns and keeps 0.1 ns clear of the master's sample points, so
  // that each transfer lies clearly before or after it.
  function automatic real fall_delay(int trial, int count);
    real delay;
    real phase;
    delay = 0.4 + 24.0 * real'(trial) / real'(count);
    phase = delay - 2.5 * $floor(delay / 2.5);
    if (phase < 0.1)
      delay += 0.1;
    if (phase > 2.4)
      delay -= 0.1;
    return delay;
  endfunction

  // Whether a served transfer answers OKAY when its ports are free
  function automatic bit answers_okay(transfer_t item);
    region_e region;
    int lane;
    int index;
    int word;
    model.decode(item.address, region, lane, index, word);
    case (region)
      REGION_GROUP, REGION_POOL:         return !item.write || word != 3;
      REGION_MEMBER, REGION_POOL_ALLOT:  return 1'b1;
      REGION_COUNTER:                    return item.write && word == 1;
      REGION_LANE_INFO, REGION_ASU_ID:   return !item.write;
      default:                           return 1'b0;
    endcase
  endfunction

  // Whether a transfer only writes a staging register or POOL_ALLOT, which the core reset clears
  function automatic bit cleared_by_reset(transfer_t item);
    region_e region;
    int lane;
    int index;
    int word;
    model.decode(item.address, region, lane, index, word);
    if (!item.write)
      return 1'b0;
    case (region)
      REGION_GROUP, REGION_POOL: return word != 3;
      REGION_COUNTER:            return word == 1;
      REGION_POOL_ALLOT:         return 1'b1;
      default:                   return 1'b0;
    endcase
  endfunction

  function automatic void check_served(transfer_t item);
    check_response(item, model.access(item.address, item.write, item.wdata, item.size, busy_ports));
  endfunction

  // Run the transfers back to back and drop rst_n fall_ns after the first address phase
  // for width_ns. Transfers that ended before the fall are checked against the model
  // before its reset. After the fall, every transfer is refused with ERROR and changes
  // nothing, or is served and answers as the model does. Returns where each one lay.
  task automatic reset_trial(input string name, input int trial, input transfer_t items[$], input real fall_ns,
                             input real width_ns, output transfer_t ran[$], output reset_place_e places[$]);
    longint fall_ps;
    longint release_ps;
    longint second_edge_ps;
    longint refused_at_once_ps;
    int     checked;
    int     failures_before;
    bit     behind_cut;
    bit     served_seen;
    string  outcomes;

    failures_before = failures;
    transfers = items;
    checked = 0;
    fall_ps = 0;
    release_ps = 0;
    fork
      ahb_execute(1'b0);
      begin
        @(address_accepted);
        #(fall_ns);
        while (checked < transfers.size() && transfers[checked].done) begin
          check_served(transfers[checked]);
          checked++;
        end
        fall_ps = now_ps();
        core_reset_assert();
        #(width_ns);
        core_reset_release();
        release_ps = now_ps();
      end
    join
    ran = transfers;

    // A transfer whose address phase ends by the second hclk edge after the release must be
    // refused. The ready level falls at the second clk edge after the fall and needs three
    // hclk edges to reach the slave, which from then on refuses without a wait state.
    second_edge_ps = longint'(HCLK_FIRST_EDGE_NS * 1000.0);
    while (second_edge_ps <= release_ps)
      second_edge_ps += longint'(HCLK_PERIOD_NS * 1000.0);
    second_edge_ps += longint'(HCLK_PERIOD_NS * 1000.0);
    refused_at_once_ps = fall_ps + longint'((2.0 * clk_period_ns + 3.0 * HCLK_PERIOD_NS) * 1000.0);

    places.delete();
    outcomes = "";
    behind_cut = 1'b0;
    served_seen = 1'b0;
    foreach (ran[index]) begin
      transfer_t item;
      string what;
      item = ran[index];
      what = describe(item.address, item.write);
      outcomes = {outcomes, $sformatf(" %s %s", what, item.error === 1'b0 ? "OKAY" : "ERROR")};
      if (index < checked) begin
        places.push_back(ENDED_BEFORE);
        continue;
      end

      // A transfer in progress at the fall may end OKAY only while its answer crosses
      if (longint'(item.start_ps) <= fall_ps) begin
        places.push_back(CUT);
        behind_cut = 1'b1;
        if (item.error === 1'b0) begin
          cut_okay++;
          check(longint'(item.end_ps) - fall_ps <= longint'(ACK_CROSSING_HCLK * HCLK_PERIOD_NS * 1000.0),
                $sformatf("%s in progress %0.1f ns into a core reset answered OKAY", what,
                          real'(longint'(item.end_ps) - fall_ps) / 1000.0));
          check(!item.write || cleared_by_reset(item),
                $sformatf("bench: %s that the reset does not undo was in progress at the fall", what));
          if (!item.write)
            check_served(item);
        end else begin
          cut_error++;
        end
        continue;
      end

      places.push_back(STARTED_AFTER);
      if (behind_cut || longint'(item.start_ps) < second_edge_ps)
        check(item.error === 1'b1, $sformatf("%s that started %0.1f ns after rst_n fell was answered OKAY", what,
                                             real'(longint'(item.start_ps) - fall_ps) / 1000.0));
      behind_cut = 1'b0;
      if (longint'(item.start_ps) >= refused_at_once_ps && longint'(item.start_ps) < release_ps)
        check(item.error === 1'b1 && transfer_ns(item) < 2.0 * HCLK_PERIOD_NS + 0.01,
              $sformatf("%s during the core reset took %0.1f ns, so it was not refused at once", what,
                        transfer_ns(item)));
      if (item.error === 1'b0) begin
        after_served++;
        served_seen = 1'b1;
        check_served(item);
      end else begin
        after_refused++;
        check(!served_seen || !answers_okay(item),
              $sformatf("%s answered ERROR after an earlier transfer was served", what));
      end
    end

    // Wait until transfers are served again
    forever begin
      transfer_t item;
      ahb_raw(17'h18000, 1'b0, '0, item);
      if (item.error === 1'b0) begin
        check(item.rdata === ASU_ID_VALUE, $sformatf("ASU_ID reads %h", item.rdata));
        break;
      end
      check(!served_seen, "ASU_ID read answered ERROR after an earlier transfer was served");
      if (now_ps() - release_ps > longint'(READY_BOUND_NS * 1000.0)) begin
        fail($sformatf("transfers still answered ERROR %0.1f ns after the core reset",
                       real'(now_ps() - release_ps) / 1000.0));
        break;
      end
    end

    if (failures > failures_before) begin
      trials_broken++;
      fail($sformatf("after a short core reset, case %s trial %0d: rst_n low for %0.1f ns from %0.1f ns after the first address phase, answers%s",
                     name, trial, width_ns, fall_ns, outcomes));
    end
  endtask

  // Return a staging register to a known state after a transfer into it that the reset cut
  // and that ended with ERROR, which may or may not have been carried out. A staged write
  // to another entry restarts it.
  task automatic settle_staging(transfer_t item);
    region_e region;
    int lane;
    int index;
    int word;
    model.decode(item.address, region, lane, index, word);
    case (region)
      REGION_GROUP:   cfg_write(group_address(lane, index ^ 1, 0), $urandom);
      REGION_POOL:    cfg_write(pool_address(index ^ 1, 0), $urandom);
      REGION_COUNTER: cfg_write(counter_address(lane, index ^ 1, 1), $urandom);
      default:        ;
    endcase
  endtask

  task automatic settle_cut(transfer_t ran[$], reset_place_e places[$]);
    foreach (ran[index])
      if (places[index] == CUT && ran[index].error === 1'b1 && cleared_by_reset(ran[index]))
        settle_staging(ran[index]);
  endtask

  function automatic void short_reset_summary(string name, int count);
    note($sformatf("%s: %0d trials, the cut transfer ended OKAY in %0d and ERROR in %0d, %0d later transfers refused and %0d served",
                   name, count, cut_okay, cut_error, after_refused, after_served));
    check(trials_broken == 0, $sformatf("%s: %0d of %0d trials broke a rule of the core reset", name, trials_broken, count));
  endfunction

  function automatic transfer_t bus_write(logic [16:0] address, logic [31:0] wdata);
    return make_transfer(address, 1'b1, wdata, 3'b010, HTRANS_NONSEQ, 1'b1);
  endfunction

  function automatic transfer_t bus_read(logic [16:0] address);
    return make_transfer(address, 1'b0, '0, 3'b010, HTRANS_NONSEQ, 1'b1);
  endfunction

  // A staging write is in progress at the fall, a counter high word and a member read follow
  task automatic stale_ready_trials(int count);
    for (int lane = 0; lane < 4; lane++)
      for (int member = 200; member < 208; member++)
        write_member(lane, member, {$urandom} | 32'h1);
    for (int trial = 0; trial < count; trial++) begin
      transfer_t items[$];
      transfer_t ran[$];
      reset_place_e places[$];
      int lane;
      int high_index;
      lane = trial % 4;
      high_index = 300 + trial;
      if (trial % 2 == 0)
        items.push_back(bus_write(group_address(lane, 20 + trial, trial % 3), $urandom));
      else
        items.push_back(bus_write(counter_address(lane, 100 + trial, 1), $urandom));
      items.push_back(bus_write(counter_address(lane, high_index, 1), $urandom));
      items.push_back(bus_read(member_address(lane, 200 + trial % 8)));
      reset_trial("stale_ready", trial, items, fall_delay(trial, count), pulse_widths[trial % pulse_widths.size()],
                  ran, places);

      // A refused high word must leave nothing staged for its low word
      settle_cut(ran, places);
      cfg_write(counter_address(lane, high_index, 0), $urandom);
    end
  endtask

  // Group entry staged in full before the trial, committed after the fall
  task automatic commit_trials(int count);
    for (int lane = 0; lane < 4; lane++) begin
      write_group(lane, 40 + lane, random_128());
      write_pool(lane * 512 + 20, random_128());
    end
    for (int trial = 0; trial < count; trial++) begin
      transfer_t items[$];
      transfer_t ran[$];
      reset_place_e places[$];
      int lane;
      int group;
      int pool_word;
      int staged;
      lane = trial % 4;
      group = 40 + lane;
      pool_word = lane * 512 + 20;
      staged = trial % 3;
      for (int word = 0; word < 3; word++)
        cfg_write(group_address(lane, group, word), $urandom);
      items.push_back(bus_write(counter_address(lane, 100 + trial, 1), $urandom));
      items.push_back(bus_write(pool_address(pool_word, staged), $urandom));
      items.push_back(bus_write(group_address(lane, group, 3), $urandom));
      reset_trial("commit", trial, items, fall_delay(trial, count), pulse_widths[trial % pulse_widths.size()],
                  ran, places);
      settle_cut(ran, places);

      // The commit found the mask cleared, so the entry is unchanged. The pool word commits
      // only if its staged word was carried out.
      read_group(lane, group);
      for (int word = 0; word < 3; word++)
        if (word != staged)
          cfg_write(pool_address(pool_word, word), $urandom);
      cfg_write(pool_address(pool_word, 3), $urandom);
      read_pool(pool_word);
    end
  endtask

  // POOL_ALLOT written and read after the fall
  task automatic pool_allot_trials(int count);
    for (int trial = 0; trial < count; trial++) begin
      transfer_t items[$];
      transfer_t ran[$];
      reset_place_e places[$];
      int lane;
      logic [7:0] allotment;
      lane = trial % 4;
      allotment = 8'($urandom);
      if (allotment == POOL_ALLOT_RESET)
        allotment = ~allotment;
      items.push_back(bus_write(group_address(lane, 60 + trial, trial % 3), $urandom));
      items.push_back(bus_write(17'h18004, {24'($urandom), allotment}));
      items.push_back(bus_read(17'h18004));
      items.push_back(bus_read(lane_info_address(lane)));
      reset_trial("pool_allot", trial, items, fall_delay(trial, count), pulse_widths[trial % pulse_widths.size()],
                  ran, places);
      settle_cut(ran, places);

      // A cut write that ended with ERROR may have been carried out after the reset
      if (places[1] == CUT && ran[1].error === 1'b1) begin
        transfer_t item;
        ahb_raw(17'h18004, 1'b0, '0, item);
        check(item.error === 1'b0 && (item.rdata === {24'd0, POOL_ALLOT_RESET} || item.rdata === {24'd0, allotment}),
              $sformatf("POOL_ALLOT reads %h (error %b) after a cut write of %02h", item.rdata, item.error, allotment));
        model.pool_allot = item.rdata[7:0];
      end
      cfg_check(17'h18004);
      cfg_write(17'h18004, {24'd0, POOL_ALLOT_RESET});
    end
  endtask

  // Staging writes and register reads under lookups on every lane. The lookups name
  // members whose counts the bench never wrote, so the reset leaves no count to settle.
  task automatic mid_traffic_trials(int count);
    int members[$];
    logic [15:0] pointers[$];
    members = '{10, 11, 12, 13, 30, 31, 40, 41};
    pointers = '{16'd10, 16'd11, 16'd12, 16'd13, 16'd30, 16'd31, 16'd40, 16'd41};
    for (int lane = 0; lane < 4; lane++) begin
      load_members(lane, members, 3);
      traffic_pointers(lane, pointers);
    end
    for (int trial = 0; trial < count; trial++) begin
      transfer_t items[$];
      transfer_t ran[$];
      reset_place_e places[$];
      int lane;
      int high_index;
      lane = trial % 4;
      high_index = 300 + trial;
      for (int traffic_lane = 0; traffic_lane < 4; traffic_lane++)
        traffic_set(traffic_lane, 1'b1, 1, 100);
      wait_cycles(LATENCY + 12);
      items.push_back(bus_write(group_address(lane, 80 + trial, trial % 3), $urandom));
      items.push_back(bus_write(counter_address(lane, high_index, 1), $urandom));
      items.push_back(bus_read(lane_info_address(lane)));
      items.push_back(bus_read(17'h18000));
      items.push_back(bus_read(17'h18004));
      reset_trial("mid_traffic", trial, items, fall_delay(trial, count), pulse_widths[trial % pulse_widths.size()],
                  ran, places);
      traffic_stop();
      drain();
      settle_cut(ran, places);
      cfg_write(counter_address(lane, high_index, 0), $urandom);
    end
  endtask

  task automatic test_short_reset();
    void'($value$plusargs("case=%s", short_reset_case));
    check(short_reset_case == "" || short_reset_case inside {"stale_ready", "commit", "pool_allot", "mid_traffic"},
          $sformatf("unknown short_reset case %s", short_reset_case));

    if (short_reset_selected("stale_ready", "a staging write cut by the reset, then a high word and a member read")) begin
      stale_ready_trials(64);
      short_reset_summary("stale_ready", 64);
    end

    if (short_reset_selected("commit", "a commit of a fully staged group entry after the fall")) begin
      commit_trials(32);
      short_reset_summary("commit", 32);
    end

    if (short_reset_selected("pool_allot", "POOL_ALLOT written and read after the fall")) begin
      pool_allot_trials(32);
      short_reset_summary("pool_allot", 32);
    end

    if (short_reset_selected("mid_traffic", "staging writes and register reads under lookups on every lane")) begin
      mid_traffic_trials(24);
      short_reset_summary("mid_traffic", 24);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Member writes in scattered free cycles
  // ---------------------------------------------------------------------------

  function automatic bit listed(int value, int values[$]);
    foreach (values[index])
      if (values[index] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Write a member while its lane looks up on every cycle but the idle ones at the offsets
  // in pattern. The first idle cycle comes first_idle cycles after the write's address phase.
  // The member is looked up just before the first idle cycle, between the idle cycles and
  // right after the last, and its row partner on the other cycles.
  task automatic member_write_trial(int lane, int member, int first_idle, int pattern[$], string layout);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] pointers[$];
    transfer_t   item;
    longint      first_cycle;
    longint      write_cycle;
    int          last;

    old_value = model.member_table[lane][member];
    new_value = member_entry(action_pointer(lane, $urandom_range(2), $urandom_range(3)), 3'($urandom_range(4)),
                             8'($urandom), 8'($urandom));
    if (new_value == old_value)
      new_value[31:24] = ~new_value[31:24];
    last = pattern[pattern.size() - 1];
    pointers = '{16'(member ^ 1), 16'd10, 16'd11};
    traffic_pointers(lane, pointers);
    traffic_set(lane, 1'b1, 1, 100);
    wait_cycles(4);

    fork
      ahb_raw(member_address(lane, member), 1'b1, new_value, item);
      begin
        @(address_accepted);
        first_cycle = cycle + first_idle;
        while (cycle < first_cycle - 4) begin
          @(posedge clk);
          #0.1;
        end

        // The script starts in this cycle, four cycles before the first idle one
        for (int offset = -4; offset <= last + 6; offset++) begin
          if (listed(offset, pattern))
            script_idle(1);
          else if (offset == -3 || offset == -1 || (offset > 0 && offset < last) || (offset > last && offset <= last + 3))
            script_lookup(lane, 16'(member), 14'($urandom), 16'($urandom));
          else
            script_lookup(lane, 16'(member ^ 1), 14'($urandom), 16'($urandom));
        end

        // Lookups see the new row from the cycle after the second free one
        write_cycle = first_cycle + pattern[1];
        while (cycle < write_cycle) begin
          @(posedge clk);
          #0.1;
        end
        @(negedge clk);
        #0.1;
        model.set_member(lane, member, new_value);
      end
    join

    check_response(item, model.access(member_address(lane, member), 1'b1, new_value, 3'b010, '0));
    if (item.error !== 1'b0) begin
      fail($sformatf("lane %0d member %0d write with %s answered ERROR after %0.1f ns", lane, member, layout,
                     transfer_ns(item)));
      model.set_member(lane, member, old_value);
    end else begin
      check(longint'(item.end_cycle) > write_cycle,
            $sformatf("lane %0d member %0d write with %s answered before its second free cycle", lane, member, layout));
    end

    // Lookups on the member and its partner after the write, then both read back
    pointers = '{16'(member), 16'(member ^ 1), 16'd10};
    traffic_pointers(lane, pointers);
    wait_cycles(30);
    traffic_stop();
    drain();
    cfg_check(member_address(lane, member));
    cfg_check(member_address(lane, member ^ 1));
  endtask

  task automatic test_member_write();
    int members[$];
    int spacings[$];
    int bubbles[$];
    spacings = '{1, 2, 3, 6, 41};
    bubbles = '{3, 4};

    note("loading members 10, 11 and 150 to 163 of all four lanes");
    members = '{10, 11};
    add_range(members, 150, 163);
    for (int lane = 0; lane < 4; lane++)
      load_members(lane, members, 4);

    // Each write takes a row of its own, on the even member or the odd one in turn
    for (int lane = 0; lane < 4; lane++) begin
      int row;
      note($sformatf("lane %0d: member writes under lookups on every cycle but two or a bubble", lane));
      row = 75;
      foreach (spacings[index]) begin
        int pattern[$];
        pattern = '{0, spacings[index]};
        member_write_trial(lane, 2 * row + (row + lane) % 2, $urandom_range(20, 150 - spacings[index]), pattern,
                           $sformatf("two free cycles %0d apart", spacings[index]));
        row++;
      end
      foreach (bubbles[index]) begin
        int pattern[$];
        for (int offset = 0; offset < bubbles[index]; offset++)
          pattern.push_back(offset);
        member_write_trial(lane, 2 * row + (row + lane) % 2, $urandom_range(20, 150 - bubbles[index]), pattern,
                           $sformatf("a bubble of %0d free cycles", bubbles[index]));
        row++;
      end
    end
  endtask

  initial begin : main
    int seed;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("clk period %0.3f ns, hclk period %0.1f ns", clk_period_ns, HCLK_PERIOD_NS));
    power_up();
    case (test_name)
      "workload":     test_workload();
      "selection":    test_selection();
      "counters":     test_counters();
      "pool":         test_pool();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "short_reset":  test_short_reset();
      "member_write": test_member_write();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    traffic_stop();
    drain();
    check(expected_output.size() == 0, $sformatf("%0d expected results never checked", expected_output.size()));
    note($sformatf("%0d lookups presented, %0d results seen, %0d clk cycles", lookups_presented,
                   outputs_seen, cycle));
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
