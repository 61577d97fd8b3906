Top grid, port-register clocks and revision B's reserve
=======================================================

Three items stood open after the first full pass: the top's static drop
(3.2% on VDD, 2.9% on VSS, limit 1%), the spread of the clock arrival at
the port registers of all levels in flat timing (32.9 ps, limit 30 ps), and
revision B's reserve on the paths into the lane's counter sum register
(26 ps on the member table's path, 84 ps on the counters', 80 ps needed).
The pool was not rebuilt: none of the changes below reaches its flow.

Top grid
--------

The sign-off drop check of the top's run at 9d280a6 showed where the drop
arose. Each lane's current entered at the middle of each of its M5 supply
straps and at the short pieces at their ends, and about 2.5 mA per strap
then ran 2 um along the lane's 0.12 um M5 strap to the nearest M6 strap of
the top (8.64 um pitch, placed without regard to the lane): 19 mV of the
22.5 mV of drop. The pool's current entered the same way at the middles of
its M6 straps, 0.8% below its supply.

Grid variants were judged on the top's floorplan by an OpenROAD analysis set
up as the sign-off command's drop check sets up its own (the same layer and
via resistances, each partition at its run's power, the M7 pins as the
sources); on the old grid it gave the sign-off run's 3.21% and 2.95%
exactly. Worst drop, VDD and VSS:

============================================================== ======= =======
Grid over the lanes and the pool                               VDD     VSS
============================================================== ======= =======
Before: M6 every 8.64 um, M7 every 10.8 um                     3.21%   2.95%
M6 pairs on each lane every 8.235 um from its south edge       1.52%   0.97%
Same, core M7 every 5.4 um                                     1.02%   0.60%
M6 pairs across the lane's middle (0.576 um), core M7 5.4 um   0.93%   0.57%
M7 pairs every 4.32 um over each lane, as pins; core M7 on     0.39%   0.37%
the pool's edges and middle (10.56 um)
As built: M6 pairs (0.288 um) at both ends and the middle of   0.31%   0.28%
the lane straps, M7 pairs on every lane M5 pair, core M7 on
the pool's edges and middle; pitches from the partitions' pins
============================================================== ======= =======

Denser M7 alone (2.7 um) still left 0.76%: the drop sat in the lane's own
straps, between the points where the current enters them and the nearest
top strap. The grid as built keeps the M6 straps and vias of the grid
before, so no new via arrangement comes into the deck.

Clock arrival at the port registers
-----------------------------------

The lane's new clock (below) raised its own latency from 355 to 371 ps, and
flat timing on the layout's own views then put the top's match registers of
lane 2 35.8 ps after the mean of all port registers. Each step, on the
top's layout views:

============================================================ =============== ==========
Top tree                                                     Furthest (ps)   Flat check
============================================================ =============== ==========
Trunk and pads as before, on the new lane                    35.8            FAIL
Trim buffers at the partition pins on the repaired tree      29.3            pass
Late clock gates to earlier taps, late leaves upsized        30.5            FAIL
Tree builder's skew limit 15 ps (its default is 89 ps)       14.9            pass
============================================================ =============== ==========

The registers behind the match and configuration clock gates came 25 to
30 ps after the others, because the tree builder took each gate's clock pin
as one sink and the gate's own buffers came on top. With the limit of 15 ps
the builder balanced the gated branches better, and the top's registers
spread from 582 to 611 ps at the slow corner after routing, against 597 to
633 ps. Its message CTS-0911 says that the 49 ps that it keeps back for
legalizing and routing take up the whole limit, and that about 60 ps would
leave room; no run with 60 ps was made.

Revision B's reserve
--------------------

The routed lane's member table and counters were clocked 50 ps before the
registers' mean, but the sum register sits behind its own clock gate, which
put its clock about as early, so the macros gained nothing. The member
table now leads by 120 ps and the counters' read port by 90 ps; the paths
into those macros keep over 250 ps of setup.

With the leads alone the member path fell to 18.4 ps at sign-off: repair
left it alone, as it had slack, and placement lengthened it. From the tree
on, the lane's layout constraints give the paths into the sum register
80 ps less than the period. With that also in the placer's repair, the
selector's population-count path ended 5.2 ps short after routing, so
placement leaves it out.

Runs
----

Flow figures on extracted wires with the test inputs held low; the reserve
is the worst path into the sum register at the slow corner
(``make check-reserve``), on the layout's own parasitics unless marked.

===== ================================ ====== ===== ====== ======== ===================
Level Run                              WNS    Hold  Area   Reserve  Commit
===== ================================ ====== ===== ====== ======== ===================
Lane  Memory leads 120 and 90 ps       0      13.7  53.5%  18.4 *   none
Lane  Reserve in every repair          -5.2   11.8  54.0%  104.7    4ca0224
Lane  Reserve from the tree on         -1.3   13.7  53.8%  86.1 *   4ceff2f
Top   Grid on the partitions' straps   0      12.5  81.1%           none
Top   Trim, gates and leaves           0      12.1  81.0%           none
Top   Skew limit 15 ps                 0      11.8  81.0%           4ceff2f
===== ================================ ====== ===== ====== ======== ===================

\* on the sign-off run's parasitics. The lane's -1.3 ps is an input path
from ``cfg_wdata`` whose hold buffers for the fast corner take the slow
corner's setup; the sign-off run read it at +0.03 ps.
