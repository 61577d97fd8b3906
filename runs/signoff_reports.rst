Sign-off report excerpts
========================

Short excerpts of the ``make signoff`` run on a clean checkout of commit
6b500c7. Written by ``scripts/signoff_excerpts.py`` from the run's logs
under ``build/checks/signoff/`` and the sign-off command's reports under
``build/signoff/CONFIGURATION/``; the lines are copied and only cut.

Verdicts
--------

::

   SIGNOFF PASS asu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asu_pool: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS asu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS asu_lane_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asu_pool_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asu_revb: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS asu_lane_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asu_pool_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS asu_revc: 31 passed; not applicable: antenna, rebuilt, faults

The checks of asu, without the notes that the command prints under them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  crossings    12 of 12 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 270 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  placement    4 of 4 items passed, 271 s
   PASS  corners      11 of 11 items passed, 271 s
   PASS  routing      6 of 6 items passed, 298 s
   PASS  rtl          6 of 6 items passed, 307 s
   PASS  bench        13 of 13 items passed, 376 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  power        4 of 4 items passed, 411 s
   PASS  exceptions   3 of 3 items passed, 426 s
   PASS  clocks       16 of 16 items passed, 426 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  sdc          21 of 21 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  macros       11 of 11 items passed, 455 s
   PASS  gatesim      18 of 18 items passed, 501 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1241 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

The checks of asu_revb, without the notes that the command prints under them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  frozen       6 of 6 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 108 s
   PASS  slack        42 of 42 items passed, 109 s
   PASS  corners      11 of 11 items passed, 109 s
   PASS  crossings    12 of 12 items passed, 127 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 325 s
   PASS  exceptions   3 of 3 items passed, 325 s
   PASS  rtl          6 of 6 items passed, 327 s
   PASS  routing      6 of 6 items passed, 330 s
   PASS  bench        14 of 14 items passed, 330 s
   PASS  sdc          21 of 21 items passed, 330 s
   PASS  macros       11 of 11 items passed, 361 s
   PASS  gatesim      20 of 20 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  power        4 of 4 items passed, 410 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

The checks of asu_revc, without the notes that the command prints under them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  frozen       6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  crossings    12 of 12 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 287 s
   PASS  constrained  19 of 19 items passed, 288 s
   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  sdc          21 of 21 items passed, 299 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 375 s
   PASS  bench        15 of 15 items passed, 377 s
   PASS  power        4 of 4 items passed, 383 s
   PASS  macros       11 of 11 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  gatesim      22 of 22 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

Timing
------

Worst slack in ps over all path groups, from each level's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

Revision A:

====== ====== =========== =========== =========== =========== =========== ===========
Mode   Corner Lane setup  Lane hold   Pool setup  Pool hold   Top setup   Top hold
====== ====== =========== =========== =========== =========== =========== ===========
func   SS     30.2        29.4        59.4        15.8        68.7        22.5
func   TT     102.7       18.7        146.2       13.1        234.7       15.6
func   FF     129.4       10.1        193.7       10.2        293.0       8.9
shift  SS     3297.0      29.4        3285.3      15.8        615.8       22.5
shift  TT     3508.5      18.7        3494.7      13.1        705.3       15.6
shift  FF     3623.0      10.1        3605.5      10.2        757.4       8.9
====== ====== =========== =========== =========== =========== =========== ===========

Revision B:

====== ====== =========== =========== =========== =========== =========== ===========
Mode   Corner Lane setup  Lane hold   Pool setup  Pool hold   Top setup   Top hold
====== ====== =========== =========== =========== =========== =========== ===========
func   SS     30.1        29.4        59.4        15.8        68.7        22.5
func   TT     102.6       18.7        146.2       13.1        234.6       15.6
func   FF     130.0       10.1        193.7       10.2        293.0       8.9
shift  SS     3296.9      29.4        3285.3      15.8        615.8       22.5
shift  TT     3508.5      18.7        3494.7      13.1        705.3       15.6
shift  FF     3622.3      10.1        3605.5      10.2        757.4       8.9
====== ====== =========== =========== =========== =========== =========== ===========

Revision C:

====== ====== =========== =========== =========== =========== =========== ===========
Mode   Corner Lane setup  Lane hold   Pool setup  Pool hold   Top setup   Top hold
====== ====== =========== =========== =========== =========== =========== ===========
func   SS     22.8        31.5        59.4        15.8        68.7        22.5
func   TT     102.0       19.1        146.2       13.1        234.3       15.6
func   FF     129.5       10.2        193.7       10.2        293.0       8.9
shift  SS     3296.6      31.5        3285.3      15.8        615.8       22.5
shift  TT     3508.8      19.1        3494.7      13.1        705.3       15.6
shift  FF     3622.6      10.2        3605.5      10.2        757.4       8.9
====== ====== =========== =========== =========== =========== =========== ===========


Static drop
-----------

From each level's ``ir/VDD.log`` and ``ir/VSS.log``::

   asu_lane      VDD  total power 5.07e-02 W  worst drop 2.29e-03 V  0.33 %
   asu_lane      VSS  total power 5.07e-02 W  worst drop 2.19e-03 V  0.31 %
   asu_pool      VDD  total power 6.08e-02 W  worst drop 3.31e-03 V  0.47 %
   asu_pool      VSS  total power 6.08e-02 W  worst drop 2.68e-03 V  0.38 %
   asu           VDD  total power 2.67e-01 W  worst drop 2.19e-03 V  0.31 %
   asu           VSS  total power 2.67e-01 W  worst drop 1.95e-03 V  0.28 %
   asu_lane_revb VDD  total power 5.07e-02 W  worst drop 2.29e-03 V  0.33 %
   asu_lane_revb VSS  total power 5.07e-02 W  worst drop 2.19e-03 V  0.31 %
   asu_pool_revb VDD  total power 6.08e-02 W  worst drop 3.31e-03 V  0.47 %
   asu_pool_revb VSS  total power 6.08e-02 W  worst drop 2.68e-03 V  0.38 %
   asu_revb      VDD  total power 2.67e-01 W  worst drop 2.19e-03 V  0.31 %
   asu_revb      VSS  total power 2.67e-01 W  worst drop 1.95e-03 V  0.28 %
   asu_lane_revc VDD  total power 5.07e-02 W  worst drop 2.29e-03 V  0.33 %
   asu_lane_revc VSS  total power 5.07e-02 W  worst drop 2.19e-03 V  0.31 %
   asu_pool_revc VDD  total power 6.08e-02 W  worst drop 3.31e-03 V  0.47 %
   asu_pool_revc VSS  total power 6.08e-02 W  worst drop 2.68e-03 V  0.38 %
   asu_revc      VDD  total power 2.67e-01 W  worst drop 2.19e-03 V  0.31 %
   asu_revc      VSS  total power 2.67e-01 W  worst drop 1.95e-03 V  0.28 %

Frozen items
------------

The frozen check of each changed lane, from the command's ``report.json`` of each::

   asu_lane_revb:
   PASS  ports        0 changes
   PASS  pins         0 changes
   PASS  pin_order    0 changes
   PASS  outline      0 changes
   PASS  clock_tree   0 changes
   PASS  placement    0 changes
   PASS  listed       0 frozen.except names that match no change
   asu_lane_revc:
   PASS  base_layers  0 changes
   PASS  placement    0 changes
   PASS  clock_tree   0 changes
   PASS  ports        0 changes
   PASS  pins         0 changes
   PASS  pin_order    0 changes
   PASS  outline      0 changes

Own checks
----------

Targets of every revision and revision A's reserve, from
``check-targets_revA.log``, ``_revB.log``, ``_revC.log`` and ``check-reserve_revA.log``::

   check-targets_revA:
   pass: utilization (cells, taps and macros over the core), lane: 53.5% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.5% (target 43 to 47%)
   pass: SLVT share of cells, lane: 6.7% of 6341 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 18540 (target at most 35%)
   pass: SLVT share of cells, top: 6.9% of 10834 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.33% (target at most 1.0%) VDD 0.33%, VSS 0.31%
   pass: static IR drop, pool: 0.47% (target at most 1.0%) VDD 0.47%, VSS 0.38%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.64% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.79% on VDD (target at most 2.0% a rail)
   pass: partition power in the top's drop analysis, lane: 50.7 mW given, 50.73 mW in build/signoff/asu_lane/report.json (target the lane's own run within 0.05 mW)
   pass: partition power in the top's drop analysis, pool: 60.8 mW given, 60.80 mW in build/signoff/asu_pool/report.json (target the pool's own run within 0.05 mW)
   pass: port register clock arrival from the mean of all levels, func_slow: 27.6 ps (u_lane2/req_valid$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 14.7 ps (u_lane1/u_config.cfg_done$_DFF_P_/CLK) (target at most 30 ps)
   check-targets_revB:
   pass: utilization (cells, taps and macros over the core), lane: 53.5% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.5% (target 43 to 47%)
   pass: SLVT share of cells, lane: 7.8% of 6425 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 18540 (target at most 35%)
   pass: SLVT share of cells, top: 6.9% of 10834 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.33% (target at most 1.0%) VDD 0.33%, VSS 0.31%
   pass: static IR drop, pool: 0.47% (target at most 1.0%) VDD 0.47%, VSS 0.38%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.64% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.79% on VDD (target at most 2.0% a rail)
   pass: partition power in the top's drop analysis, lane: 50.7 mW given, 50.74 mW in build/signoff/asu_lane_revb/report.json (target the lane's own run within 0.05 mW)
   pass: partition power in the top's drop analysis, pool: 60.8 mW given, 60.80 mW in build/signoff/asu_pool_revb/report.json (target the pool's own run within 0.05 mW)
   pass: port register clock arrival from the mean of all levels, func_slow: 27.6 ps (u_lane2/req_valid$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 14.7 ps (u_lane1/u_config.cfg_done$_DFF_P_/CLK) (target at most 30 ps)
   check-targets_revC:
   pass: utilization (cells, taps and macros over the core), lane: 53.5% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.5% (target 43 to 47%)
   pass: SLVT share of cells, lane: 7.8% of 6425 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 18540 (target at most 35%)
   pass: SLVT share of cells, top: 6.9% of 10834 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.33% (target at most 1.0%) VDD 0.33%, VSS 0.31%
   pass: static IR drop, pool: 0.47% (target at most 1.0%) VDD 0.47%, VSS 0.38%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.64% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.79% on VDD (target at most 2.0% a rail)
   pass: partition power in the top's drop analysis, lane: 50.7 mW given, 50.74 mW in build/signoff/asu_lane_revc/report.json (target the lane's own run within 0.05 mW)
   pass: partition power in the top's drop analysis, pool: 60.8 mW given, 60.80 mW in build/signoff/asu_pool_revc/report.json (target the pool's own run within 0.05 mW)
   pass: port register clock arrival from the mean of all levels, func_slow: 27.7 ps (u_lane2/req_valid$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 14.6 ps (u_lane1/u_config.cfg_done$_DFF_P_/CLK) (target at most 30 ps)
   check-reserve_revA:
   sum reserve: lane, log in build/checks/reserve/lane.log
   loop     worst slack 226.9 ps, to u_counter.s11_sum[63]$_DFF_P_/D
   counter  worst slack 191.8 ps, to u_counter.s11_sum[63]$_DFF_P_/D
   member   worst slack 128.6 ps, to u_counter.s11_sum[29]$_DFF_P_/D
   all      worst slack 126.2 ps, from u_counter.s10_index[0]$_DFF_P_/QN to u_counter.s11_sum[14]$_DFF_P_/D
   sum reserve: PASS, every path into the counter sum register keeps at least 80 ps

make signoff
------------

The run's summary::

   (66 min)
   build                              pass
   asu_lane                           pass
   asu_pool                           pass
   asu                                pass
   asu_lane_revb                      pass
   asu_pool_revb                      pass
   asu_revb                           pass
   asu_lane_revc                      pass
   asu_pool_revc                      pass
   asu_revc                           pass
   check-timing, revision A           pass
   check-reset, revision A            pass
   check-reset-structure, revision A  pass
   check-scan, revision A             pass
   check-spares, revision A           pass
   check-targets, revision A          pass
   check-reserve, revision A          pass
   check-correlation, revision A      pass
   check-handoff-sdc, revision A      pass
   check-cases, revision A            pass
   check-timing, revision B           pass
   check-reset, revision B            pass
   check-reset-structure, revision B  pass
   check-scan, revision B             pass
   check-spares, revision B           pass
   check-targets, revision B          pass
   check-correlation, revision B      pass
   check-handoff-sdc, revision B      pass
   check-timing, revision C           pass
   check-reset, revision C            pass
   check-reset-structure, revision C  pass
   check-scan, revision C             pass
   check-spares, revision C           pass
   check-targets, revision C          pass
   check-correlation, revision C      pass
   check-handoff-sdc, revision C      pass
   signoff: PASS
