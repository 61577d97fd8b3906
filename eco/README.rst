Revision B
==========

Revision B makes each count of the hit counters saturate at its all-ones
value instead of wrapping (ASU interface, Counting). Revision A stays the
frozen design: its RTL, testbench and scripts are not changed, and ``make``
still rebuilds it. Every change of revision B is a patch in this folder,
which make applies to a copy of the sources in the build folder.

Patches
-------

=============== ====================================================================
Patch           Change
=============== ====================================================================
``rtl.patch``   ``rtl/asu_counter.sv`` only. The sum register ``s11_sum`` loads all
                ones into a count whose adder carries out. The carry is formed from
                the adder's top sum bit and the operand's top bit, so the prefix
                adders and every register stay as in revision A.
``bench.patch`` The model and the testbench of revision B. While it is missing, the copy
                holds revision A's model and testbench.
=============== ====================================================================

A patch is a unified diff whose paths begin with ``a/`` and ``b/`` (as
``git diff`` writes them), so that ``patch -p1`` finds its files in the copy.
A new patch needs no change to the make rules, because every ``eco/*.patch``
is applied.

Building
--------

``eco/eco.mk`` is included from the Makefile and gives these targets:

============== ======================================================================
Target         Work
============== ======================================================================
``eco-src``    Copies ``rtl/``, ``model/`` and ``tb/`` into ``build/eco/src/`` and
               applies every patch in name order
``eco-bench``  Every run of the patched bench that ``designs/asu_lane_revb.json``
               lists, on the simulator, with logs in ``build/eco/bench/sim/``
``eco-synth``  Synthesis of the lane from the patched RTL into
               ``build/eco/synth/asu_lane/``, with revision A's script, libraries
               and settings, and the constraint check in each mode
``eco-equiv``  Equivalence of that netlist with the patched RTL, in
               ``build/eco/equiv/asu_lane/``
``eco``        ``eco-synth`` and ``eco-equiv``
``clean-eco``  Removes ``build/eco/``
============== ======================================================================

The copy is made afresh whenever the content of a patch or of a copied
source changes, or a patch is added or removed. ``build/eco/src/patched.txt``
lists the patches that were applied, with their hashes. The copy is left
unpatched, with a note, while the folder holds no patch.

A patch must apply exactly. It is applied with fuzz off, and a patch that
looks reversed or already applied is refused, so a hunk that does not
match its file stops the build with ``eco: <patch> does not apply``.

The sign-off command's description of the revision B lane is
``designs/asu_lane_revb.json``. It reads the RTL, the model and the
testbench from ``build/eco/src/``, so you run ``make eco-src`` first.

Testbench patch
---------------

``bench.patch`` changes the reference model, the testbench and the
testbench guide. The model takes the revision as its class parameter
``REVISION``. The default ``REVISION_A`` wraps both counts as before, so a
bench that does not set it is unchanged. With ``REVISION_B`` each count
saturates at all ones on its own. In revision B the model also keeps the
values that every hit started from, and a core reset restores them, because
a saturated count can't be stepped back by subtraction. The patched bench
runs the model as revision B, and its new ``saturation`` test covers the
cases of revision B on all four lanes. Its cases are listed in the patched
testbench guide, and ``+case=NAME`` runs one of them alone.

``make eco-bench`` runs the ten runs on the simulator and passes a run
only on a clean exit whose last verdict is ``BENCH PASS``. To build and run
the patched bench in Verilator, as the sign-off command does, you use the
copy as the testbench guide shows:

.. code-block:: sh

   make eco-src
   verilator --binary --timing -Wno-fatal -j 3 --top-module asu_tb -Mdir build/eco/bench/obj \
       build/eco/src/model/asu_model.sv build/eco/src/tb/asu_tb.sv \
       build/eco/src/rtl/*.sv build/eco/src/tb/models/*.v
   build/eco/bench/obj/Vasu_tb +test=saturation

The results below come from copies patched with the same command as
``eco-src`` and built with Verilator 5.046. Revision A's RTL is
the unpatched ``rtl/``, and revision B's is ``rtl.patch`` as committed in
ed4af98. Each case was run alone on revision A, and every wrong counter
read back gave at least one failed check.

=============== ================================================ ==============
Case            Revision A RTL                                   Revision B RTL
=============== ================================================ ==============
``full_rate``   Fails, 4 of 4 counters wrong (11 checks)         Passes
``one_count``   Fails, 8 of 8 counters wrong (20 checks)         Passes
``distance``    Fails at every spacing from 1 to 4, 15 of 15     Passes
                counters wrong before the run stopped at 40
                failed checks
``overhead``    Fails, 6 of 8 counters wrong (16 checks)         Passes
``written``     Fails, 12 of 16 counters wrong (26 checks)       Passes
``core_reset``  Fails, 4 of 4 counters wrong after each of the   Passes
                first two resets, before the run stopped at 40
                failed checks (in the four-state simulator)
=============== ================================================ ==============

Revision A gets the read-backs of the written all-ones values right, and
lanes 2 and 3 after the first hits of the ``overhead`` case. Those hits add
no bytes and take no packet count past all ones, so both revisions agree
there.

On revision B's RTL all ten tests of the patched bench pass. The workload
gives 4.00 lookups per cycle and a latency of 18 cycles, and the
``counters`` test passes with its carries past all ones checked as
saturation. The same runs in the four-state simulator agree, and the
patched model with revision A's bench still passes ``counters``,
``core_reset`` and ``workload`` on revision A's RTL.

The release run's sign-off of revision B passed coverage and mutants
(Sign-off report excerpts) with the bench as it stood before the
``core_reset`` case below, and they have not been measured again since.

Core reset on saturated counts
------------------------------

A core reset keeps the counter table and drops the hits in flight (ASU
interface, Counting and Resets), so a count at all ones must read all ones
after the reset and after every later hit. The ``core_reset`` case of the
``saturation`` test checks this on every lane with five core resets, each on
a member of its own. Lanes 0, 1 and 2 hold all ones in packets, in bytes
and in both, and lane 3 reaches all ones in packets with its 10th hit and in
bytes with a later one. ``rst_n`` falls after 40 hits, under 10 more, and
rises under further lookups. The model gives every value that a run of the
hits in flight can leave, from the values that it kept before each hit.
Each counter is read as soon as transfers are served again (33.9 to 38.7 ns
after the release in both simulators), then hit five more times and read
again.

The resets vary the hits in flight, the place of the fall in the ``clk``
cycle and the counter bank. The member's bits 8:7 select the bank and bits
6:0 its row (ASU plan, Tables). The testbench guide lists the spacing of
the hits and the idle cycles before each fall.

====== ====== ===== =============== ========= ================== ==================
Member Bank   Row   Fall after the  Hits in   Lane 3's bytes     Hits of the 40
                    ``clk`` edge    flight    saturate with      counted (lane 0)
====== ====== ===== =============== ========= ================== ==================
300    2      44    0.1 ns          18        30th hit           30
77     0      77    0.3 ns          0         40th hit           40
190    1      62    0.8 ns          3         39th hit           39
460    3      76    0.6 ns          9         36th hit           35
100    0      100   0.6 ns          18        23rd hit           30
====== ====== ===== =============== ========= ================== ==================

The last column is what revision B's RTL gave, the same with seeds 1, 2 and
3 in both simulators. Lane 3's saturating hit was therefore counted at
members 300, 77, 190 and 100 and dropped at member 460, where its byte count
saturates only with the hits after the reset. In the three resets that fall
0.6 or 0.8 ns after the edge, the cycle's lookups are presented before the
fall and must not be counted.

Besides the model's check, the bench reports a saturated count that is not
all ones on a line of its own:

.. code-block:: text

   BENCH FAIL: [2424.463 ns, cycle 2727] lane 0 counter 300 reads packets 0000000 after the core reset, but a saturated count must stay at all ones

Two failing cases in ``tests/cases/`` patch a copy of revision B's sources
(``build/checks/cases/NAME/``) so that the counter's write-back stage keeps
writing its held value through a core reset, with each count at all ones
altered. ``make check-case-NAME`` runs the case alone on the simulator and
passes when it fails with the lines in the case's ``expected.txt``.
``make check-cases`` runs them with the other cases, and CI runs both and
``eco-bench``.

========================================== ========================================== ====================
Case                                       Change to the saturated count              ``core_reset`` case
========================================== ========================================== ====================
``bench_reset_clears_saturated_count``     Cleared to zero                            Fails on all four
                                                                                      lanes (38 checks)
``bench_reset_steps_back_saturated_count`` One below all ones                         Fails on lanes 0 and
                                                                                      2 (10 checks)
========================================== ========================================== ====================

Both copies fail at members 300 and 100, with the same checks at each
(19 and 5), and pass the resets at members 77, 190 and 460. Their fault
alters only a write-back that is under way as the reset arrives, so none
was under way at those three members. No other run of the patched bench
shows either fault. Every other test, and every other case of the
``saturation`` test, passes on both copies.

These limits remain:

- A count that the reset steps back by less than the hits that follow it
  saturates again and reads all ones. The stepped-back copy is therefore
  caught only on lanes 0 and 2, which are read before any hit after the
  reset.
- The reads of lanes 1 and 3 are accepted before or after the six hits
  that follow the release, but in every run seen they came after them.
- The five resets fall at four places in the ``clk`` cycle and rise at one,
  0.1 ns after the edge. Every lane is hit in the same cycles, so the
  reset cuts the four lanes' hits at the same place.
- The seed changes the data, not the timing, so seeds 2 and 3 reach the
  same cycles as seed 1.

Revision C
==========

Revision C keeps revision B's counting and adds the saturation flag of each
lane, ``SATURATED`` in bit 8 of ``LANE_INFO`` (ASU interface, Saturation
flag). Only the lane changes. It is meant to be made with spare cells as a
metal-only change on revision B's routed lane, so it adds one register and
a few gates and leaves every other register as it is.

Its patches are in ``eco/revc/``. Make copies the sources into
``build/revc/src/`` and applies revision B's patches (``eco/*.patch``) and
then revision C's (``eco/revc/*.patch``), each group in name order, with the
same hashes and the same refusal of a patch that does not apply exactly as
for revision B. Revision B's copy never takes the patches in ``eco/revc/``.

================= ====================================================================
Patch             Change
================= ====================================================================
``rtl.patch``     ``asu_counter.sv`` reports a hit whose sum passes all ones
                  (``s10_saturate``): the saturation carries of revision B, taken
                  only with stage 10's valid bit, so the report falls on the edge
                  that loads the sum register. ``asu_lane_config.sv`` holds the flag
                  in ``saturated``, reads it in bit 8 of ``LANE_INFO`` and clears
                  it on a served write with bit 8 set, and every write to
                  ``LANE_INFO`` answers OKAY. ``asu_lane.sv`` connects the two.
``bench.patch``   The model, the testbench and the testbench guide of revision C:
                  the model's flag, the ``saturation_flag`` test and its cases
================= ====================================================================

The flag is a plain flop on ``clk`` without a clock gate. Its core reset and
its clear are part of its data logic, and a set on the same edge wins over
the clear. It only reads the saturation carries, so nothing in the loop from
the sum register back to itself changes.

``eco/revc.mk`` is included from the Makefile and gives these targets:

=============== ======================================================================
Target          Work
=============== ======================================================================
``revc-src``    Copies ``rtl/``, ``model/`` and ``tb/`` into ``build/revc/src/`` and
                applies revision B's patches, then revision C's
``revc-bench``  Every run of the patched bench that ``designs/asu_lane_revc.json``
                lists, on the simulator, with logs in ``build/revc/bench/sim/``
``revc-synth``  Synthesis of the lane from revision C's RTL into
                ``build/revc/synth/asu_lane/``, with revision A's script, libraries
                and settings, and the constraint check in each mode
``revc-equiv``  Equivalence of that netlist with revision C's RTL, in
                ``build/revc/equiv/asu_lane/``
``revc``        ``revc-synth`` and ``revc-equiv``
``clean-revc``  Removes ``build/revc/``
=============== ======================================================================

The sign-off command's descriptions of revision C are
``designs/asu_lane_revc.json``, ``designs/asu_pool_revc.json`` and
``designs/asu_revc.json``. They read the RTL, the model and the testbench
from ``build/revc/src/``, so you run ``make revc-src`` first. Their bench
runs are revision B's and ``+test=saturation_flag``.

Revision C's bench
------------------

``bench.patch`` sets the model's ``REVISION`` to ``REVISION_C``, which counts
as revision B. For each lane the model keeps the edge on which every
saturating hit loads its sum, the end of cycle ``t + 10`` for a hit presented
in cycle ``t``, and the edge of the last clear. The bench takes the edge that
serves each ``LANE_INFO`` access from the top's ports, by the rule of the ASU
interface (Transfers), and the model answers the access for that edge, so a
read returns the sets before it and a clear keeps a set on its own edge.
Where the transfer's launch lies within 420 ps of a ``clk`` edge, the
interface's window, the bench allows the edge before or after, and the model
leaves bit 8 open only where the two differ. The ``same_edge`` case launches
its clears more than 420 ps from every ``clk`` edge, in the middle of the
period, so each has one serve edge. Every
write to ``LANE_INFO`` answers OKAY. The other ten tests run unchanged,
and ``make revc-bench`` runs all eleven on the simulator. The testbench guide
lists the cases of the ``saturation_flag`` test, which ``+case=NAME`` runs
one at a time.

The results below come from the simulator through ``make revc-bench`` and
``scripts/run_bench.sh``, and from Verilator 5.046 on the same copies.
Revision C's RTL is ``eco/revc/rtl.patch`` as committed in cfe6978, and
revision B's is the copy of ``make eco-src`` with this bench. Each case was
run alone, and both simulators gave the same counts.

================ ============== ==============================================
Case             Revision C RTL Revision B RTL
================ ============== ==============================================
``packets``      Passes         Fails (12 checks)
``bytes``        Passes         Fails (12 checks)
``both``         Passes         Fails (12 checks)
``distance``     Passes         Fails, stopped at 40 checks
``at_all_ones``  Passes         Fails (36 checks)
``zero_bytes``   Passes         Fails (12 checks)
``exact``        Passes         Fails (8 checks)
``written``      Passes         Fails (12 checks)
``same_edge``    Passes         Fails, stopped at 40 checks
``idle_clear``   Passes         Fails (24 checks)
``bit_clear``    Passes         Fails (24 checks)
``max_group``    Passes         Fails (8 checks)
``core_reset``   Passes         Fails (12 checks)
``fabric_reset`` Passes         Fails (8 checks)
================ ============== ==============================================

On revision B every clearing write answers ERROR and bit 8 always reads 0.
The cases whose flag must stay clear (``exact``, ``max_group``) therefore
fail there only on the ERROR answers.

On revision C's RTL all eleven runs pass in both simulators. The workload
gives 4.00 lookups per cycle and a latency of 18 cycles. In the
``same_edge`` case the clear was served 7 to 13 edges after the hit's cycle
on each lane, 6 or 7 times on the sum-load edge and 7 times on the edge
after it, and the flag stayed set for a clear served up to 10 edges after it
and was cleared from 11 on. The sum of a hit presented in cycle
``t`` therefore loads at the end of cycle ``t + 10``, as the interface
gives. The first ``LANE_INFO`` read after the core reset was served 34.7 ns
after the release.

Failing copies
--------------

Three cases in ``tests/cases/`` patch a copy of revision C's sources
(``build/checks/cases/NAME/``) in the lane's configuration unit. ``make
check-case-NAME`` runs the one ``saturation_flag`` case that must catch the
fault and passes when it fails with the lines of the case's
``expected.txt``. ``make check-cases`` runs them with the other cases, and
``make ci`` runs them and ``revc-bench`` in ``ci-bench``.

=================================== =========================================== ======================================
Case                                Change to the flag                          Failing case
=================================== =========================================== ======================================
``bench_flag_clear_wins_same_edge`` A clear wins over a set on the same edge    ``same_edge``, on every lane, stopped
                                                                                at 40 checks
``bench_flag_set_after_sum_load``   Set from a register one edge after the      ``same_edge``, stopped at 40 checks on
                                    sum loads                                   lanes 0 to 2
``bench_flag_cleared_by_any_write`` Every ``LANE_INFO`` write clears it,        ``bit_clear``, lanes 0 and 2 (4 checks)
                                    whatever bit 8 holds
=================================== =========================================== ======================================

Each copy passed the other 21 runs of the bench as it stood when the
copies were made: eight other tests and the 13 other cases of
``saturation_flag``. The later tests ``short_reset`` and ``member_write``
were not run on the copies. Two broader faults were also tried and are
not kept as cases, because each fails several cases. A set taken from the
saturation carries without stage 10's valid bit fails ``distance``,
``at_all_ones``, ``exact``, ``same_edge``, ``idle_clear`` and
``core_reset``. A counter write of all ones in packets that sets the flag
fails nine cases.

These limits remain:

- Every run uses one seed. The seed changes the data, not the timing of the
  clocks or of the transfers, so the ``same_edge`` sweep reaches the same
  serve edges in every run.
- The sweep races one isolated hit on a packet count at all ones, from the
  counter macro. A clear on the sum-load edge of a hit whose sum comes from
  a forwarding path, or whose byte count alone passes all ones, is not
  swept.
- The cases use members 40, 300, 430 and 511 in counter banks 0, 2 and 3.
  Bank 1 and the odd members of a row are not used by the flag cases.
- The bench shows that counter reads and writes leave the flag alone only
  while the lane is idle. A counter write under same-member traffic leaves
  the flag open in the model, so the ``saturation`` and ``counters`` tests
  do not check it.
- The core reset falls at one phase, with no lookup in the cycles after the
  release that may or may not be served. The fabric reset cuts no
  ``LANE_INFO`` access.
- The serve edge comes from the port timing alone. On RTL and on the
  synthesized lane it agreed with the lane's ``cfg_done`` for every
  ``LANE_INFO`` access, and no read was left open. The 420 ps window is the
  interface's, measured by static timing on the routed top; no top netlist
  has been simulated with back-annotated delays.
- Right behind another transfer the serve-edge rule can count from the
  next ``hclk`` edge (ASU interface, Transfers). The bench counts every
  serve edge from the ``hclk`` edge that ends the transfer's own first
  data-phase cycle and does not model the later count, which could matter
  where a flag changes near back-to-back ``LANE_INFO`` accesses.
- No failing copy covers a set lost to a core reset, a fabric reset that
  clears the flag or a counter write that sets it alone.
- Coverage and mutants of revision C were measured only by the sign-off
  command's own checks on ``asu_lane_revc``, which pass in the release 1.5
  run (commit 6b500c7). Its two mutant survivors there are listed in the
  testbench guide (Known survivors), and neither is in the flag's logic.
