ASU design review
=================

The plan was checked against the requirements before any design work, by
working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Findings R1 to R12 come from that check, and R13
to R17 from the same check of the spare cells and revision C when they were
added to the plan. Findings from later work are numbered F1 onwards and get
the same treatment.

Each row gives the failing case, its severity, the fix now in the ASU plan or
the ASU interface, and the bench run or sign-off check that covers it. A
serious finding gives wrong data, a hang or a missed target. A minor one
leaves a case undefined or a margin unplanned. A bench run is named by its
argument (``test=core_reset`` runs the top-level testbench with
``+test=core_reset``). Whether a run
passes is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Lane 0 returns entry E in cycle t and has no result in t+1. With every
       stage gated by its own valid bit, the output stages keep E and its
       error bit while ``action_valid`` is low. After power-up they hold
       unknown values.
     - Serious
     - Stages 15 to 18 are clocked when the current or the previous valid bit
       is set, and load zeros when their valid bit is low. Their valid, error
       and context registers have a synchronous reset.
     - Output check of every bench run, which compares all outputs in every
       cycle with four-state equality (``test=workload`` and the rest)
   * - R2
     - Under full-rate lookups every cycle uses the member port in stage 9
       and the pair's banks in stage 13. A member write waits for a free
       cycle forever, ``ahb_hreadyout`` stays low, and since AHB-Lite has no
       retry the whole fabric stalls.
     - Serious
     - Lookups are never stalled. An access that finds no free cycle within
       256 core cycles ends with ERROR and changes nothing. The integration
       notes ask for idle cycles.
     - ``test=config`` (back-to-back lookups), ``test=pool`` (busy ports)
   * - R3
     - Write W1 is taken by the core domain and waits for its port.
       ``hresetn`` pulses and the fabric drops its request, while the core
       still holds W1. The first write W2 after the reset raises the request,
       the core completes W1 and acknowledges, and W2 ends with OKAY without
       being written.
     - Serious
     - The core side copies an access when it first sees the request. The
       synchronized fabric reset drops an access that has not reached a
       partition, and the slave waits for the core side's ready level.
     - ``test=fabric_reset``
   * - R4
     - Words 0 and 1 of group 7 are staged, ``rst_n`` pulses between
       transfers and clears the staging register, and words 2 and 3 then
       commit {0, 0, w2, w3} with OKAY. The group is left with no live
       member. A snapshot cleared the same way reads back as a zero high
       word.
     - Serious
     - A staging mask, cleared by reset and by every commit. A commit with an
       incomplete mask gets ERROR and writes nothing, and so does a high-word
       read without a valid snapshot.
     - ``test=core_reset``
   * - R5
     - A counter at 0x0_FFFF_FF00 bytes is cleared one word at a time, high
       word first, and a 1,500-byte hit lands between the two writes. The
       cleared counter then reads 4 GiB and one packet.
     - Serious
     - The high word is staged, and the low-word write commits all 64 bits as
       one operation of the update pipeline.
     - ``test=counters``
   * - R6
     - A 256-bit entry at offset 1 covers three pool words, but a lookup
       reads two single-port banks, and the third word lies in a bank that
       is already reading another row. Six of the 32 pairs of offset and
       width cannot be served.
     - Serious
     - The rule ``o + w <= 7`` (in words) is part of the specification, with
       zeros beyond the window and ``action_error`` set. The integration
       notes give the placement rule for the table compiler. It stays an open
       item against the requirement of entries at any 32-bit offset.
     - ``test=pool`` (every offset and width)
   * - R7
     - The pool spans the top from the north strip to the south edge, and over
       it the top has only M7, which is vertical. About 90 configuration,
       scan and reset nets to the pool's south edge, and the clock trunk and
       configuration to lanes 2 and 3, had no east-west path except through
       the port register strip.
     - Serious
     - A 12 um south channel under the lanes and the pool carries the top's
       east-west routes, and the pool's configuration, scan and reset pins
       face it.
     - Global routing of the top's layout, which stops on overflow, the
       routing and DRC checks of the top's sign-off run, and the pin edge
       check of ``make check-targets``, which holds the pool's ``cfg_*``,
       ``scan_*``, ``rst_n`` and ``clk`` pins on its south edge
   * - R8
     - Pointer 0x8100 names group 256 and silently reads group 0.
     - Minor
     - A group index is bits 7:0 with bits 14:8 zero, and a member index is
       bits 8:0 with bits 14:9 zero. A pointer with a reserved bit set
       returns zero data with ``action_error`` and counts no hit.
     - ``test=selection`` and ``test=pool`` (pointer errors)
   * - R9
     - The overrun rule was written as ``32 * offset + width <= 256`` with
       the width field in words less one, so an offset of 3 with a field of
       7 passed. An entry at word 511 of a pair wrapped to word 0 of the same
       pair with no error.
     - Minor
     - The rule is written in words. An entry that runs past word 511 reads
       zero beyond it and sets ``action_error``, so at word 511 an entry
       must keep ``o + w <= 3``.
     - ``test=pool`` (entries at words 510 and 511)
   * - R10
     - Writing member 6 rewrites all 64 bits of row 3, and with them member
       7, because the member macro has no write mask.
     - Minor
     - A member write is a read-modify-write of its row in two free cycles,
       and the partner is left as it was.
     - ``test=config`` (member write under traffic on its partner)
   * - R11
     - Revision B's saturation needs about three gate levels with buffering
       inside the one-cycle counter loop, not one. Spare cells would serve
       no function in revision A.
     - Minor
     - The loop keeps at least 80 ps of setup slack at sign-off in revision
       A. The placement density beside the counter adder is kept low, so
       that revision B places its gates there. Spare cells came later, for
       metal-only changes (R16).
     - ``make check-reserve`` (``scripts/sum_reserve.tcl``) on the lane's
       final netlist and extracted parasitics
   * - R12
     - A lane sized at exactly 54% from its synthesized cell area reaches 56
       to 60% after routing, because cell area grows by 8 to 24%.
     - Minor
     - The first outlines allow the full 24% of growth. The routed lane and
       pool grew by 14% and 13% in the release run, and the plan derives the outlines again
       from their measured cell area (ASU plan, Outlines).
     - Utilization of the routed lane and pool in ``make check-targets``
       (50 to 54% and 43 to 47%), and the floorplan check of the placed
       lane in CI (``make check-floorplan``, at most 54%)
   * - R13
     - A hit presented in cycle t saturates its packet count. The clamp's
       select is high in stage 10, the sum register loads at the end of
       t+10 and the counter is written at the end of t+12. A clearing write
       to ``LANE_INFO`` served in t+11 clears a flag set "when the sum is
       written", so the flag reads 0 although the hit saturated after the
       clear. One flop can't carry the set to the write-back edge.
     - Serious
     - The flag is set on the edge that loads the sum register, and reads
       and clearing writes are ordered against hits by that edge (ASU
       interface, Saturation flag). A hit whose sum loads on the edge of the
       clear leaves the flag set.
     - ``test=saturation_flag`` cases ``same_edge`` (clears swept over the
       edges around the sum load), ``idle_clear`` and ``distance``; the
       failing copies ``bench_flag_clear_wins_same_edge`` and
       ``bench_flag_set_after_sum_load``
   * - R14
     - The last hit before traffic stops saturates. Stage 10's operands load
       only with a valid operation, so in every idle cycle the adders repeat
       that addition and the select stays high. A clearing write then meets
       a set in the same cycle, the set wins, and the flag stays 1 with no
       hit after the clear.
     - Serious
     - The set is the clamp's condition qualified by stage 10's valid bit.
     - ``test=saturation_flag`` case ``idle_clear``
   * - R15
     - A byte count at all ones gets a hit that adds 0 bytes: the count stays
       at all ones, which could be read as held by the clamp, though no adder
       carries. A write to ``LANE_INFO`` with bit 8 clear could answer OKAY
       or ERROR.
     - Minor
     - Only a hit whose sum would pass all ones in either count sets the
       flag. Every write to ``LANE_INFO`` answers OKAY and clears the flag
       when bit 8 is set.
     - ``test=saturation_flag`` cases ``zero_bytes``, ``exact``, ``written``
       and ``bit_clear``; the failing copy
       ``bench_flag_cleared_by_any_write``
   * - R16
     - Revision A rebuilt with spare cells holds gates with tied inputs and
       flip-flops outside every chain, against "every cell serves the
       function" and full scan, and against R11. The alternative of no
       spares leaves a change after tapeout with nothing to connect by
       metal alone.
     - Serious
     - Spares are kept, because a change after tapeout can only be
       metal-only and needs cells in the base. Their function is that
       change. They are their own kind, never counted toward the cell
       estimates, and bounded at 2% of each level's standard-cell area
       (ASU plan, Spare cells). Every spare flop is a working scan flop on
       the ungated clock and in a chain, so full scan holds for every flop.
       R11 holds for revision B alone.
     - ``make check-spares`` on every routed level (area, reach, ties, flops;
       cases ``spares_missing_clusters``, ``spares_gate_on_logic`` and
       ``spares_flop_gated_clock``), ``make cell-kinds``, and the scan shift
       and capture through every chain with the spare flops in it
       (``make check-scan``)
   * - R17
     - The lane's four chains differ by at most one flop, and stitching the
       flag's flop into one of them after the base is built breaks that.
     - Minor
     - Spare flops are in the chains from the base, which is balanced with
       them, so revision C's flop is already stitched and the change touches
       no chain.
     - The scan check's chain lengths on every level, and the sign-off
       command's frozen ``clock_tree`` and ``placement`` in revision C
   * - F1
     - After the power-up reset, and after a core reset, ``action_data`` was
       non-zero with every ``action_valid`` low. The data registers of stages
       15 to 18 were not clocked while their valid and previous valid bits
       were both low, so they kept the unknown contents of power-up.
     - Serious
     - Those registers are also clocked while the core reset is asserted,
       and load zeros then.
     - ``test=core_reset``, with the output check of every run after the
       power-up reset and after a reset in mid-traffic
   * - F2
     - Two software threads stage writes to groups 5 and 9 of one lane in
       turn. Since the staging register did not record its entry, the commit
       of group 5 takes words of group 9 and answers OKAY. In the same way, a
       low-word read of counter 3, then another thread's low-word read of
       counter 8, makes the high-word read of counter 3 return counter 8's
       half.
     - Serious
     - The table and entry index are stored with each staging mask and
       snapshot. A staging write to another entry restarts the mask with
       that word alone, and a high-word read whose index does not match the
       snapshot gets ERROR.
     - ``test=config`` (group staging interleaved), ``test=pool`` (pool
       staging interleaved), ``test=counters`` (snapshots interleaved)
   * - F3
     - The top's static IR-drop analysis had no figure for the partitions'
       current. The first whole sign-off run of the top noted that the
       partitions' power was only what their Liberty views state, so the
       top's M7 straps were judged with the top's own cells alone.
     - Serious
     - The top's sign-off configuration gives each partition's power from
       its own sign-off run (lane 50.6 mW, pool 60.4 mW, memories and logic
       together), and the top's M7 straps are judged with that load. With
       that load the first grid dropped 3.2%, mostly in the lanes' own
       straps, so the top's grid now crosses each partition strap at its
       middle and ends and stands an M7 pair on each lane M5 pair (ASU
       plan, Power grid).
     - IR-drop check of the top's sign-off run, with the figures given in
       the top's configuration; the drop split in ``make check-targets``
   * - F4
     - Write W1 waits behind back-to-back lookups, and a short core reset
       ends it with ERROR. The fabric's request is still high when the core
       domain leaves reset, so the core side takes it as a new access and
       serves W1 after all. Its acknowledge then ends the next write W2 with
       OKAY, although W2 was never written.
     - Serious
     - After a core reset the core side holds its ready level low until it
       has seen the request low, through a synchronizer that the core reset
       does not clear.
     - ``test=core_reset`` (short core reset while a write waits)
   * - F5
     - Revision A closes the counter loop with 80 ps of slack, as the reserve
       asked, while the path from the member macro through the byte addend
       and the adder into the same sum register closes with 30 ps.
       Saturation follows the adder on both paths, so revision B misses on
       the second by about 50 ps.
     - Minor
     - The 80 ps reserve covers every path that ends at the counter sum
       register, and the addend path is kept in SLVT. On the routed lane the
       member path kept 26 ps, because the sum register's own clock gate
       clocked it as early as the macros; the member table and the counters'
       read port are now clocked 120 and 90 ps ahead, and the layout keeps
       the reserve in its repairs from the clock tree on (ASU plan,
       Revision B).
     - ``make check-reserve`` on the lane's final netlist and parasitics
   * - F6
     - The lane's clock latency rose by 16 ps with its new memory clocks,
       and the top's registers behind the match and configuration clock
       gates came 25 to 30 ps after the others. Flat timing then put the
       top's match registers of lane 2 35.8 ps from the mean clock arrival
       of all port registers, so boundary paths lose that much of their
       budget.
     - Minor
     - The top's tree is built with a skew limit of 15 ps, late clock gates
       and leaves are brought in, and the partitions' clock pins are
       trimmed against the top's registers on the repaired tree.
     - Port-register arrival in ``make check-timing``
   * - F7
     - The lane signed off with 0.03 ps of setup slack at the slow corner, on
       its ``cfg_wdata`` inputs. The layout's setup repairs saw the paths
       from ``scan_en`` into the clock gates' test enables, which no
       sign-off mode times at the functional period, as the worst, about
       20 ps short. Judged by that worst slack, the routed stage's repair
       sized up the configuration inputs' port buffers and took them from
       +9.4 to -1.3 ps, and a hold buffer took the first scan flop's input
       from 10.8 to 3.8 ps.
     - Minor
     - Every setup repair of the layout holds ``scan_en`` and ``test_mode``
       at their functional value, and every hold repair keeps the setup
       margin.
     - Setup slack of the lane's sign-off run (16.9 ps)
   * - F8
     - With F7's repairs the lanes' own clock latency fell by 15 ps, and
       the top's trim, judged at the slow corner alone, left lane 1 early.
       Flat timing then put lane 1's port registers 31.1 ps from the mean
       of all levels at the fast corner, over the 30 ps limit.
     - Minor
     - The trim judges each partition by the mean of its offsets at the slow
       and the fast corner (Layout flow, Clock trees).
     - Port-register arrival in ``make check-timing``
   * - F9
     - A tester shifts, drops ``scan_en`` for one capture cycle at 100 MHz,
       and shifts again. The shift mode held ``scan_en`` at 1 and the func
       mode at 0, so the enable's tree, the capture edge and the enable's
       hold were timed in neither mode.
     - Serious
     - The shift mode leaves ``scan_en`` free, with the chains' budget, so
       that every corner of every level times the capture cycle at 10 ns
       (ASU plan, Scan). The layout's hold repairs see the enable free.
     - Shift mode of every sign-off run; the capture step of
       ``make check-scan``, which compares every captured flop with the
       synthesized netlist
   * - F10
     - The top's routed layout held 7,142 hold buffers, more than its own
       4,734 synthesized cells. Each stage chose the register that the port
       budgets count from before its wires were estimated, and hold repair
       padded ends that already met its margin (3,193 buffers after global
       routing for 9 ends under the margin).
     - Minor
     - Each stage reads its constraints again on its wires, hold repair
       pads only the ends that miss the margin, and a step after global
       routing takes back the hold buffers that neither corner needs
       (Layout flow, Repairs).
     - Hold-buffer counts in each stage's log; setup and hold of every
       sign-off run
   * - F11
     - The pool's worst hold at the fast corner fell from 13.7 to 9.4 ps,
       on the port path from ``req_width[11]``. The layout had chosen
       another reference register for the port budgets than sign-off
       chooses, and read the path 5.4 ps better than sign-off.
     - Minor
     - As F10: the stages choose the reference register on their wires.
     - Hold slack of the pool's sign-off run
   * - F12
     - The layout read the top's hold up to 9.7 ps better than sign-off, so
       the top kept 20 ps of hold margin and 1,396 hold buffers. The
       router's own extraction put 27% more capacitance to ground and 19%
       less coupling than sign-off's, and differed by up to 48% on single
       clock nets.
     - Minor
     - The routed stages extract their wires in OpenROAD as sign-off does,
       and the top repairs hold to 10 ps like the partitions (Layout flow,
       Repairs).
     - ``make check-correlation``: clock nets and hold at sign-off's 100
       worst ends at every level
   * - F13
     - The hand-off SDC files sourced the sign-off command's helper to count
       the port budgets, so no tool at chip integration could read them
       alone.
     - Minor
     - The hand-off writes one SDC per level, mode and corner with the
       reference registers resolved, and stops on a file that still
       sources another (ASU integration notes, Constraints).
     - ``make check-handoff-sdc``, and the case
       ``handoff_sdc_sourced_helper``
   * - F14
     - A staging write is acknowledged when ``rst_n`` pulses low for 0.4 to
       3.4 ns. The slave sees the ready level low late or never, takes the
       next write W2 on its stale ready, and the core side, ready again three
       cycles after the release, serves W2. The slave then ends W2 with
       ERROR, and W2's acknowledge ends the read behind it with OKAY and
       W2's data.
     - Serious
     - The core side raises ready only once the slave's synchronized ready,
       returned through a synchronizer that no core reset clears, reads low
       with the request low (ASU plan, Configuration path). F4's fix covered
       only a request still high at the release.
     - ``test=short_reset`` (core-reset pulses of 0.1 to 60 ns at every
       ``hclk`` edge of a transfer), and the case
       ``bench_short_reset_stale_ready``
   * - F15
     - A member write under back-to-back lookups finds two free cycles 1 or
       2 cycles apart, or a bubble of 2 or 3 idle cycles, and times out. The
       write asked for its slot only three slots after the read's.
     - Serious
     - The write asks for its slot from the cycle after the read's grant,
       and takes its row from the member table's read data when its slot
       follows at once.
     - ``test=member_write``, and the case ``bench_member_write_late_slot``
   * - F16
     - ``rst_n`` falls just before a ``clk`` edge. The synchronized reset,
       asserted asynchronously, reaches the top's stage-18 data select and
       its valid, error and context resets unretimed, so on that edge some
       flops of a lane take the result and others zeros, and the
       ``action_valid`` flop can go metastable. The slave takes the fabric
       reset in the same way.
     - Serious
     - Every register that uses a reset synchronously gets it through a
       retiming flop of its own clock domain (ASU plan, Clocks and resets).
     - ``make check-reset-structure``, and the case ``reset_raw_into_data``
