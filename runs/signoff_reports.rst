Sign-off report excerpts
========================

Short excerpts of the ``make signoff`` run on a clean checkout of commit
e3e9b22. Written by ``scripts/signoff_excerpts.py`` from the run's logs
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

The checks of asu, without the notes that the command prints under them::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    12 of 12 items passed, 113 s
   PASS  rtl          6 of 6 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  slack        42 of 42 items passed, 126 s
   PASS  corners      11 of 11 items passed, 126 s
   PASS  placement    4 of 4 items passed, 127 s
   PASS  bench        11 of 11 items passed, 204 s
   PASS  grid         7 of 7 items passed, 262 s
   PASS  gatesim      14 of 14 items passed, 606 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  exceptions   3 of 3 items passed, 636 s
   PASS  constrained  19 of 19 items passed, 636 s
   PASS  routing      6 of 6 items passed, 648 s
   PASS  coverage     3 of 3 items passed, 657 s
   PASS  sdc          21 of 21 items passed, 658 s
   PASS  macros       11 of 11 items passed, 662 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 788 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  ir           2 of 2 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s

The checks of asu_revb, without the notes that the command prints under them::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  corners      11 of 11 items passed, 156 s
   PASS  placement    4 of 4 items passed, 161 s
   PASS  design       14 of 14 items passed, 169 s
   PASS  frozen       6 of 6 items passed, 179 s
   PASS  crossings    12 of 12 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 290 s
   PASS  sdc          21 of 21 items passed, 305 s
   PASS  bench        12 of 12 items passed, 306 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  macros       11 of 11 items passed, 349 s
   PASS  gatesim      16 of 16 items passed, 374 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  power        4 of 4 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 946 s
   PASS  lvs          7 of 7 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2076 s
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
func   SS     17.7        31.6        78.4        18.8        39.8        35.7
func   TT     109.9       18.9        156.6       13.8        208.1       20.5
func   FF     150.4       7.6         200.2       8.6         269.7       12.3
shift  SS     3413.7      21.8        3307.5      18.8        683.5       35.7
shift  TT     3580.5      18.9        3518.9      13.8        756.3       20.5
shift  FF     3665.4      7.6         3626.6      8.6         793.1       12.3
====== ====== =========== =========== =========== =========== =========== ===========

Revision B:

====== ====== =========== =========== =========== =========== =========== ===========
Mode   Corner Lane setup  Lane hold   Pool setup  Pool hold   Top setup   Top hold
====== ====== =========== =========== =========== =========== =========== ===========
func   SS     17.7        31.6        78.4        18.8        39.8        35.7
func   TT     109.9       18.9        156.6       13.8        208.1       20.5
func   FF     150.4       7.6         200.2       8.6         269.7       12.3
shift  SS     3413.7      21.8        3307.5      18.8        683.5       35.7
shift  TT     3580.5      18.9        3518.9      13.8        756.3       20.5
shift  FF     3665.4      7.6         3626.6      8.6         793.1       12.3
====== ====== =========== =========== =========== =========== =========== ===========


Static drop
-----------

From each level's ``ir/VDD.log`` and ``ir/VSS.log``::

   asu_lane      VDD  total power 5.06e-02 W  worst drop 3.00e-03 V  0.43 %
   asu_lane      VSS  total power 5.06e-02 W  worst drop 2.84e-03 V  0.41 %
   asu_pool      VDD  total power 6.04e-02 W  worst drop 2.79e-03 V  0.40 %
   asu_pool      VSS  total power 6.04e-02 W  worst drop 2.80e-03 V  0.40 %
   asu           VDD  total power 2.65e-01 W  worst drop 2.19e-03 V  0.31 %
   asu           VSS  total power 2.65e-01 W  worst drop 1.94e-03 V  0.28 %
   asu_lane_revb VDD  total power 5.06e-02 W  worst drop 3.00e-03 V  0.43 %
   asu_lane_revb VSS  total power 5.06e-02 W  worst drop 2.84e-03 V  0.41 %
   asu_pool_revb VDD  total power 6.04e-02 W  worst drop 2.79e-03 V  0.40 %
   asu_pool_revb VSS  total power 6.04e-02 W  worst drop 2.80e-03 V  0.40 %
   asu_revb      VDD  total power 2.65e-01 W  worst drop 2.19e-03 V  0.31 %
   asu_revb      VSS  total power 2.65e-01 W  worst drop 1.94e-03 V  0.28 %

Own checks
----------

Targets of both revisions and revision A's reserve, from
``check-targets_revA.log``, ``check-targets_revB.log`` and ``check-reserve_revA.log``::

   check-targets_revA:
   pass: utilization (cells, taps and macros over the core), lane: 53.0% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.1% (target 43 to 47%)
   pass: SLVT share of cells, lane: 4.7% of 5957 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 17402 (target at most 35%)
   pass: SLVT share of cells, top: 7.9% of 10575 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.43% (target at most 1.0%) VDD 0.43%, VSS 0.41%
   pass: static IR drop, pool: 0.40% (target at most 1.0%) VDD 0.40%, VSS 0.40%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.74% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.71% on VDD (target at most 2.0% a rail)
   pass: port register clock arrival from the mean of all levels, func_slow: 17.3 ps (u_pool/g_request[3].u_request.context_s12[17]$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 23.6 ps (u_pool/g_request[3].u_request.context_s12[17]$_DFF_P_/CLK) (target at most 30 ps)
   check-targets_revB:
   pass: utilization (cells, taps and macros over the core), lane: 53.1% (target 50 to 54%)
   pass: utilization (cells, taps and macros over the core), pool: 46.1% (target 43 to 47%)
   pass: SLVT share of cells, lane: 5.8% of 6026 (target at most 35%)
   pass: SLVT share of cells, pool: 0.2% of 17402 (target at most 35%)
   pass: SLVT share of cells, top: 7.9% of 10575 (target at most 35%)
   pass: north edge over height, top: 350.946 / 233.604 = 1.5023 (target 1.5 within 0.005)
   pass: channel width, top: widest 12.000 um (u_pool south to die edge) (target at most 12 um)
   pass: pin edges and order, top: 1509 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: pin edges and order, lane: 192 pins, 0 misplaced (target the plan's edges)
   pass: pin edges and order, pool: 1341 pins, 0 misplaced (target the plan's edges, action_data in bit order from west)
   pass: static IR drop, lane: 0.43% (target at most 1.0%) VDD 0.43%, VSS 0.41%
   pass: static IR drop, pool: 0.40% (target at most 1.0%) VDD 0.40%, VSS 0.40%
   pass: static IR drop, top: 0.31% (target at most 1.0%) VDD 0.31%, VSS 0.28%
   pass: static IR drop, top and partition together, top + lane: 0.74% on VDD (target at most 2.0% a rail)
   pass: static IR drop, top and partition together, top + pool: 0.71% on VDD (target at most 2.0% a rail)
   pass: port register clock arrival from the mean of all levels, func_slow: 17.3 ps (u_pool/g_request[3].u_request.context_s12[17]$_DFF_P_/CLK) (target at most 30 ps)
   pass: port register clock arrival from the mean of all levels, func_fast: 23.6 ps (u_pool/g_request[3].u_request.context_s12[17]$_DFF_P_/CLK) (target at most 30 ps)
   check-reserve_revA:
   sum reserve: lane, log in build/checks/reserve/lane.log
   loop     worst slack 195.5 ps, to u_counter.s11_sum[57]$_DFF_P_/D
   counter  worst slack 141.1 ps, to u_counter.s11_sum[57]$_DFF_P_/D
   member   worst slack 112.4 ps, to u_counter.s11_sum[13]$_DFF_P_/D
   all      worst slack 102.5 ps, from stage_length[98]$_DFF_P_/QN to u_counter.s11_sum[13]$_DFF_P_/D
   sum reserve: PASS, every path into the counter sum register keeps at least 80 ps

make signoff
------------

The run's summary::

   build                              pass
   asu_lane                           pass
   asu_pool                           pass
   asu                                pass
   asu_lane_revb                      pass
   asu_pool_revb                      pass
   asu_revb                           pass
   check-timing, revision A           pass
   check-reset, revision A            pass
   check-scan, revision A             pass
   check-targets, revision A          pass
   check-reserve, revision A          pass
   check-cases, revision A            pass
   check-timing, revision B           pass
   check-reset, revision B            pass
   check-scan, revision B             pass
   check-targets, revision B          pass
   signoff: PASS
