Sign-off report excerpts
========================

Short excerpts of the ``make signoff`` run on a clean checkout of commit
8628cce. Written by ``scripts/signoff_excerpts.py`` from the run's logs
under ``build/checks/signoff/`` and the sign-off command's reports under
``build/signoff/LEVEL/``; the lines are copied and only cut.

Verdicts
--------

::

   SIGNOFF PASS asu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asu_pool: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS asu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's checks, without the notes that the command prints under them.
A clean checkout has no copy of the locked limits to compare, so the lock
check compared nothing there; its line is left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 66 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  slack        42 of 42 items passed, 119 s
   PASS  corners      11 of 11 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  grid         7 of 7 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 561 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  constrained  19 of 19 items passed, 577 s
   PASS  sdc          21 of 21 items passed, 592 s
   PASS  gatesim      14 of 14 items passed, 658 s
   PASS  bench        11 of 11 items passed, 666 s
   PASS  rtl          6 of 6 items passed, 666 s
   PASS  routing      6 of 6 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  macros       11 of 11 items passed, 697 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1786 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Timing
------

Worst slack in ps over all path groups, from each level's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

====== ====== =========== =========== =========== =========== =========== ===========
Mode   Corner Lane setup  Lane hold   Pool setup  Pool hold   Top setup   Top hold
====== ====== =========== =========== =========== =========== =========== ===========
func   SS     0.00        32.6        35.8        39.8        37.7        30.6
func   TT     87.0        20.0        133.6       26.0        214.1       18.9
func   FF     135.4       13.2        187.3       13.7        271.4       11.8
shift  SS     3713.7      32.6        3679.1      39.8        684.7       30.6
shift  TT     3798.0      20.0        3765.6      26.0        752.7       18.9
shift  FF     3846.4      13.2        3809.4      13.7        793.2       11.8
====== ====== =========== =========== =========== =========== =========== ===========

Static drop
-----------

From each level's ``ir/VDD.log`` and ``ir/VSS.log``::

   asu_lane  VDD  total power 5.06e-02 W  worst drop 2.32e-03 V  0.33 %
   asu_lane  VSS  total power 5.06e-02 W  worst drop 2.43e-03 V  0.35 %
   asu_pool  VDD  total power 6.03e-02 W  worst drop 2.87e-03 V  0.41 %
   asu_pool  VSS  total power 6.03e-02 W  worst drop 2.63e-03 V  0.38 %
   asu       VDD  total power 2.66e-01 W  worst drop 2.19e-03 V  0.31 %
   asu       VSS  total power 2.66e-01 W  worst drop 1.94e-03 V  0.28 %

Own checks
----------

Targets and revision B's reserve, from ``check-targets.log`` and
``check-reserve.log``::

   pass: utilization (cells, taps and macros over the core), lane: 53.8% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.9% (target 43 to 47%)
   pass: SLVT share of cells, lane: 9.4% of 6616 (target at most 35%)
   pass: SLVT share of cells, pool: 7.2% of 20065 (target at most 35%)
   pass: SLVT share of cells, top: 5.0% of 15708 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.35% (target at most 1.0%) VDD 0.33%, VSS 0.35%
   pass: static IR drop, pool: 0.41% (target at most 1.0%) VDD 0.41%, VSS 0.38%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.64% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.72% on VDD (target at most 2.0% a rail)
   pass: port register clock arrival from the mean of all levels, func_slow: 18.5 ps (u_cfg.rdata_q[98]$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 20.8 ps (u_core_reset.held$_DFF_PN0_/CLK) (target at most 30 ps)
   sum reserve: lane, log in build/checks/reserve/lane.log
   loop     worst slack 187.3 ps, to u_counter.s11_sum[63]$_DFF_P_/D
   counter  worst slack 107.8 ps, to u_counter.s11_sum[63]$_DFF_P_/D
   member   worst slack 86.1 ps, to u_counter.s11_sum[31]$_DFF_P_/D
   all      worst slack 86.1 ps, from u_member_table.u_macro/rd_out[18] to u_counter.s11_sum[31]$_DFF_P_/D
   sum reserve: PASS, every path into the counter sum register keeps at least 80 ps

make signoff
------------

The run's summary::

   build                              pass
   asu_lane                           pass
   asu_pool                           pass
   asu                                pass
   check-timing                       pass
   check-reset                        pass
   check-scan                         pass
   check-targets                      pass
   check-reserve                      pass
   check-cases                        pass
   signoff: PASS
