Sign-off report excerpts
========================

Short excerpts of the ``make signoff`` run on a clean checkout of commit
bf93240. Written by ``scripts/signoff_excerpts.py`` from the run's logs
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

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 89 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  corners      11 of 11 items passed, 197 s
   PASS  crossings    8 of 8 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 427 s
   PASS  grid         7 of 7 items passed, 553 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  exceptions   3 of 3 items passed, 616 s
   PASS  constrained  19 of 19 items passed, 617 s
   PASS  bench        11 of 11 items passed, 618 s
   PASS  routing      6 of 6 items passed, 627 s
   PASS  sdc          21 of 21 items passed, 635 s
   PASS  gatesim      14 of 14 items passed, 644 s
   PASS  macros       11 of 11 items passed, 741 s
   PASS  power        4 of 4 items passed, 744 s
   PASS  coverage     3 of 3 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  mutants      2 of 2 items passed, 1332 s
   PASS  drc          3 of 3 items passed, 2498 s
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
func   SS     16.9        40.6        74.3        26.5        65.1        29.7
func   TT     98.7        25.1        157.0       18.2        188.4       18.3
func   FF     142.4       14.8        201.3       9.4         255.2       12.2
shift  SS     3729.6      40.6        3698.5      26.5        654.0       29.7
shift  TT     3809.7      25.1        3776.8      18.2        736.7       18.3
shift  FF     3854.5      14.8        3821.4      9.4         779.6       12.2
====== ====== =========== =========== =========== =========== =========== ===========

Static drop
-----------

From each level's ``ir/VDD.log`` and ``ir/VSS.log``::

   asu_lane  VDD  total power 5.06e-02 W  worst drop 2.92e-03 V  0.42 %
   asu_lane  VSS  total power 5.06e-02 W  worst drop 3.10e-03 V  0.44 %
   asu_pool  VDD  total power 6.04e-02 W  worst drop 2.79e-03 V  0.40 %
   asu_pool  VSS  total power 6.04e-02 W  worst drop 2.80e-03 V  0.40 %
   asu       VDD  total power 2.66e-01 W  worst drop 2.19e-03 V  0.31 %
   asu       VSS  total power 2.66e-01 W  worst drop 1.94e-03 V  0.28 %

Own checks
----------

Targets and revision B's reserve, from ``check-targets.log`` and
``check-reserve.log``::

   pass: utilization (cells, taps and macros over the core), lane: 53.5% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.4% (target 43 to 47%)
   pass: SLVT share of cells, lane: 3.9% of 6356 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 18736 (target at most 35%)
   pass: SLVT share of cells, top: 5.3% of 16337 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.44% (target at most 1.0%) VDD 0.42%, VSS 0.44%
   pass: static IR drop, pool: 0.40% (target at most 1.0%) VDD 0.40%, VSS 0.40%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.73% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.71% on VDD (target at most 2.0% a rail)
   pass: port register clock arrival from the mean of all levels, func_slow: 20.1 ps (u_lane3/u_config.valid_q$_SDFF_PP0_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 21.6 ps (u_lane1/u_config.valid_q$_SDFF_PP0_/CLK) (target at most 30 ps)
   sum reserve: lane, log in build/checks/reserve/lane.log
   loop     worst slack 189.3 ps, to u_counter.s11_sum[61]$_DFF_P_/D
   counter  worst slack 134.4 ps, to u_counter.s11_sum[61]$_DFF_P_/D
   member   worst slack 104.9 ps, to u_counter.s11_sum[28]$_DFF_P_/D
   all      worst slack 104.9 ps, from u_member_table.u_macro/rd_out[53] to u_counter.s11_sum[28]$_DFF_P_/D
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
