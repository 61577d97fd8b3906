Revision B's bench through a core reset
=======================================

Revision B's bench never reset the core while a count stood at all ones.
Its ``core_reset`` test resets the core only on counters far from all ones,
so the model's restore of the values before each hit in flight was not run
on a saturated count, and a lane whose reset altered such a count passed
every run.

Two copies of revision B's sources showed this. In both, the counter's
write-back stage keeps writing its held value through a core reset, with
each count at all ones cleared in one copy and stepped back by one in the
other. The bench as it stood (``eco/bench.patch`` of commit 5f094bf) passed
all eight runs on both copies in the simulator.

The ``core_reset`` case of the ``saturation`` test now resets the core
after 40 hits on saturated counts and reads each counter as soon as
transfers are served again, then after five more hits (``eco/README.rst``,
Core reset on saturated counts). On the cleared copy it reports, among
19 failed checks:

.. code-block:: text

   BENCH FAIL: [2424.463 ns, cycle 2727] lane 0 counter 300 reads packets 0000000 after the core reset, but a saturated count must stay at all ones
   BENCH FAIL: [2529.463 ns, cycle 2845] lane 2 counter 300 reads bytes 000000000 after the core reset, but a saturated count must stay at all ones

On revision B's RTL the sign-off command's bench check, which builds the
bench in Verilator, gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        11 of 11 items passed, 81 s

=================================== =================== ================================
Sources                             Bench before        Bench with the case
=================================== =================== ================================
Revision B's RTL                    8 of 8 runs pass    8 of 8 runs pass
Reset clears a saturated count      8 of 8 runs pass    ``saturation`` fails, 19 checks
Reset steps a saturated count back  8 of 8 runs pass    ``saturation`` fails, 5 checks
Revision A's RTL, case alone                            Fails, 19 checks
=================================== =================== ================================

The simulator and Verilator gave the same failed checks on both copies
and on revision A's RTL. The stepped-back copy fails only on lanes 0 and 2,
which are read before any hit that follows the reset, because a count one
below all ones saturates again at its next hit.

Five resets
-----------

That case reset the core once, 0.1 ns after a ``clk`` edge with 18 hits in
flight, on member 300 in counter bank 2. It now resets the core five times
on five members of every lane, each set up as before, and its first reset
is the earlier one with the same traffic and data (Revision B, Core reset
on saturated counts, and ASU testbench, Tests, in revision B's copy).

====== ==== === ======= ==== ====== ========= ============== ===============
Member Bank Row Spacing Idle Fall   In flight Lane 3's bytes Hits counted
                                                             (lane 0)
====== ==== === ======= ==== ====== ========= ============== ===============
300    2    44  1       0    0.1 ns 18        30th hit       30 of 40
77     0    77  1       24   0.3 ns 0         40th hit       40 of 40
190    1    62  6       0    0.8 ns 3         39th hit       39 of 40
460    3    76  2       0    0.6 ns 9         36th hit       35 of 40
100    0    100 1       0    0.6 ns 18        23rd hit       30 of 40
====== ==== === ======= ==== ====== ========= ============== ===============

Each reset prints where it fell and what lane 0 kept:

.. code-block:: text

   saturation: rst_n falls with 31 hits kept and 9 in flight on every lane
   saturation: lane 0 counted 35 of the 40 hits before the fall

At member 460 the reset dropped lane 3's saturating hit, so that count
reached all ones only with the hits after the reset. In the other resets
it was counted. Run alone, the case now simulates 7,165 ``clk`` cycles
instead of 3,152, and the whole ``saturation`` run 14,589 instead of
10,579, which the simulator runs in well under a second.

On revision B's RTL the sign-off command's design and bench checks gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        13 of 13 items passed, 56 s

=================================== =========================== ==================================
Sources                             Bench with one reset        Bench with five resets
=================================== =========================== ==================================
Revision B's RTL                    10 of 10 runs pass          10 of 10 runs pass, seeds 1 to 3
Reset clears a saturated count      ``saturation`` fails,       ``saturation`` fails, 38 checks
                                    19 checks                   (19 at members 300 and 100 each)
Reset steps a saturated count back  ``saturation`` fails,       ``saturation`` fails, 10 checks
                                    5 checks                    (5 at members 300 and 100 each)
Revision A's RTL, case alone        Fails, 19 checks            Fails, stopped at 40 checks in
                                                                the second reset
Revision C's RTL                    11 of 11 runs pass          11 of 11 runs pass
=================================== =========================== ==================================

Both failing copies pass the resets at members 77, 190 and 460, because
their fault alters only a write-back under way as the reset arrives. Each
still fails with the lines of its ``expected.txt``, with the same checks for
seeds 1, 2 and 3.

The simulator ran the case alone and the whole bench of revision B with
seeds 1, 2 and 3. The sign-off command's bench check always runs Verilator
with seed 1 (its ``--seed`` draws other mutants), so the bench that it
built was also run on the ``saturation`` test with ``+verilator+seed+2`` and
``+verilator+seed+3``. Every run passed, with the same counts at each reset.
The seed changes the data, not the timing, so the seeds reach the same
cycles. Revision C's bench patch was made again against the new patched
testbench, and ``make revc-src revc-bench`` passed all 11 runs on the
simulator.

``make ci`` passed on commit 7e0fe6d in 14 minutes, with the sign-off
command's runs one at a time on four cores. Its bench steps gave:

.. code-block:: text

   signoff: asu_lane_revb lock,design,bench
   PASS  bench        13 of 13 items passed, 60 s
   signoff: asu_lane_revc lock,design,bench
   PASS  bench        14 of 14 items passed, 52 s
   bench: 10 passed, 0 failed
   bench: 11 passed, 0 failed
   case bench_reset_clears_saturated_count: pass, the check failed as expected
   case bench_reset_steps_back_saturated_count: pass, the check failed as expected

The whole sign-off run on commit 6b500c7 measured revision B's and C's
lanes with the five resets: bench, coverage (100% of 361 points in
revision B, 99.2% of 368 in revision C) and mutants (29 of 30 and 19 of 20
caught in both) passed, with the survivors listed in the testbench guide.

Not run: the case in Verilator on revision A's RTL. The release of ``rst_n`` still comes 0.1 ns after a
``clk`` edge in every reset.
