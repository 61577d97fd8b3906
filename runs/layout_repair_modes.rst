Repairs aimed at the sign-off modes
===================================

After the first signed-off run the lane kept only 0.03 ps of setup slack at
the slow corner, on its ``cfg_wdata`` inputs. This record follows that
figure to its cause and gives the run that fixed it. All figures of the
layouts are the layout's own timing on extracted wires; the sign-off figures
come from whole sign-off runs.

Cause
-----

The layout reads the flattened layout constraints, in which ``scan_en`` and
``test_mode`` are free, so that their buffer trees are built and the shift
paths get hold repair. No sign-off mode times ``scan_en`` at the functional
period: func holds it at 0 and shift runs at 10 ns. Yet with ``scan_en``
free, its paths into the clock gates' test enables (600 ps of input delay,
gates clocked up to 110 ps early) missed by about 20 ps and were the worst
paths that every setup repair saw.

A setup repair judges its steps by the worst slack and the total. With the
worst path on ``scan_en``, which no step could mend, a step that made
another path worse still counted as a gain. In the routed stage's repair of
the lane, on the layout of flow commit 4ceff2f:

- ``input1086``, the port buffer of ``cfg_wdata[5]``, went from ``BUFx2``
  to ``BUFx4`` (33.6 to 42.3 ps at the slow corner), and three more port
  buffers of ``cfg_wdata`` and ``cfg_addr`` went the same way. The path
  went from +9.4 to -1.3 ps in the layout's timing, and 0.03 ps at
  sign-off. The four hold buffers on it were all there before the repair
  and gave 27.7 ps of hold at the fast corner, where 10 ps was asked.
- Hold repair, which kept the test inputs free, put a buffer on the path
  from ``scan_in[1]`` to the first flop of chain 1 and took its setup slack
  from 10.8 to 3.8 ps. Hold repair keeps setup slack at or above 0 unless
  it is given a setup margin.

Fix
---

Every setup repair (placement, clock tree, global route and the routed
stage's repair) now holds ``scan_en`` and ``test_mode`` at 0 by case
analysis, as the func mode does, and lets them go afterwards. Every hold
repair keeps them free and is given the setup margin of 10 ps as well. The
placement report gives the worst setup slack both ways.

Variants of the lane's routed repair alone, from the same routed database
(worst setup slack at the slow corner with the test inputs held low, and
worst hold at the fast corner, in ps):

====================================================== ======= =====
Routed repair                                          Setup   Hold
====================================================== ======= =====
Test inputs free in both repairs (before)              -1.3    13.7
Setup repair with the test inputs held low             3.8     15.4
Same, and hold repair with the setup margin            10.8    15.4
Same, hold repair without it and setup repair again    10.8    15.4
====================================================== ======= =====

The third row is the fix, applied to every stage.

Results
-------

Layouts of flow commit 7b463af for the lane and the pool and 22a7048 for
the top (below), RTL 5dd6988, rebuilt from the floorplan. Worst setup slack
at placement (slow corner, ideal clocks) with the test inputs free and held
low, then the whole sign-off runs' slacks (func mode) and counts. Before is
the signed-off run of 8628cce (layouts of 4ceff2f).

============================================== =========== =========== ===========
Figure                                         Lane        Pool        Top
============================================== =========== =========== ===========
Placed setup, test inputs free (ps), before    16.6        22.0        -25.7
Placed setup, test inputs free (ps), after     -162.5      -306.1      -963.0
Placed setup, test inputs low (ps), before     21.0        62.9        -25.7
Placed setup, test inputs low (ps), after      40.1        61.4        34.2
Sign-off setup, slow corner (ps), before       0.03        35.8        37.7
Sign-off setup, slow corner (ps), after        16.9        74.3        65.1
Sign-off hold, fast corner (ps), before        13.2        13.7        11.8
Sign-off hold, fast corner (ps), after         14.8        9.4         12.2
Placed cells, before                           6,616       20,065      15,708
Placed cells, after                            6,356       18,736      16,337
Cell area (um2), before                        1,038.5     3,042.6     1,779.2
Cell area (um2), after                         1,012.6     2,917.9     1,818.7
============================================== =========== =========== ===========

With the test inputs free the placed slack now reads far worse, because no
repair works on the ``scan_en`` paths any more; no sign-off mode times
them. The pool's worst hold at the fast corner fell by 4.3 ps and now lies
on an input from ``req_width`` (9.4 ps); the cause was not traced. The top
places 629 more cells than before.

Top trim at both corners
------------------------

The first whole ``make signoff`` on the layouts of 7b463af failed one own
check: flat timing put lane 1's port registers 31.1 ps from the mean of all
levels at the fast corner (limit 30; 25.7 ps at the slow corner). The
lanes' own clock latency had fallen from 370.8 to 355.7 ps, since the
repairs after the tree no longer moved their clocks, and the top's trim,
which judged each partition at the slow corner alone, took no buffer for
lane 1: one buffer would have taken it from 10.6 ps early to about 10 ps
late there, while at the fast corner it stood 15.2 ps early and a buffer
moves it only about half as far.

The trim now judges a partition by the mean of its offsets from the top's
registers' mean at the slow and the fast corner (commit 22a7048). Lanes 0,
1 and 2 each took one buffer (offsets from -8.8, -12.9 and -8.5 ps to
+6.6, +2.6 and +7.6 ps); lane 3 (-2.9 ps) and the pool (-3.6 ps) kept
theirs. Flat timing on the sign-off run's parasitics of the new top, with
the partitions' runs as before:

=================================== ============ ============
Port registers from the mean        Slow corner  Fast corner
=================================== ============ ============
Before (4ceff2f)                    18.5 ps      20.8 ps
Layouts of 7b463af                  25.7 ps      31.1 ps
Trim at both corners (22a7048)      20.1 ps      21.6 ps
=================================== ============ ============

Revision B's reserve on the lane's counter sum register
(``make check-reserve`` on the sign-off run's parasitics) rose from 86.1 to
104.9 ps on the member table's path and from 107.8 to 134.4 ps on the
counters'.
