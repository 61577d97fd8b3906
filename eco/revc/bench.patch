--- a/model/asu_model.sv
+++ b/model/asu_model.sv
@@ -45,6 +45,7 @@
     logic        error;
     logic        rdata_known;
     logic [31:0] rdata;
+    logic [31:0] rdata_open;
     logic        timeout;
   } response_t;
 
@@ -100,8 +101,14 @@
     return 16'h8000 | 16'(group);
   endfunction
 
-  // Revision A wraps both counts, revision B saturates each count on its own
-  typedef enum int {REVISION_A, REVISION_B} revision_e;
+  // Revision A wraps both counts, revisions B and C saturate each count on its own, and
+  // revision C also flags every saturating hit in LANE_INFO
+  typedef enum int {REVISION_A, REVISION_B, REVISION_C} revision_e;
+
+  localparam int LANE_INFO_SATURATED = 8;
+
+  // The edge that loads a hit's sum ends this many cycles after the hit's cycle
+  localparam int SUM_LOAD_CYCLES = 10;
 
   function automatic logic [63:0] counter_add(logic [63:0] value, logic [35:0] bytes,
                                               revision_e revision = REVISION_A);
@@ -109,7 +116,7 @@
     logic [36:0] total;
     packets = {1'b0, value[63:36]} + 29'd1;
     total = {1'b0, value[35:0]} + {1'b0, bytes};
-    if (revision == REVISION_B) begin
+    if (revision != REVISION_A) begin
       if (packets[28])
         packets = '1;
       if (total[36])
@@ -118,6 +125,11 @@
     return {packets[27:0], total[35:0]};
   endfunction
 
+  // A hit whose sum would pass all ones in either count
+  function automatic bit counter_passes(logic [63:0] value, logic [35:0] bytes);
+    return (value[63:36] == '1) || ({1'b0, value[35:0]} + {1'b0, bytes} > 37'({36{1'b1}}));
+  endfunction
+
   function automatic logic [63:0] counter_subtract(logic [63:0] value, logic [35:0] bytes);
     logic [27:0] packets;
     logic [35:0] total;
@@ -157,7 +169,7 @@
                          output response_t response, output bit write, output logic [127:0] entry);
       bit full;
       full = (entry_index == index) && ((mask | 4'b1000) == 4'b1111);
-      response = '{error: 1'b1, rdata_known: 1'b0, rdata: '0, timeout: 1'b0};
+      response = '{error: 1'b1, rdata_known: 1'b0, rdata: '0, rdata_open: '0, timeout: 1'b0};
       write = 1'b0;
       entry = {value, data[95:0]};
       if (blocked) begin
@@ -236,6 +248,18 @@
     // can't be stepped back by subtraction, so a core reset restores them instead.
     counter_choice hit_before[$];
 
+    // Revision C: the sum-load edges of the saturating hits of each lane, and the edge
+    // of its last clear. A hit whose saturation depends on an unknown count is kept as
+    // possible, which leaves the flag open until the next clear.
+    longint saturation_edges [LANES][$];
+    bit     saturation_certain [LANES][$];
+    longint flag_cleared [LANES];
+
+    // Serve edges of the LANE_INFO access that the bench passes to access(): the
+    // earliest and the latest on which the lane may serve it, or -1 when unknown
+    longint serve_first = -1;
+    longint serve_last = -1;
+
     // Last lookup's decode, for the bench's traffic bookkeeping
     bit         last_pointer_error;
     bit         last_group;
@@ -249,6 +273,7 @@
         group_staging[lane] = new();
         counter_write[lane] = new();
         snapshot[lane] = new();
+        flag_cleared[lane] = -1;
         for (int group = 0; group < GROUPS; group++) begin
           group_table[lane][group] = '0;
           group_known[lane][group] = 1'b0;
@@ -274,6 +299,8 @@
         group_staging[lane].clear();
         counter_write[lane].clear();
         snapshot[lane].clear();
+        saturation_edges[lane].delete();
+        saturation_certain[lane].delete();
       end
       pool_staging.clear();
       pool_allot = POOL_ALLOT_RESET;
@@ -295,11 +322,11 @@
           break;
         key = int'(hit_log[position].lane) * MEMBERS + int'(hit_log[position].member);
         suffix[key].push_back(hit_log[position].bytes);
-        if (REVISION == REVISION_B)
+        if (REVISION != REVISION_A)
           earlier[key].push_back(hit_before[position]);
       end
       foreach (suffix[entry]) begin
-        if (REVISION == REVISION_B)
+        if (REVISION != REVISION_A)
           open_counter_before(entry / MEMBERS, entry % MEMBERS, earlier[entry]);
         else
           open_counter(entry / MEMBERS, entry % MEMBERS, suffix[entry]);
@@ -383,7 +410,7 @@
     function void revert_hit(hit_t hit);
       int key;
       key = int'(hit.lane) * MEMBERS + int'(hit.member);
-      if (REVISION == REVISION_B) begin
+      if (REVISION != REVISION_A) begin
         restore_counter(int'(hit.lane), int'(hit.member), hit_before.pop_back());
       end else if (choices.exists(key)) begin
         counter_choice choice;
@@ -398,7 +425,9 @@
     function void apply_hit(int lane, logic [8:0] member, logic [35:0] bytes, longint cycle);
       int key;
       key = lane * MEMBERS + int'(member);
-      if (REVISION == REVISION_B)
+      if (REVISION == REVISION_C)
+        note_saturation(lane, int'(member), bytes, cycle);
+      if (REVISION != REVISION_A)
         hit_before.push_back(counter_values(lane, int'(member)));
       if (choices.exists(key)) begin
         counter_choice choice;
@@ -411,6 +440,66 @@
       hit_log.push_back('{lane: 2'(lane), member: member, bytes: bytes, cycle: 64'(cycle)});
     endfunction
 
+    // Revision C: record the sum-load edge of a hit that passes all ones on some or
+    // every value that its counter may hold
+    function void note_saturation(int lane, int member, logic [35:0] bytes, longint cycle);
+      counter_choice values;
+      int passing;
+      values = counter_values(lane, member);
+      passing = 0;
+      foreach (values.values[index])
+        if (counter_passes(values.values[index], bytes))
+          passing++;
+      if (passing == 0 && values.values.size() > 0)
+        return;
+      saturation_edges[lane].push_back(cycle + SUM_LOAD_CYCLES);
+      saturation_certain[lane].push_back(values.values.size() > 0 && passing == values.values.size());
+    endfunction
+
+    // A hit that may or may not be served after a core reset
+    function void note_possible_hit(int lane, int member, logic [35:0] bytes, longint cycle);
+      int earlier_entries;
+      if (REVISION != REVISION_C)
+        return;
+      earlier_entries = saturation_edges[lane].size();
+      note_saturation(lane, member, bytes, cycle);
+      if (saturation_edges[lane].size() > earlier_entries)
+        saturation_certain[lane][earlier_entries] = 1'b0;
+    endfunction
+
+    // Flag as a LANE_INFO access served on clk_edge sees it: 0, 1, or 2 when it is open
+    function int flag_at(int lane, longint clk_edge);
+      int flag;
+      flag = 0;
+      for (int index = 0; index < saturation_edges[lane].size(); index++) begin
+        if (saturation_edges[lane][index] < flag_cleared[lane] || saturation_edges[lane][index] >= clk_edge)
+          continue;
+        if (saturation_certain[lane][index])
+          return 1;
+        flag = 2;
+      end
+      return flag;
+    endfunction
+
+    // Clear the flag on an edge from first to last; a set on the same edge wins. A set
+    // that survives a clear on first but not one on last is left possible.
+    function void clear_flag(int lane, longint first, longint last);
+      int kept;
+      flag_cleared[lane] = first;
+      kept = 0;
+      for (int index = 0; index < saturation_edges[lane].size(); index++) begin
+        if (saturation_edges[lane][index] < first)
+          continue;
+        saturation_edges[lane][kept] = saturation_edges[lane][index];
+        saturation_certain[lane][kept] = saturation_certain[lane][index] && saturation_edges[lane][index] >= last;
+        kept++;
+      end
+      while (saturation_edges[lane].size() > kept) begin
+        void'(saturation_edges[lane].pop_back());
+        void'(saturation_certain[lane].pop_back());
+      end
+    endfunction
+
     // Settle a counter from a read; returns 0 if the value is not allowed
     function bit settle_counter(int lane, int member, logic [63:0] value);
       int key;
@@ -649,7 +738,7 @@
       bit commit;
       logic [127:0] entry;
 
-      response = '{error: 1'b0, rdata_known: 1'b0, rdata: '0, timeout: 1'b0};
+      response = '{error: 1'b0, rdata_known: 1'b0, rdata: '0, rdata_open: '0, timeout: 1'b0};
       if (size != 3'b010 || address[1:0] != 2'b00) begin
         response.error = 1'b1;
         return response;
@@ -664,9 +753,13 @@
         end
 
         REGION_LANE_INFO: begin
-          response.error = write;
-          response.rdata_known = !write;
-          response.rdata = 32'(max_group);
+          if (REVISION == REVISION_C) begin
+            lane_info_access(lane, write, wdata, response);
+          end else begin
+            response.error = write;
+            response.rdata_known = !write;
+            response.rdata = 32'(max_group);
+          end
         end
 
         REGION_ASU_ID: begin
@@ -756,6 +849,26 @@
       return response;
     endfunction
 
+    // Revision C: a read returns the flag as set before the serve edge, a write with
+    // bit 8 set clears it on that edge, and every write answers OKAY. A read leaves the
+    // flag bit open where the possible serve edges disagree or none is known, and a write
+    // without a serve edge changes nothing.
+    function void lane_info_access(int lane, logic write, logic [31:0] wdata, inout response_t response);
+      int flag;
+      flag = 2;
+      if (serve_first >= 0) begin
+        flag = flag_at(lane, serve_first);
+        if (flag_at(lane, serve_last) != flag)
+          flag = 2;
+      end
+      response.rdata_known = !write;
+      response.rdata = 32'(max_group);
+      response.rdata[LANE_INFO_SATURATED] = (flag == 1);
+      response.rdata_open[LANE_INFO_SATURATED] = (flag == 2);
+      if (write && wdata[LANE_INFO_SATURATED] && serve_first >= 0)
+        clear_flag(lane, serve_first, serve_last);
+    endfunction
+
     // The low word commits the staged high word; every commit clears the staging,
     // also one that times out
     function void counter_low_write(int lane, int index, logic [31:0] wdata, bit blocked,
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,10 +15,28 @@
 as the block must.
 
 The model takes the revision of the counters as its class parameter
-``REVISION``. With the default ``REVISION_A`` both counts wrap. This bench
-sets ``REVISION_B``, in which each count saturates at all ones on its own
-(ASU interface, Counting), and the ``saturation`` test checks the cases of
-revision B directly.
+``REVISION``. With the default ``REVISION_A`` both counts wrap. With
+``REVISION_B`` each count saturates at all ones on its own (ASU interface,
+Counting). This bench sets ``REVISION_C``, which counts as revision B and
+keeps the saturation flag of each lane in ``LANE_INFO`` bit 8 (ASU
+interface, Saturation flag). The ``saturation`` test checks the counts of
+revisions B and C, and the ``saturation_flag`` test checks the flag.
+
+For the flag the model keeps, for each lane, the edge on which each
+saturating hit loads its sum (the end of cycle ``t + 10`` for a hit
+presented in cycle ``t``) and the edge of the last clear. It answers a
+``LANE_INFO`` access from the edge on which the lane served it. The bench
+finds that edge at the ports alone, from the rule in the ASU interface
+(Transfers): the lane serves a register access on the fifth ``clk`` edge
+after the first ``clk`` edge that follows the ``hclk`` edge ending the
+transfer's first data-phase cycle. Where that ``hclk`` edge lies within
+250 ps of a ``clk`` edge, the bench gives the access both possible edges,
+and the model leaves bit 8 open if they give different flags and treats a
+set between them as possible after a clear. A hit whose saturation depends
+on a count that the bench does not know (after a core reset, in the first
+cycles after its release, or around a counter write under traffic) also
+leaves the flag open until the next clear, and the bench then does not
+check bit 8.
 
 Running the bench
 -----------------
@@ -54,7 +72,7 @@
 ``+seed=N``               Seed of the random stimulus
 ``+window=N``             Cycles of the workload's measuring window (default 2,000)
 ``+watchdog_us=T``        Simulated time after which the run fails (default 200 us)
-``+case=NAME``            One case of the ``short_reset`` or ``saturation`` test (default all)
+``+case=NAME``            One case of the ``short_reset``, ``saturation`` or ``saturation_flag`` test (default all)
 ========================= ==========================================================
 
 Tests
@@ -85,6 +103,8 @@
                  under same-member traffic
 ``saturation``   Revision B's saturation on all four lanes, in the cases listed
                  below
+``saturation_flag`` Revision C's saturation flag on all four lanes, in the cases
+                 listed below
 ``pool``         Every offset and width at words 100, 101, 510 and 511, the
                  errors past the window and past word 511, every pair owned by
                  every lane in turn (including one lane owning all and one
@@ -191,8 +211,64 @@
 on its own line (``reads packets ... but a saturated count must stay at all
 ones``) besides the model's check.
 
-Together the ten runs simulate about 250,000 ``clk`` cycles, which take
-about 5 s on RTL in Verilator.
+The ``saturation_flag`` test runs these cases, also one at a time with
+``+case``. Each case clears the flag, writes its counters and reads the flag
+of every lane back as 0 before its hits. After them it reads every counter
+and the flag of every lane. Besides the model's check of each read, the bench
+reports a flag that differs from the value that the case expects on a line of
+its own (``lane 0 SATURATED reads 0 after ..., but it must read 1``).
+
+================ ===================================================================
+Case             Hits, accesses and expected flag
+================ ===================================================================
+``packets``      Lane ``l`` starts ``l`` packets below all ones and takes 4 hits on
+                 consecutive cycles, so hit ``l + 1`` passes all ones. Set
+``bytes``        Byte counts 0 to 20,000 below all ones, two hits that pass it on
+                 each lane. Set
+``both``         One hit that passes all ones in both counts. Set
+``distance``     Two and then three hits 1, 2, 3 and 4 cycles apart on member 300,
+                 so that the sum reaches the next hit through each forwarding path
+                 and from the counter macro. Two hits take lanes 0 to 2 exactly to
+                 all ones (clear) and lane 3 past it (set), three hits pass it on
+                 every lane (set)
+``at_all_ones``  Hits on counts already at all ones (packets, bytes, both, and
+                 packets with a 0-byte addend on lane 3), twice with a clear
+                 between. Set each time
+``zero_bytes``   Twelve 0-byte hits (overhead -128) on all-ones byte counts, on
+                 consecutive cycles and 3 cycles apart. Clear. Then a 1-byte hit.
+                 Set
+``exact``        Two hits, 1 and 4 cycles apart, that end exactly at all ones in
+                 packets, bytes or both. Clear
+``written``      Counters written at all ones and read back, then hit once. Clear
+                 after the writes and reads, set after the hit
+``same_edge``    One hit on a packet count at all ones against a clearing write,
+                 swept over 40 (or 80) phases on each lane. Each clear is launched
+                 300 ps or more from a ``clk`` edge and checked for its serve edge:
+                 set if the clear is served on the hit's sum-load edge or before
+                 it, clear if later. The sweep must serve the clear on the sum-load
+                 edge and on the edge after it at least once on every lane
+``idle_clear``   Saturating hits 1, 2 and 4 cycles apart, then a clearing write
+                 after 40 idle cycles. Clear, and still clear 100 cycles later
+``bit_clear``    Writes of 0x0, 0xFFFFFEFF, 0xFF and 0xFFFFFE00 (OKAY) with lanes 0
+                 and 2 set. Unchanged
+``max_group``    Bits 7:0 read ``MAX_GROUP`` and bits 31:9 zero, with the flag clear
+                 and set
+``core_reset``   ``rst_n`` falls under saturating hits on every lane and rises at an
+                 ``hclk`` edge. A read in the first ``hclk`` cycle after the release
+                 answers ERROR, and the first served read and those of the other
+                 lanes read 0. A later hit sets the flag again
+``fabric_reset`` ``hresetn`` pulses under hits that do not saturate, with lanes 0
+                 and 2 set. Lanes 0 and 2 stay set and lanes 1 and 3 clear
+================ ===================================================================
+
+The ``same_edge`` case also prints, for each lane, the range of serve edges
+that its trials reached, how many trials served the clear on the sum-load
+edge and on the edge after it, and the last edge after the hit's cycle on
+which the flag survived the clear (``stayed set up to 10``), which is the
+hit's sum-load edge seen at the pins.
+
+Together the eleven runs simulate about 290,000 ``clk`` cycles, which take
+about 6 s on RTL in Verilator.
 
 The workload prints these figures:
 
@@ -282,6 +358,16 @@
   idle cycle. The bench places the idle cycles 20 or more cycles after the
   address phase, by which time the access waits in the lane.
 - An address phase with ``ahb_hready`` low or ``ahb_hsel`` low is ignored.
+- The interface leaves the serve edge of a register access one edge early
+  or late where the ``hclk`` edge that ends the first data-phase cycle lies
+  close to a ``clk`` edge. The bench takes 250 ps as close. The
+  ``same_edge`` case launches every clear 300 ps or more from a ``clk``
+  edge, so each of its clears has one serve edge and is checked exactly.
+- A ``LANE_INFO`` transfer must end 4 to 6 ``hclk`` cycles after the serve
+  edge that the bench takes for it, which the answer needs to cross back.
+- A ``LANE_INFO`` transfer in the first ``hclk`` cycle after ``rst_n`` rises
+  must end with ERROR (Resets), although every write to ``LANE_INFO`` answers
+  OKAY in revision C once the core domain is ready.
 
 Known survivors
 ---------------
--- a/tb/asu_tb.sv
+++ b/tb/asu_tb.sv
@@ -76,8 +76,8 @@
     .scan_out       (scan_out)
   );
 
-  // Revision B: every count saturates at all ones
-  localparam revision_e REVISION = REVISION_B;
+  // Revision C: every count saturates at all ones, and LANE_INFO flags the saturating hits
+  localparam revision_e REVISION = REVISION_C;
 
   asu_model #(REVISION) model;
 
@@ -297,8 +297,10 @@
           logic [8:0] member;
           logic [35:0] bytes;
           result = model.lookup(lane, match, counted, member, bytes, usable);
-          if (counted)
+          if (counted) begin
+            model.note_possible_hit(lane, int'(member), bytes, cycle);
             model.forget_counter(lane, member);
+          end
           expected_output[(cycle + LATENCY) * 4 + lane] = '{kind: EXPECT_EXACT_OR_ZERO, first: result, second: '0};
         end else begin
           result = model.present(lane, match, cycle, usable);
@@ -593,8 +595,10 @@
     if (item.error !== expected.error)
       fail($sformatf("%s answered %s, expected %s", what, item.error ? "ERROR" : "OKAY",
                      expected.error ? "ERROR" : "OKAY"));
-    if (!item.write && item.error === 1'b0 && expected.rdata_known && item.rdata !== expected.rdata)
-      fail($sformatf("%s returned %h, expected %h", what, item.rdata, expected.rdata));
+    if (!item.write && item.error === 1'b0 && expected.rdata_known
+        && ((item.rdata ^ expected.rdata) & ~expected.rdata_open) !== 32'd0)
+      fail($sformatf("%s returned %h, expected %h%s", what, item.rdata, expected.rdata,
+                     expected.rdata_open == '0 ? "" : $sformatf(" with bits %h open", expected.rdata_open)));
     if (expected.timeout && item.error === 1'b1) begin
       if (duration < ACCESS_TIMEOUT * clk_period_ns)
         fail($sformatf("%s ended with ERROR after %0.1f ns, before the access timeout", what, duration));
@@ -628,16 +632,114 @@
     cfg_read(address, rdata);
   endtask
 
+  // Serve edges of LANE_INFO accesses
+  // A lane serves a register access on the fifth clk edge after the first clk edge that
+  // follows the hclk edge ending the transfer's first data-phase cycle. Where that hclk
+  // edge lies within CROSSING_MARGIN_PS of a clk edge, the clock trees and the flops can
+  // move the count by one, so the access is given both edges.
+  localparam int     INFO_SERVE_EDGES = 5;
+  localparam longint CROSSING_MARGIN_PS = 250;
+
+  typedef struct {
+    longint launch_ps;
+    longint first;
+    longint last;
+    longint first_ps;
+  } serve_window_t;
+
+  longint        clk_edge = -1;
+  longint        clk_edge_ps = -1;
+  longint        clk_edge_period_ps = 889;
+  longint        hclk_edge_ps = -1;
+  bit            data_phase_next = 1'b0;
+  serve_window_t serve_windows [$];
+  serve_window_t last_serve;
+
+  // Number each clk edge by the cycle that it ends
+  always @(posedge clk) begin
+    if (clk_edge_ps >= 0)
+      clk_edge_period_ps = now_ps() - clk_edge_ps;
+    clk_edge_ps = now_ps();
+    clk_edge = cycle;
+  end
+
+  // Place the serve edges of each transfer at the hclk edge that ends its first data-phase cycle
+  always @(posedge hclk) begin
+    if (data_phase_next && clk_edge >= 0) begin
+      serve_window_t window;
+      longint previous;
+      longint previous_ps;
+      previous = clk_edge;
+      previous_ps = clk_edge_ps;
+
+      // Count a clk edge at this same time as past, whichever process ran first
+      if (previous_ps + clk_edge_period_ps <= now_ps()) begin
+        previous++;
+        previous_ps += clk_edge_period_ps;
+      end
+
+      window.launch_ps = now_ps();
+      window.first = previous + 1 + INFO_SERVE_EDGES;
+      window.last = window.first;
+      if (now_ps() - previous_ps < CROSSING_MARGIN_PS)
+        window.first--;
+      if (previous_ps + clk_edge_period_ps - now_ps() < CROSSING_MARGIN_PS)
+        window.last++;
+      window.first_ps = previous_ps + (window.first - previous) * clk_edge_period_ps;
+      serve_windows.push_back(window);
+    end
+    data_phase_next = hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1;
+    hclk_edge_ps = now_ps();
+  end
+
+  // Serve edges of a LANE_INFO transfer that was answered OKAY, from its first data phase
+  function automatic bit lane_info_edges(transfer_t item, output serve_window_t window);
+    region_e region;
+    int lane;
+    int index;
+    int word;
+    real answer_ns;
+    while (serve_windows.size() > 0 && serve_windows[0].launch_ps <= longint'(item.start_ps))
+      void'(serve_windows.pop_front());
+    model.decode(item.address, region, lane, index, word);
+    if (region != REGION_LANE_INFO || item.size != 3'b010 || item.error !== 1'b0)
+      return 1'b0;
+    if (serve_windows.size() == 0 || serve_windows[0].launch_ps >= longint'(item.end_ps)) begin
+      fail($sformatf("bench: %s answered OKAY, but its first data phase was not seen at the ports",
+                     describe(item.address, item.write)));
+      return 1'b0;
+    end
+    window = serve_windows.pop_front();
+    last_serve = window;
+
+    // Check that the answer came back through the crossing after the serve edge
+    answer_ns = real'(longint'(item.end_ps) - window.first_ps) / 1000.0;
+    if (answer_ns < 4.0 * HCLK_PERIOD_NS || answer_ns > 6.0 * HCLK_PERIOD_NS)
+      fail($sformatf("bench: %s ended %0.3f ns after the serve edge taken from its data phase, outside 4 to 6 hclk cycles",
+                     describe(item.address, item.write), answer_ns));
+    return 1'b1;
+  endfunction
+
+  // Check one transfer against the model
+  function automatic void check_transfer(transfer_t item);
+    if (item.trans[1] && item.select) begin
+      serve_window_t window;
+      if (lane_info_edges(item, window)) begin
+        model.serve_first = window.first;
+        model.serve_last = window.last;
+      end
+      check_response(item, model.access(item.address, item.write, item.wdata, item.size, busy_ports));
+      model.serve_first = -1;
+      model.serve_last = -1;
+    end else if (item.error !== 1'b0) begin
+      fail("IDLE, BUSY or unselected transfer answered ERROR");
+    end
+  endfunction
+
   // Check each response of a finished batch against the model, in bus order
   function automatic void check_batch();
-    foreach (transfers[index]) begin
-      if (transfers[index].trans[1] && transfers[index].select)
-        check_response(transfers[index], model.access(transfers[index].address, transfers[index].write,
-                                                       transfers[index].wdata, transfers[index].size,
-                                                       busy_ports));
-      else if (transfers[index].error !== 1'b0)
-        fail("IDLE, BUSY or unselected transfer answered ERROR");
-    end
+    foreach (transfers[index])
+      check_transfer(transfers[index]);
   endfunction
 
   task automatic cfg_sequence(transfer_t items[$]);
@@ -1137,6 +1239,11 @@
     check(found, $sformatf("lane %0d counter %0d after a write of %h under traffic reads %h (packets %0d, bytes %0d), not the written value plus any run of last hits",
                            lane, member, written, value, value[63:36], value[35:0]));
     model.set_counter(lane, member, value);
+
+    // Whether a hit saturated depends on where the write fell among them
+    for (int position = first; position < model.hit_log.size(); position++)
+      if (int'(model.hit_log[position].lane) == lane && int'(model.hit_log[position].member) == member)
+        model.note_possible_hit(lane, member, '1, longint'(model.hit_log[position].cycle));
   endtask
 
   task automatic read_under_traffic(int lane, int member);
@@ -1661,6 +1768,414 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Saturation flag
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] INFO_CLEAR = 32'h0000_0100;
+
+  string flag_case = "";
+
+  function automatic bit flag_selected(string name, string title);
+    if (flag_case != "" && flag_case != name)
+      return 1'b0;
+    note($sformatf("%s: %s", name, title));
+    return 1'b1;
+  endfunction
+
+  task automatic read_info(input int lane, output logic [31:0] value);
+    cfg_read(lane_info_address(lane), value);
+  endtask
+
+  // Read the flag of each lane in lanes, checked by the model and on a line of its own
+  task automatic expect_flags(logic [3:0] lanes, logic [3:0] expected, string when);
+    for (int lane = 0; lane < 4; lane++) begin
+      logic [31:0] value;
+      if (!lanes[lane])
+        continue;
+      read_info(lane, value);
+      check(value[LANE_INFO_SATURATED] === expected[lane],
+            $sformatf("lane %0d SATURATED reads %b %s, but it must read %b", lane, value[LANE_INFO_SATURATED],
+                      when, expected[lane]));
+    end
+  endtask
+
+  task automatic clear_flags(logic [3:0] lanes = 4'b1111);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        cfg_write(lane_info_address(lane), INFO_CLEAR);
+  endtask
+
+  // Clear the flag, write the counters and confirm that the writes set nothing
+  task automatic flag_start(int member, logic [63:0] values[4]);
+    clear_flags();
+    write_counters(member, values);
+    expect_flags(4'b1111, 4'b0000, "after its clear and counter writes");
+  endtask
+
+  // Time of the first hclk edge from earliest_ps at which a transfer can be requested so
+  // that its first data-phase cycle ends LAUNCH_CLEARANCE_PS or more from every clk edge.
+  // The master drives the address phase from the next falling edge, so that cycle ends
+  // two hclk edges later, and the phase against clk moves by 722 ps every hclk cycle.
+  localparam longint LAUNCH_CLEARANCE_PS = 300;
+
+  function automatic longint aligned_request_ps(longint earliest_ps);
+    longint period;
+    longint edge_ps;
+    period = longint'(HCLK_PERIOD_NS * 1000.0);
+    edge_ps = hclk_edge_ps;
+    while (edge_ps < earliest_ps)
+      edge_ps += period;
+    for (int tries = 0; tries < 40; tries++) begin
+      longint ahead;
+      ahead = (clk_edge_ps - (edge_ps + 2 * period)) % clk_edge_period_ps;
+      if (ahead < 0)
+        ahead += clk_edge_period_ps;
+      if (ahead >= LAUNCH_CLEARANCE_PS && clk_edge_period_ps - ahead >= LAUNCH_CLEARANCE_PS)
+        return edge_ps;
+      edge_ps += period;
+    end
+    fail($sformatf("bench: no hclk edge launches a transfer %0d ps or more from every clk edge", LAUNCH_CLEARANCE_PS));
+    return edge_ps;
+  endfunction
+
+  // A clearing write raced against one saturating hit that is presented delay_ns after
+  // the write is requested, or before it when delay_ns is negative. The write is launched
+  // well inside a clk cycle, so that it has one serve edge. Returns the hit's cycle, that
+  // edge and the flag after.
+  task automatic clear_against_hit(input int lane, input int member, input real delay_ns,
+                                   output longint hit_cycle, output longint served, output logic flag);
+    logic [31:0] value;
+    longint request_ps;
+    clear_flags(4'b0001 << lane);
+    hit_cycle = -1;
+    last_serve.first = -1;
+    request_ps = aligned_request_ps(now_ps() + ((delay_ns < 0.0) ? longint'(-delay_ns * 1000.0) : 0)) + 100;
+    fork
+      begin
+        #(real'(request_ps - now_ps()) / 1000.0);
+        cfg_write(lane_info_address(lane), INFO_CLEAR);
+      end
+      begin
+        #(real'(request_ps - now_ps()) / 1000.0 + delay_ns);
+        @(posedge clk);
+        #0.1;
+        hit_cycle = cycle;
+        script_hits(member, '{default: 14'd100}, 1, 1, 4'b0001 << lane);
+      end
+    join
+    served = last_serve.first;
+    if (last_serve.last != last_serve.first) begin
+      fail($sformatf("bench: the clear on lane %0d was launched at %0.3f ns, too close to a clk edge for one serve edge",
+                     lane, real'(last_serve.launch_ps) / 1000.0));
+      served = -1;
+    end
+    drain();
+    read_info(lane, value);
+    flag = value[LANE_INFO_SATURATED];
+  endtask
+
+  // Sweep the hit around the clear. Hits up to SUM_LOAD_CYCLES cycles before the serve
+  // served load their sum on it or later, so the flag must stay set for them.
+  task automatic same_edge_sweep(int lane, int member);
+    int trials [longint];
+    int kept [longint];
+    int count;
+    longint nearest;
+    longint farthest;
+    longint last_kept;
+    longint first_cleared;
+    // A second pass at other phases runs when the first missed either edge
+    for (int step = 0; step < 80; step++) begin
+      real delay;
+      longint hit_cycle;
+      longint served;
+      longint distance;
+      logic flag;
+      if (step == 40 && trials.exists(SUM_LOAD_CYCLES) && trials.exists(SUM_LOAD_CYCLES + 1))
+        break;
+      delay = -3.3 + 0.15 * (step % 40) + 0.075 * (step / 40);
+      clear_against_hit(lane, member, delay, hit_cycle, served, flag);
+      if (served < 0)
+        continue;
+      distance = served - hit_cycle;
+      trials[distance] = trials.exists(distance) ? trials[distance] + 1 : 1;
+      if (flag === 1'b1)
+        kept[distance] = 1;
+      if (distance == SUM_LOAD_CYCLES)
+        check(flag === 1'b1,
+              $sformatf("lane %0d SATURATED reads %b after a clear served on the edge that loads a saturating sum (cycle %0d), but the set must win",
+                        lane, flag, served));
+      else
+        check(flag === (distance < SUM_LOAD_CYCLES),
+              $sformatf("lane %0d SATURATED reads %b after a clear served %0d edges after a saturating hit, but it must read %b",
+                        lane, flag, distance, distance < SUM_LOAD_CYCLES));
+    end
+    count = 0;
+    nearest = 1000;
+    farthest = -1000;
+    last_kept = -1000;
+    first_cleared = 1000;
+    foreach (trials[distance]) begin
+      count += trials[distance];
+      nearest = (distance < nearest) ? distance : nearest;
+      farthest = (distance > farthest) ? distance : farthest;
+      if (kept.exists(distance) && distance > last_kept)
+        last_kept = distance;
+      if (!kept.exists(distance) && distance < first_cleared)
+        first_cleared = distance;
+    end
+    note($sformatf("lane %0d: %0d trials, each clear launched %0d ps or more from a clk edge, served the clear %0d to %0d edges after the hit's cycle, %0d times on the sum-load edge and %0d times on the edge after it; the flag stayed set up to %0d and was cleared from %0d",
+                   lane, count, LAUNCH_CLEARANCE_PS, nearest, farthest,
+                   trials.exists(SUM_LOAD_CYCLES) ? trials[SUM_LOAD_CYCLES] : 0,
+                   trials.exists(SUM_LOAD_CYCLES + 1) ? trials[SUM_LOAD_CYCLES + 1] : 0, last_kept, first_cleared));
+    check(trials.exists(SUM_LOAD_CYCLES) && trials.exists(SUM_LOAD_CYCLES + 1),
+          $sformatf("bench: the sweep on lane %0d never served the clear on the sum-load edge of a hit and on the edge after it",
+                    lane));
+  endtask
+
+  task automatic test_saturation_flag();
+    int members[$];
+    logic [7:0] overheads[$];
+    void'($value$plusargs("case=%s", flag_case));
+    check(flag_case == "" || flag_case inside {"packets", "bytes", "both", "distance", "at_all_ones", "zero_bytes",
+                                               "exact", "written", "same_edge", "idle_clear", "bit_clear",
+                                               "max_group", "core_reset", "fabric_reset"},
+          $sformatf("unknown saturation flag case %s", flag_case));
+
+    note("loading members of all four lanes");
+    members = '{40, 170, 300, 430, 511};
+    overheads = '{8'sd0, 8'sd127, 8'sd0, -8'sd128, 8'($urandom)};
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int word = 0; word < 3; word++)
+        write_pool(lane * 512 + word, random_128());
+      foreach (members[index])
+        write_member(lane, members[index],
+                     member_entry(action_pointer(lane, $urandom_range(1), $urandom_range(3)),
+                                  3'($urandom_range(4)), overheads[index], 8'($urandom)));
+    end
+    expect_flags(4'b1111, 4'b0000, "after power-up");
+
+    // Lane l starts l packets below all ones, so that its hit l+1 passes it
+    if (flag_selected("packets", "hits that pass all ones in packets")) begin
+      flag_start(40, '{{PACKETS_FULL, 36'h0_0000_1000}, {PACKETS_FULL - 28'd1, 36'h0_0012_0000},
+                       {PACKETS_FULL - 28'd2, 36'h0_0000_0000}, {PACKETS_FULL - 28'd3, 36'h8_0000_0000}});
+      script_hits(40, '{default: 14'd1500}, 4, 1);
+      check_counters(40);
+      expect_flags(4'b1111, 4'b1111, "after a hit that passes all ones in packets");
+    end
+
+    // Lane 3 passes with its second hit
+    if (flag_selected("bytes", "hits that pass all ones in bytes")) begin
+      flag_start(40, '{{28'h000_0001, BYTES_FULL - 36'd63}, {28'h000_0100, BYTES_FULL},
+                       {28'h0AB_CDEF, BYTES_FULL - 36'd16382}, {28'h000_0002, BYTES_FULL - 36'd20000}});
+      script_hits(40, '{14'd64, 14'd1, 14'd16383, 14'd16383}, 2, 1);
+      check_counters(40);
+      expect_flags(4'b1111, 4'b1111, "after a hit that passes all ones in bytes");
+    end
+
+    if (flag_selected("both", "hits that pass all ones in both counts")) begin
+      flag_start(40, '{{PACKETS_FULL, BYTES_FULL}, {PACKETS_FULL, BYTES_FULL - 36'd999},
+                       {PACKETS_FULL, BYTES_FULL - 36'd1}, {PACKETS_FULL, BYTES_FULL - 36'd16000}});
+      script_hits(40, '{14'd1000, 14'd1000, 14'd1000, 14'd16383}, 1, 1);
+      check_counters(40);
+      expect_flags(4'b1111, 4'b1111, "after a hit that passes all ones in both counts");
+    end
+
+    // Two hits take lanes 0 to 2 exactly to all ones and lane 3 past it from a forwarded
+    // all-ones sum. A third hit passes on every lane.
+    if (flag_selected("distance", "hits 1, 2, 3 and 4 cycles apart through the forwarding paths")) begin
+      for (int spacing = 1; spacing <= 4; spacing++) begin
+        logic [63:0] starts[4];
+        starts = '{{PACKETS_FULL - 28'd2, 36'h0_0001_0000}, {28'h000_0100, BYTES_FULL - 36'd2000},
+                   {PACKETS_FULL - 28'd2, BYTES_FULL - 36'd2000}, {PACKETS_FULL - 28'd1, BYTES_FULL - 36'd1000}};
+        note($sformatf("two hits %0d cycles apart", spacing));
+        flag_start(300, starts);
+        script_hits(300, '{default: 14'd1000}, 2, spacing);
+        check_counters(300);
+        expect_flags(4'b1111, 4'b1000, $sformatf("after two hits %0d cycles apart", spacing));
+        note($sformatf("three hits %0d cycles apart", spacing));
+        flag_start(300, starts);
+        script_hits(300, '{default: 14'd1000}, 3, spacing);
+        check_counters(300);
+        expect_flags(4'b1111, 4'b1111, $sformatf("after three hits %0d cycles apart", spacing));
+      end
+    end
+
+    // Lane 3's hits on member 430 add 0 bytes to a packet count at all ones
+    if (flag_selected("at_all_ones", "hits on counts already at all ones, before and after a clear")) begin
+      flag_start(300, '{{PACKETS_FULL, 36'h0_0000_0400}, {28'h000_0400, BYTES_FULL}, {PACKETS_FULL, BYTES_FULL},
+                        {28'h000_0000, 36'h0_0000_0000}});
+      write_counter(3, 430, {PACKETS_FULL, 36'h1_0000_0000});
+      expect_flags(4'b1000, 4'b0000, "after a counter write of all ones");
+      for (int round = 0; round < 2; round++) begin
+        script_hits(300, '{default: 14'd700}, 1, 1, 4'b0111);
+        script_hits(430, '{default: 14'd100}, 1, 1, 4'b1000);
+        drain();
+        expect_flags(4'b1111, 4'b1111, round == 0 ? "after a hit on a count at all ones"
+                                                  : "after a hit on a count at all ones that follows a clear");
+        clear_flags();
+        expect_flags(4'b1111, 4'b0000, "after a clear");
+      end
+      check_counters(300);
+      check_counter(3, 430);
+    end
+
+    // Member 430's overhead of -128 clamps every length up to 128 to 0 bytes
+    if (flag_selected("zero_bytes", "0-byte hits on all-ones byte counts")) begin
+      logic [13:0] lengths[$];
+      flag_start(430, '{{28'h000_0010, BYTES_FULL}, {28'h0FF_FFFF, BYTES_FULL}, {PACKETS_FULL - 28'd20, BYTES_FULL},
+                        {28'h000_0000, BYTES_FULL}});
+      lengths = '{14'd0, 14'd128, 14'd1, 14'd127, 14'd64, 14'd100};
+      foreach (lengths[hit])
+        script_hits(430, '{default: lengths[hit]}, 1, 1);
+      foreach (lengths[hit])
+        script_hits(430, '{default: lengths[hit]}, 1, 3);
+      check_counters(430);
+      expect_flags(4'b1111, 4'b0000, "after 0-byte hits on an all-ones byte count");
+      script_hits(430, '{default: 14'd129}, 1, 1);
+      check_counters(430);
+      expect_flags(4'b1111, 4'b1111, "after a 1-byte hit on an all-ones byte count");
+    end
+
+    if (flag_selected("exact", "hits that bring a count exactly to all ones")) begin
+      for (int spacing = 1; spacing <= 4; spacing += 3) begin
+        flag_start(40, '{{PACKETS_FULL - 28'd2, 36'h0_0000_0000}, {28'h000_0001, BYTES_FULL - 36'd2000},
+                         {PACKETS_FULL - 28'd2, BYTES_FULL - 36'd2000}, {28'h000_0007, BYTES_FULL - 36'd32766}});
+        script_hits(40, '{14'd1000, 14'd1000, 14'd1000, 14'd16383}, 2, spacing);
+        check_counters(40);
+        expect_flags(4'b1111, 4'b0000, $sformatf("after hits %0d cycles apart that end exactly at all ones", spacing));
+      end
+    end
+
+    // Member 511's overhead is random, and a length of 1000 still adds at least 872 bytes
+    if (flag_selected("written", "counters written at all ones, read, then hit")) begin
+      flag_start(511, '{{PACKETS_FULL, BYTES_FULL}, {PACKETS_FULL, 36'h0_0000_0000}, {28'h000_0000, BYTES_FULL},
+                        {PACKETS_FULL, BYTES_FULL}});
+      check_counters(511);
+      expect_flags(4'b1111, 4'b0000, "after counter writes and reads of all ones");
+      script_hits(511, '{default: 14'd1000}, 1, 1);
+      check_counters(511);
+      expect_flags(4'b1111, 4'b1111, "after a hit on a count written at all ones");
+    end
+
+    // Every hit on a packet count at all ones saturates
+    if (flag_selected("same_edge", "a clearing write served on the edge that loads a saturating sum")) begin
+      write_counters(300, '{default: {PACKETS_FULL, 36'h0_0000_0000}});
+      for (int lane = 0; lane < 4; lane++)
+        same_edge_sweep(lane, 300);
+      check_counters(300);
+    end
+
+    if (flag_selected("idle_clear", "a clearing write in idle cycles after saturating hits")) begin
+      flag_start(300, '{{PACKETS_FULL, 36'h0_0000_0000}, {PACKETS_FULL, BYTES_FULL}, {28'h000_0001, BYTES_FULL - 36'd10},
+                        {PACKETS_FULL - 28'd2, 36'h0_0000_0000}});
+      script_hits(300, '{default: 14'd100}, 1, 1, 4'b0001);
+      script_hits(300, '{default: 14'd100}, 3, 1, 4'b0010);
+      script_hits(300, '{default: 14'd100}, 2, 2, 4'b0100);
+      script_hits(300, '{default: 14'd100}, 4, 4, 4'b1000);
+      drain();
+      wait_cycles(20);
+      expect_flags(4'b1111, 4'b1111, "after saturating hits");
+      clear_flags();
+      expect_flags(4'b1111, 4'b0000, "after a clear in idle cycles after saturating hits");
+      wait_cycles(100);
+      expect_flags(4'b1111, 4'b0000, "100 idle cycles after that clear");
+      check_counters(300);
+    end
+
+    // Lanes 0 and 2 saturate, lanes 1 and 3 do not
+    if (flag_selected("bit_clear", "writes with bit 8 clear")) begin
+      logic [31:0] writes[$];
+      flag_start(300, '{{PACKETS_FULL, 36'h0_0000_0000}, {28'h000_0001, 36'h0_0000_0000}, {PACKETS_FULL, BYTES_FULL},
+                        {28'h000_0001, 36'h0_0000_0000}});
+      script_hits(300, '{default: 14'd100}, 2, 1);
+      drain();
+      writes = '{32'h0000_0000, 32'hFFFF_FEFF, 32'h0000_00FF, 32'hFFFF_FE00};
+      foreach (writes[index])
+        for (int lane = 0; lane < 4; lane++)
+          cfg_write(lane_info_address(lane), writes[index]);
+      expect_flags(4'b1111, 4'b0101, "after writes with bit 8 clear");
+      check_counters(300);
+    end
+
+    if (flag_selected("max_group", "bits 7:0 of LANE_INFO with the flag clear and set")) begin
+      flag_start(300, '{default: {PACKETS_FULL, 36'h0_0000_0000}});
+      for (int round = 0; round < 2; round++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          logic [31:0] value;
+          read_info(lane, value);
+          check(value[7:0] === 8'(model.max_group) && value[31:9] === '0,
+                $sformatf("lane %0d LANE_INFO reads %h with the flag %s, but bits 7:0 must hold MAX_GROUP %0d and bits 31:9 zero",
+                          lane, value, round == 0 ? "clear" : "set", model.max_group));
+        end
+        script_hits(300, '{default: 14'd100}, 1, 1);
+        drain();
+      end
+      check_counters(300);
+    end
+
+    if (flag_selected("core_reset", "a core reset under saturating hits")) begin
+      transfer_t item;
+      realtime released;
+      logic [31:0] value;
+      flag_start(300, '{{PACKETS_FULL, 36'h0_0000_0000}, {PACKETS_FULL, BYTES_FULL}, {28'h000_0001, BYTES_FULL},
+                        {PACKETS_FULL, 36'h0_1000_0000}});
+      script_hits(300, '{default: 14'd100}, 50, 1);
+      wait (script.size() <= 10);
+      @(posedge clk);
+      #0.1;
+      note("rst_n falls under saturating hits on every lane");
+      core_reset_assert();
+      wait (script.size() == 0);
+      @(posedge hclk);
+      #0.3;
+      core_reset_release();
+      released = $realtime;
+      note("rst_n rises; a LANE_INFO read in the first hclk cycle after it");
+      @(posedge hclk);
+      ahb_raw(lane_info_address(0), 1'b0, '0, item);
+      check(item.error === 1'b1, "a LANE_INFO read in the first hclk cycle after the core reset was answered OKAY");
+
+      // Retry until served, then check that first served read
+      forever begin
+        ahb_raw(lane_info_address(0), 1'b0, '0, item);
+        if (item.error === 1'b0 || $realtime - released > READY_BOUND_NS)
+          break;
+      end
+      check(item.error === 1'b0, $sformatf("LANE_INFO reads still answered ERROR %0.1f ns after the core reset",
+                                           $realtime - released));
+      note($sformatf("first LANE_INFO read served %0.1f ns after the release", real'(item.end_ps) / 1000.0 - released));
+      check_transfer(item);
+      check(item.rdata[LANE_INFO_SATURATED] === 1'b0,
+            $sformatf("lane 0 SATURATED reads %b in the first access served after the core reset, but it must read 0",
+                      item.rdata[LANE_INFO_SATURATED]));
+      expect_flags(4'b1110, 4'b0000, "after the core reset");
+      script_hits(300, '{default: 14'd100}, 1, 1);
+      check_counters(300);
+      expect_flags(4'b1111, 4'b1111, "after a saturating hit that follows the core reset");
+    end
+
+    // Lanes 0 and 2 hold the flag through a fabric reset under lookups that do not saturate
+    if (flag_selected("fabric_reset", "a fabric reset alone")) begin
+      realtime released;
+      flag_start(300, '{{PACKETS_FULL, 36'h0_0000_0000}, {28'h000_0001, 36'h0_0000_0000}, {PACKETS_FULL, BYTES_FULL},
+                        {28'h000_0001, 36'h0_0000_0000}});
+      write_counters(40, '{default: {28'h000_0001, 36'h0_0000_0000}});
+      script_hits(300, '{default: 14'd100}, 1, 1, 4'b0101);
+      drain();
+      script_hits(40, '{default: 14'd100}, 60, 2);
+      wait_cycles(10);
+      fabric_reset_pulse(7.5);
+      released = $realtime;
+      wait_until_ready(released);
+      drain();
+      expect_flags(4'b1111, 4'b0101, "after a fabric reset");
+      check_counters(40);
+      check_counters(300);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Pool
   // ---------------------------------------------------------------------------
 
@@ -3240,6 +3755,7 @@
       "selection":    test_selection();
       "counters":     test_counters();
       "saturation":   test_saturation();
+      "saturation_flag": test_saturation_flag();
       "pool":         test_pool();
       "config":       test_config();
       "core_reset":   test_core_reset();
