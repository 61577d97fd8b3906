--- a/model/asu_model.sv
+++ b/model/asu_model.sv
@@ -100,12 +100,22 @@
     return 16'h8000 | 16'(group);
   endfunction
 
-  function automatic logic [63:0] counter_add(logic [63:0] value, logic [35:0] bytes);
-    logic [27:0] packets;
-    logic [35:0] total;
-    packets = value[63:36] + 28'd1;
-    total = value[35:0] + bytes;
-    return {packets, total};
+  // Revision A wraps both counts, revision B saturates each count on its own
+  typedef enum int {REVISION_A, REVISION_B} revision_e;
+
+  function automatic logic [63:0] counter_add(logic [63:0] value, logic [35:0] bytes,
+                                              revision_e revision = REVISION_A);
+    logic [28:0] packets;
+    logic [36:0] total;
+    packets = {1'b0, value[63:36]} + 29'd1;
+    total = {1'b0, value[35:0]} + {1'b0, bytes};
+    if (revision == REVISION_B) begin
+      if (packets[28])
+        packets = '1;
+      if (total[36])
+        total = '1;
+    end
+    return {packets[27:0], total[35:0]};
   endfunction
 
   function automatic logic [63:0] counter_subtract(logic [63:0] value, logic [35:0] bytes);
@@ -201,7 +211,7 @@
     logic [63:0] values[$];
   endclass
 
-  class asu_model;
+  class asu_model #(revision_e REVISION = REVISION_A);
     int unsigned max_group;
 
     logic [127:0] group_table   [LANES][GROUPS];
@@ -222,6 +232,10 @@
 
     hit_t hit_log[$];
 
+    // Revision B keeps the values that each logged hit started from. A saturated count
+    // can't be stepped back by subtraction, so a core reset restores them instead.
+    counter_choice hit_before[$];
+
     // Last lookup's decode, for the bench's traffic bookkeeping
     bit         last_pointer_error;
     bit         last_group;
@@ -270,6 +284,7 @@
     function void core_reset(longint fall_cycle);
       int key;
       logic [35:0] suffix [int][$];
+      counter_choice earlier [int][$];
       while (hit_log.size() > 0 && longint'(hit_log[hit_log.size()-1].cycle) >= fall_cycle) begin
         hit_t hit;
         hit = hit_log.pop_back();
@@ -280,9 +295,14 @@
           break;
         key = int'(hit_log[position].lane) * MEMBERS + int'(hit_log[position].member);
         suffix[key].push_back(hit_log[position].bytes);
+        if (REVISION == REVISION_B)
+          earlier[key].push_back(hit_before[position]);
       end
       foreach (suffix[entry]) begin
-        open_counter(entry / MEMBERS, entry % MEMBERS, suffix[entry]);
+        if (REVISION == REVISION_B)
+          open_counter_before(entry / MEMBERS, entry % MEMBERS, earlier[entry]);
+        else
+          open_counter(entry / MEMBERS, entry % MEMBERS, suffix[entry]);
       end
       reset_core_state();
     endfunction
@@ -312,6 +332,47 @@
       counter_known[lane][member] = 1'b0;
     endfunction
 
+    // Revision B: the counter holds its present value or the value before any of its
+    // newest hits
+    function void open_counter_before(int lane, int member, counter_choice earlier[$]);
+      counter_choice choice;
+      choice = counter_values(lane, member);
+      if (choice.values.size() == 0)
+        return;
+      foreach (earlier[hit]) begin
+        if (earlier[hit].values.size() == 0) begin
+          forget_counter(lane, member);
+          return;
+        end
+        foreach (earlier[hit].values[index])
+          add_choice(choice, earlier[hit].values[index]);
+      end
+      choices[lane * MEMBERS + member] = choice;
+      counter_known[lane][member] = 1'b0;
+    endfunction
+
+    // Every value the counter may hold now, none when it is unknown
+    function counter_choice counter_values(int lane, int member);
+      counter_choice values;
+      values = new();
+      if (choices.exists(lane * MEMBERS + member))
+        values.values = choices[lane * MEMBERS + member].values;
+      else if (counter_known[lane][member])
+        values.values.push_back(counter_table[lane][member]);
+      return values;
+    endfunction
+
+    function void restore_counter(int lane, int member, counter_choice previous);
+      if (previous.values.size() == 0) begin
+        forget_counter(lane, member);
+      end else if (previous.values.size() == 1) begin
+        set_counter(lane, member, previous.values[0]);
+      end else begin
+        choices[lane * MEMBERS + member] = previous;
+        counter_known[lane][member] = 1'b0;
+      end
+    endfunction
+
     function void add_choice(counter_choice choice, logic [63:0] value);
       foreach (choice.values[index])
         if (choice.values[index] == value)
@@ -322,7 +383,9 @@
     function void revert_hit(hit_t hit);
       int key;
       key = int'(hit.lane) * MEMBERS + int'(hit.member);
-      if (choices.exists(key)) begin
+      if (REVISION == REVISION_B) begin
+        restore_counter(int'(hit.lane), int'(hit.member), hit_before.pop_back());
+      end else if (choices.exists(key)) begin
         counter_choice choice;
         choice = choices[key];
         foreach (choice.values[index])
@@ -335,13 +398,15 @@
     function void apply_hit(int lane, logic [8:0] member, logic [35:0] bytes, longint cycle);
       int key;
       key = lane * MEMBERS + int'(member);
+      if (REVISION == REVISION_B)
+        hit_before.push_back(counter_values(lane, int'(member)));
       if (choices.exists(key)) begin
         counter_choice choice;
         choice = choices[key];
         foreach (choice.values[index])
-          choice.values[index] = counter_add(choice.values[index], bytes);
+          choice.values[index] = counter_add(choice.values[index], bytes, REVISION);
       end else begin
-        counter_table[lane][member] = counter_add(counter_table[lane][member], bytes);
+        counter_table[lane][member] = counter_add(counter_table[lane][member], bytes, REVISION);
       end
       hit_log.push_back('{lane: 2'(lane), member: member, bytes: bytes, cycle: 64'(cycle)});
     endfunction
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,6 +14,12 @@
 the read data, and whether the access must time out) and updates its tables
 as the block must.
 
+The model takes the revision of the counters as its class parameter
+``REVISION``. With the default ``REVISION_A`` both counts wrap. This bench
+sets ``REVISION_B``, in which each count saturates at all ones on its own
+(ASU interface, Counting), and the ``saturation`` test checks the cases of
+revision B directly.
+
 Running the bench
 -----------------
 
@@ -48,7 +54,7 @@
 ``+seed=N``               Seed of the random stimulus
 ``+window=N``             Cycles of the workload's measuring window (default 2,000)
 ``+watchdog_us=T``        Simulated time after which the run fails (default 200 us)
-``+case=NAME``            One case of the ``short_reset`` test (default all)
+``+case=NAME``            One case of the ``short_reset`` or ``saturation`` test (default all)
 ========================= ==========================================================
 
 Tests
@@ -71,13 +77,15 @@
                  hashes 0 and 0xFFFF, bitmap bits above ``MAX_GROUP``, base
                  wrap past member 511, reserved pointer bits, on all lanes
 ``counters``     Hits on one member 1, 2, 3 and 4 cycles apart, members that
-                 differ in one index bit, two lanes in one cycle, wrap of both
-                 counts, carries that start at every addend bit and must stop
-                 at every odd bit of both counts, the clamp at zero, write
-                 staging and interleaved snapshots, also in back-to-back
+                 differ in one index bit, two lanes in one cycle, both counts
+                 passing all ones, carries that start at every addend bit and
+                 must stop at every odd bit of both counts, the clamp at zero,
+                 write staging and interleaved snapshots, also in back-to-back
                  transfers, staged and snapshot indexes one bit away from the
                  accessed one, a snapshot in every lane, a clear and a read
                  under same-member traffic
+``saturation``   Revision B's saturation on all four lanes, in the cases listed
+                 below
 ``pool``         Every offset and width at words 100, 101, 510 and 511, the
                  errors past the window and past word 511, every pair owned by
                  every lane in turn (including one lane owning all and one
@@ -148,7 +156,68 @@
 that gives the pulse, its place and every answer, and each case prints how
 the cut transfer ended and how many later transfers were refused and served.
 
-Together the nine runs simulate about 240,000 ``clk`` cycles, which take
+The ``saturation`` test runs these cases, each of which you can also run
+alone with ``+case``. Each case reads its counter on every lane back over
+AHB-Lite after the hits.
+
+=============== ===================================================================
+Case            Counter values and hits
+=============== ===================================================================
+``full_rate``   Counters one hit below all ones (in both counts, passing it in
+                bytes, in the packet count alone and in the byte count alone),
+                then 12 hits on every cycle of all four lanes
+``one_count``   Only the byte count, or only the packet count, near or at all
+                ones, then six hits 5 cycles apart and six on consecutive cycles
+``distance``    Hits 1, 2, 3 and 4 cycles apart, so that a saturating sum and a
+                saturated count reach the next hit on every forwarding path and
+                from the counter macro
+``overhead``    An overhead of -128 on counts at all ones, with byte addends of
+                0 on consecutive cycles, then addends of 1, 16,255, 0 and 72
+                3 cycles apart
+``written``     Counters written at all ones (both counts, or one of them) and
+                read back, then hit once, then hit 1, 2 and 3 cycles apart, and
+                all ones written on each lane under same-member traffic
+``core_reset``  Counts at all ones in packets (lane 0), in bytes (lane 1) and in
+                both (lane 2), and counts that reach all ones among the hits of
+                lane 3. ``rst_n`` falls after 40 hits under 10 more and rises
+                under further lookups, five times on five members (listed
+                below). Each counter is read as soon as transfers are served
+                again. Lanes 1 and 3 are hit six times from the first cycle
+                that must be served, and their reads may be ordered before or
+                after those hits. Every counter is then hit and read once more
+=============== ===================================================================
+
+The five core resets of the ``core_reset`` case fall at these places in the
+traffic. The member selects the counter bank (bits 8:7) and its row (bits
+6:0). The hits come one every ``Spacing`` cycles, ``Idle`` cycles pass
+after the 40th, and ``rst_n`` falls ``Fall`` after a rising edge of ``clk``.
+``In flight`` counts the hits presented in the 18 cycles before the fall.
+Lane 3's packet count reaches all ones with its 10th hit each time, and its
+byte count with the hit in the last column.
+
+====== ==== === ======= ==== ====== ========= ===============
+Member Bank Row Spacing Idle Fall   In flight Lane 3's bytes
+====== ==== === ======= ==== ====== ========= ===============
+300    2    44  1       0    0.1 ns 18        30th hit
+77     0    77  1       24   0.3 ns 0         40th hit
+190    1    62  6       0    0.8 ns 3         39th hit
+460    3    76  2       0    0.6 ns 9         36th hit
+100    0    100 1       0    0.6 ns 18        23rd hit
+====== ==== === ======= ==== ====== ========= ===============
+
+A fall 0.6 or 0.8 ns after the edge comes after the falling edge of ``clk``,
+on which the bench presents that cycle's lookups, so the first of the 10
+later hits is presented in the cycle of the fall and must not be counted.
+The bench takes a count of lane 3 as saturated once the hit that saturates
+it was presented more than 18 cycles before the fall, and prints how many of
+the 40 hits lane 0 counted.
+
+A count at all ones must read all ones after the core reset and after the
+hits that follow it, and the bench reports any other value of such a count
+on its own line (``reads packets ... but a saturated count must stay at all
+ones``) besides the model's check.
+
+Together the ten runs simulate about 250,000 ``clk`` cycles, which take
 about 5 s on RTL in Verilator.
 
 The workload prints these figures:
@@ -168,8 +237,10 @@
 Coverage
 --------
 
-The nine runs together reach 768 of the 772 RTL lines (99.5%) and 255 of
-the 257 branches (99.2%) that the sign-off command counts. What stays
+Coverage was measured on revision A's RTL with revision A's bench, and not
+yet for revision B. The nine runs of revision A together reach 768 of the
+772 RTL lines (99.5%) and 255 of the 257 branches (99.2%) that the sign-off
+command counts. What stays
 uncovered is the ``default`` item of two state machines
 (``rtl/asu_ahb_slave.sv:135`` and ``rtl/asu_pool_cfg.sv:142``), which only a
 state code that no input leads to can reach.
--- a/tb/asu_tb.sv
+++ b/tb/asu_tb.sv
@@ -76,7 +76,10 @@
     .scan_out       (scan_out)
   );
 
-  asu_model model;
+  // Revision B: every count saturates at all ones
+  localparam revision_e REVISION = REVISION_B;
+
+  asu_model #(REVISION) model;
 
   string test_name = "workload";
   real   clk_period_ns = 0.889;
@@ -1084,7 +1087,7 @@
       if (int'(model.hit_log[position].lane) != lane || int'(model.hit_log[position].member) != member)
         continue;
       if (seen >= cut)
-        value = counter_add(value, model.hit_log[position].bytes);
+        value = counter_add(value, model.hit_log[position].bytes, REVISION);
       seen++;
     end
     return value;
@@ -1099,7 +1102,7 @@
       if (int'(model.hit_log[position].lane) != lane || int'(model.hit_log[position].member) != member)
         continue;
       if (seen < cut)
-        value = counter_add(value, model.hit_log[position].bytes);
+        value = counter_add(value, model.hit_log[position].bytes, REVISION);
       seen++;
     end
     return value;
@@ -1130,7 +1133,7 @@
       gap_after.push_back(index == stamps.size() - 1 || stamps[index + 1] > stamps[index] + 1);
   endfunction
 
-  task automatic clear_under_traffic(int lane, int member);
+  task automatic write_under_traffic(int lane, int member, logic [63:0] written);
     int first;
     int lowest;
     int highest;
@@ -1149,11 +1152,11 @@
         script_idle(1);
     end
     wait_cycles(40);
-    ahb_raw(counter_address(lane, member, 1), 1'b1, 32'h0, high_item);
-    ahb_raw(counter_address(lane, member, 0), 1'b1, 32'h0, low_item);
+    ahb_raw(counter_address(lane, member, 1), 1'b1, written[63:32], high_item);
+    ahb_raw(counter_address(lane, member, 0), 1'b1, written[31:0], low_item);
     check(high_item.error === 1'b0 && low_item.error === 1'b0,
-          $sformatf("counter clear under traffic answered %b %b", high_item.error, low_item.error));
-    check(script.size() > 0, "bench: the traffic ended before the counter clear");
+          $sformatf("counter write under traffic answered %b %b", high_item.error, low_item.error));
+    check(script.size() > 0, "bench: the traffic ended before the counter write");
     drain();
     ahb_raw(counter_address(lane, member, 0), 1'b0, '0, item);
     value[31:0] = item.rdata;
@@ -1163,10 +1166,10 @@
                  lowest, highest, gap_after);
     found = 1'b0;
     for (int cut = lowest; cut <= highest; cut++)
-      if (gap_after[cut] && counter_after_cut(lane, member, first, cut, '0) == value)
+      if (gap_after[cut] && counter_after_cut(lane, member, first, cut, written) == value)
         found = 1'b1;
-    check(found, $sformatf("lane %0d counter %0d after a clear under traffic reads %h (packets %0d, bytes %0d), not the sum of any run of last hits",
-                           lane, member, value, value[63:36], value[35:0]));
+    check(found, $sformatf("lane %0d counter %0d after a write of %h under traffic reads %h (packets %0d, bytes %0d), not the written value plus any run of last hits",
+                           lane, member, written, value, value[63:36], value[35:0]));
     model.set_counter(lane, member, value);
   endtask
 
@@ -1423,12 +1426,316 @@
 
     for (int lane = 0; lane < 4; lane++) begin
       note($sformatf("lane %0d: counter clear and counter read under same-member traffic", lane));
-      clear_under_traffic(lane, 300);
+      write_under_traffic(lane, 300, '0);
       read_under_traffic(lane, 301);
     end
   endtask
 
   // ---------------------------------------------------------------------------
+  // Saturation
+  // ---------------------------------------------------------------------------
+
+  localparam logic [27:0] PACKETS_FULL = '1;
+  localparam logic [35:0] BYTES_FULL   = '1;
+
+  string saturation_case = "";
+
+  function automatic bit saturation_selected(string name, string title);
+    if (saturation_case != "" && saturation_case != name)
+      return 1'b0;
+    note($sformatf("%s: %s", name, title));
+    return 1'b1;
+  endfunction
+
+  // One scripted cycle with a lookup on each lane of lanes, each with its own length
+  function automatic void script_lane_lengths(logic [3:0] lanes, logic [15:0] pointer, logic [13:0] lengths[4]);
+    logic [259:0] entry;
+    entry = {lanes, {8{$urandom}}};
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!lanes[lane])
+        continue;
+      context_sequence[lane] = context_sequence[lane] + 18'd1;
+      entry[64*lane +: 64] = make_match(pointer, lengths[lane], context_sequence[lane], 16'($urandom));
+    end
+    script.push_back(entry);
+  endfunction
+
+  // Hit one member on each lane of lanes count times, spacing cycles apart, each lane with its own length
+  function automatic void script_hits(int member, logic [13:0] lengths[4], int count, int spacing,
+                                      logic [3:0] lanes = 4'b1111);
+    for (int hit = 0; hit < count; hit++) begin
+      script_lane_lengths(lanes, 16'(member), lengths);
+      script_idle(spacing - 1);
+    end
+  endfunction
+
+  task automatic write_counters(int member, logic [63:0] values[4]);
+    for (int lane = 0; lane < 4; lane++)
+      write_counter(lane, member, values[lane]);
+  endtask
+
+  task automatic check_counters(int member);
+    drain();
+    for (int lane = 0; lane < 4; lane++)
+      check_counter(lane, member);
+  endtask
+
+  // A count that stood at all ones must still read all ones
+  function automatic void check_saturated(int lane, int member, logic [63:0] value, bit packets, bit bytes,
+                                          string when);
+    check(!packets || value[63:36] === PACKETS_FULL,
+          $sformatf("lane %0d counter %0d reads packets %h %s, but a saturated count must stay at all ones",
+                    lane, member, value[63:36], when));
+    check(!bytes || value[35:0] === BYTES_FULL,
+          $sformatf("lane %0d counter %0d reads bytes %h %s, but a saturated count must stay at all ones",
+                    lane, member, value[35:0], when));
+  endfunction
+
+  // Read a counter as soon as the core domain serves transfers again. Each low-word read
+  // before that answers ERROR at once and changes nothing.
+  task automatic read_after_reset(input int lane, input int member, input realtime released,
+                                  output logic [63:0] value, output transfer_t low_item);
+    transfer_t high_item;
+    forever begin
+      ahb_raw(counter_address(lane, member, 0), 1'b0, '0, low_item);
+      if (low_item.error === 1'b0)
+        break;
+      if ($realtime - released > READY_BOUND_NS) begin
+        fail($sformatf("lane %0d counter %0d read still answered ERROR %0.1f ns after the core reset",
+                       lane, member, $realtime - released));
+        break;
+      end
+    end
+    ahb_raw(counter_address(lane, member, 1), 1'b0, '0, high_item);
+    check(high_item.error === 1'b0, $sformatf("lane %0d counter %0d high-word read after the core reset answered ERROR",
+                                              lane, member));
+    value = {high_item.rdata, low_item.rdata};
+  endtask
+
+  // Saturated counts through a core reset in mid-traffic. Lanes 0 and 2 hold all ones in
+  // packets and lanes 1 and 2 in bytes. Lane 3 reaches all ones in packets with its tenth
+  // hit and in bytes with its hit number byte_hit, which can be in flight when rst_n falls.
+  task automatic saturated_core_reset(int member, int spacing, int quiet, real offset_ns, int byte_hit);
+    logic [13:0] lengths[4];
+    logic [63:0] starts[4][$];
+    logic [63:0] value;
+    bit          saturated_packets[4];
+    bit          saturated_bytes[4];
+    int          first;
+    int          phase_first;
+    int          kept;
+    int          in_flight;
+    realtime     released;
+
+    lengths = '{14'd1500, 14'd64, 14'd9000, 14'd1000};
+    saturated_packets = '{1'b1, 1'b0, 1'b1, 1'b0};
+    saturated_bytes = '{1'b0, 1'b1, 1'b1, 1'b0};
+    write_counters(member, '{{PACKETS_FULL, 36'h0_1234_5678},
+                             {28'h000_0100, BYTES_FULL},
+                             {PACKETS_FULL, BYTES_FULL},
+                             {PACKETS_FULL - 28'd10, BYTES_FULL - 36'(1000 * byte_hit - 500)}});
+
+    // Drop rst_n after 40 hits on every lane and keep the lookups going while it is low
+    note($sformatf("member %0d: 40 hits at a spacing of %0d cycles and %0d idle cycles, then rst_n falls %0.1f ns after a rising clk edge under 10 more hits",
+                   member, spacing, quiet, offset_ns));
+    phase_first = model.hit_log.size();
+    script_hits(member, lengths, 40, spacing);
+    script_idle(quiet);
+    script_hits(member, lengths, 10, 1);
+    wait (script.size() <= 10);
+    @(posedge clk);
+    #(offset_ns);
+
+    // Count lane 3's hits that the reset must keep and those it may keep
+    kept = 0;
+    in_flight = 0;
+    for (int position = phase_first; position < model.hit_log.size(); position++) begin
+      if (int'(model.hit_log[position].lane) != 3 || int'(model.hit_log[position].member) != member)
+        continue;
+      if (longint'(model.hit_log[position].cycle) < cycle - LATENCY)
+        kept++;
+      else if (longint'(model.hit_log[position].cycle) < cycle)
+        in_flight++;
+    end
+    saturated_packets[3] = kept >= 10;
+    saturated_bytes[3] = kept >= byte_hit;
+    note($sformatf("rst_n falls with %0d hits kept and %0d in flight on every lane", kept, in_flight));
+    core_reset_assert();
+    wait (script.size() == 0);
+    @(posedge clk);
+    #0.1;
+    core_reset_release();
+    released = $realtime;
+    note("rst_n rises, and lanes 1 and 3 hit the member from the first cycle that must be served");
+
+    // Lanes 1 and 3 hit in the first cycles that must be served, before the read can reach
+    // the counter, so their reads may come before or after those six hits
+    for (int lane = 0; lane < 4; lane++) begin
+      counter_choice choice;
+      choice = model.counter_values(lane, member);
+      starts[lane] = choice.values;
+    end
+    first = model.hit_log.size();
+    script_hits(member, lengths, 6, 1, 4'b1010);
+
+    note("each counter read as soon as transfers are served again");
+    for (int lane = 0; lane < 4; lane++) begin
+      transfer_t low_item;
+      int lowest;
+      int highest;
+      bit gap_after[$];
+      bit found;
+      read_after_reset(lane, member, released, value, low_item);
+      if (lane == 0)
+        note($sformatf("first counter read served %0.1f ns after the release",
+                       real'(low_item.end_ps) / 1000.0 - released));
+      allowed_cuts(lane, member, first, longint'(low_item.start_cycle), longint'(low_item.end_cycle),
+                   lowest, highest, gap_after);
+      found = 1'b0;
+      for (int index = 0; index < starts[lane].size(); index++)
+        for (int cut = lowest; cut <= highest; cut++)
+          if (gap_after[cut] && counter_before_cut(lane, member, first, cut, starts[lane][index]) == value)
+            found = 1'b1;
+      check(found, $sformatf("lane %0d counter %0d reads %h (packets %0d, bytes %0d) after the core reset, not a count that the reset and the hits since leave",
+                             lane, member, value, value[63:36], value[35:0]));
+      check_saturated(lane, member, value, saturated_packets[lane], saturated_bytes[lane], "after the core reset");
+      if (lane == 0)
+        note($sformatf("lane 0 counted %0d of the 40 hits before the fall", (value[35:0] - 36'h0_1234_5678) / 1500));
+    end
+
+    note("hits on every lane after the read");
+    script_hits(member, lengths, 3, 1);
+    script_hits(member, lengths, 2, 3);
+    drain();
+
+    // Lane 3 has had 11 hits since the reset
+    saturated_packets[3] = kept + 11 >= 10;
+    saturated_bytes[3] = kept + 11 >= byte_hit;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_counter(lane, member, value);
+      check_saturated(lane, member, value, saturated_packets[lane], saturated_bytes[lane],
+                      "after the hits that follow the core reset");
+    end
+  endtask
+
+  task automatic test_saturation();
+    int members[$];
+    int reset_members[$];
+    logic [7:0] overheads[$];
+    void'($value$plusargs("case=%s", saturation_case));
+    check(saturation_case == "" || saturation_case inside {"full_rate", "one_count", "distance", "overhead",
+                                                           "written", "core_reset"},
+          $sformatf("unknown saturation case %s", saturation_case));
+
+    note("loading members of all four lanes");
+    members = '{40, 170, 300, 430, 511, 256};
+    overheads = '{8'sd0, 8'sd127, 8'sd0, -8'sd128, 8'($urandom), 8'($urandom)};
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int word = 0; word < 3; word++)
+        write_pool(lane * 512 + word, random_128());
+      foreach (members[index])
+        write_member(lane, members[index],
+                     member_entry(action_pointer(lane, $urandom_range(1), $urandom_range(3)),
+                                  3'($urandom_range(4)), overheads[index], 8'($urandom)));
+    end
+
+    // Lane 0 reaches all ones in both counts with its first hit and lane 1 passes it in
+    // bytes. Lanes 2 and 3 reach it in one count only.
+    if (saturation_selected("full_rate", "one hit below saturation, then hits on every cycle of all lanes")) begin
+      write_counters(40, '{{28'hFFF_FFFE, BYTES_FULL - 36'd64},
+                           {28'hFFF_FFFE, BYTES_FULL - 36'd1},
+                           {28'hFFF_FFFE, 36'h0_0000_1000},
+                           {28'h000_0040, BYTES_FULL - 36'd16383}});
+      script_hits(40, '{14'd64, 14'd1000, 14'd16383, 14'd16383}, 12, 1);
+      check_counters(40);
+    end
+
+    // Member 170 adds 127 bytes of overhead to every length
+    if (saturation_selected("one_count", "bytes saturate while packets count on, and the reverse")) begin
+      write_counters(170, '{{28'h000_0010, 36'hF_FFFF_F000},
+                            {28'hFFF_FFFC, 36'h0_0000_0100},
+                            {28'h123_4567, BYTES_FULL - 36'd2127},
+                            {PACKETS_FULL, 36'h8_0000_0000}});
+      script_hits(170, '{default: 14'd2000}, 6, 5);
+      check_counters(170);
+      script_hits(170, '{default: 14'd2000}, 6, 1);
+      check_counters(170);
+    end
+
+    if (saturation_selected("distance", "saturation with hits 1, 2, 3 and 4 cycles apart")) begin
+      for (int spacing = 1; spacing <= 4; spacing++) begin
+        note($sformatf("hits at a spacing of %0d cycles", spacing));
+        write_counters(300, '{{28'hFFF_FFFE, 36'h0_0001_0000},
+                              {28'h000_0100, BYTES_FULL - 36'd1500},
+                              {28'hFFF_FFFE, BYTES_FULL - 36'd1000},
+                              {PACKETS_FULL, BYTES_FULL}});
+        script_hits(300, '{14'd777, 14'd1000, 14'd1000, 14'd9000}, 5, spacing);
+        check_counters(300);
+      end
+    end
+
+    // Member 430's overhead of -128 clamps every length up to 128 to a byte addend of 0
+    if (saturation_selected("overhead", "a negative overhead on saturated counts")) begin
+      logic [13:0] lengths[$];
+      write_counters(430, '{{PACKETS_FULL, BYTES_FULL},
+                            {PACKETS_FULL, BYTES_FULL},
+                            {28'h000_0200, BYTES_FULL},
+                            {28'hFFF_FFF0, BYTES_FULL}});
+      lengths = '{14'd0, 14'd128, 14'd1, 14'd127, 14'd64, 14'd100};
+      foreach (lengths[hit])
+        script_hits(430, '{default: lengths[hit]}, 1, 1);
+      check_counters(430);
+      lengths = '{14'd129, 14'd16383, 14'd0, 14'd200};
+      foreach (lengths[hit])
+        script_hits(430, '{default: lengths[hit]}, 1, 3);
+      check_counters(430);
+    end
+
+    if (saturation_selected("written", "counters written at all ones, then hit")) begin
+      write_counters(511, '{{PACKETS_FULL, BYTES_FULL},
+                            {PACKETS_FULL, 36'h0_0000_0000},
+                            {28'h000_0000, BYTES_FULL},
+                            {PACKETS_FULL, BYTES_FULL}});
+      check_counters(511);
+      script_lanes(4'b1111, 16'd511, 16'($urandom));
+      check_counters(511);
+      for (int spacing = 1; spacing <= 3; spacing++) begin
+        script_lanes(4'b1111, 16'd511, 16'($urandom));
+        script_idle(spacing - 1);
+      end
+      script_lanes(4'b1111, 16'd511, 16'($urandom));
+      check_counters(511);
+
+      // Hits right behind the write take its value from the update pipeline
+      for (int lane = 0; lane < 4; lane++) begin
+        note($sformatf("lane %0d: all ones written under same-member traffic", lane));
+        write_under_traffic(lane, 256, '1);
+      end
+    end
+
+    // Member 300 adds no overhead, so each hit adds exactly its length. The other members
+    // are loaded without overhead after the first reset, so that its traffic and data stay
+    // as they were.
+    if (saturation_selected("core_reset", "saturated counts through a core reset in mid-traffic")) begin
+      saturated_core_reset(300, 1, 0, 0.1, 30);
+
+      reset_members = '{77, 100, 190, 460};
+      note("loading members 77, 100, 190 and 460 of all four lanes without overhead");
+      foreach (reset_members[index])
+        for (int lane = 0; lane < 4; lane++)
+          write_member(lane, reset_members[index],
+                       member_entry(action_pointer(lane, $urandom_range(1), $urandom_range(3)),
+                                    3'($urandom_range(4)), 8'sd0, 8'($urandom)));
+
+      // Place the fall with no hit, three, nine and 18 hits in flight, in every counter bank
+      saturated_core_reset(77, 1, 24, 0.3, 40);
+      saturated_core_reset(190, 6, 0, 0.8, 39);
+      saturated_core_reset(460, 2, 0, 0.6, 36);
+      saturated_core_reset(100, 1, 0, 0.6, 23);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Pool
   // ---------------------------------------------------------------------------
 
@@ -3007,6 +3314,7 @@
       "workload":     test_workload();
       "selection":    test_selection();
       "counters":     test_counters();
+      "saturation":   test_saturation();
       "pool":         test_pool();
       "config":       test_config();
       "core_reset":   test_core_reset();
