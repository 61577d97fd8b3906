Revision C on revision B's spares
=================================

Revision C adds the saturation flag in bit 8 of ``LANE_INFO`` (ASU
interface, Saturation flag) as a metal-only change on revision B's routed
lane (ASU plan, Revision C). You run it with ``make layout-lane-revc
THREADS=4``. The flow guide's section Metal-only changes describes the
stage.

The run below is on the spare-cell base in the build folder, with revision
B's change made on it, and on the mapping of commit 3518835. It replaces the
trial recorded earlier, whose figures were taken on another base.

The change
----------

The flag's register takes ``spare_00_flop`` beside the counter loop, which
keeps its clock leaf and its place in the scan chain. Three endpoints change:
the flag's data input, the data input of ``cfg_rdata[8]`` and that of
``cfg_error``. Their cones were cut at routed nets, mapped onto the spare
kinds and proved equal to revision C's netlist at all 3,888 endpoints. The
change moves 44 pins and makes 14 new nets.

===================== ========== ============== ==================================
Spare                 Kind       Place (um)     Logic
===================== ========== ============== ==================================
``spare_00_flop``     SDFHx1     66.5, 33.2     The flag
``spare_01_oai``      OAI21xp5   65.9, 37.3     The flag's set, from the carries
``spare_01_mux``      AOI22xp5   66.2, 37.3     The flag's data input
``spare_06_mux``      AOI22xp5   21.1, 52.9     The clear, from the address decode
``spare_06_aoi``      AOI21xp5   20.6, 52.9     The clear
``spare_06_or``       OR2x2      19.8, 52.9     The clear
``spare_06_nor``      NOR2xp33   19.2, 52.9     The flag's hold, with the reset
``spare_06_oai``      OAI21xp5   20.8, 52.9     The flag's hold and clear
``spare_06_buffer``   BUFx2      18.7, 52.9     The crossing to the loop
``spare_06_and``      AND2x2     19.4, 52.9     ``cfg_error``
``spare_02_or``       OR2x2      31.5, 14.3     The clear's write data and write
``spare_02_buffer``   BUFx2      30.5, 14.3     The crossing to ``spare_06_oai``
``spare_02_nor``      NOR2xp33   31.0, 14.3     The flag for the read data
``spare_02_aoi``      AOI21xp5   32.3, 14.3     ``cfg_rdata[8]``
``spare_02_inverter`` INVx1      30.3, 14.3     ``cfg_rdata[8]``
===================== ========== ============== ==================================

The first run took 17 gates and the flop from ``spare_00`` to ``spare_02``.
This one takes 14 gates and the flop, and ``spare_00`` keeps all its gates.

Cause of the misses
-------------------

In the first run the flag's data input missed setup by 519.8 ps and
``cfg_error``'s by 338.4 ps. The mapping chose its cut points and its spares
by wire length alone. The clear was read from ``net1884`` (``remap2155``,
1048 ps into the cycle), which the cheapest chain of ANDs took because it
covers most of the clear's cases. It then passed three gates beside the
response registers, and the last of them, an ``OAI21xp5``, drove the 54 um net
to the loop with no buffer:

::

     2   10.8  174.5  119.1 1048.7 ^ remap2155/Y (AO331x1_ASAP7_75t_R)
     1    0.6   42.7   43.9 1092.6 v spare_02_nand/Y (NAND2xp5_ASAP7_75t_R)
     1    0.8   17.8   44.7 1137.3 v spare_02_or/Y (OR2x2_ASAP7_75t_R)
     1   27.5  839.3  351.4 1488.7 ^ spare_02_oai/Y (OAI21xp5_ASAP7_75t_R)
     1    0.6  157.1  178.8 1667.5 v spare_00_mux/Y (AOI22xp5_ASAP7_75t_R)
                              -519.8   slack (VIOLATED)

The address decode and ``cfg_error`` do not lie beside the response
registers but near (24, 52) um, 40 um from ``spare_02``. The error logic
therefore took spares at the loop, and its taps on ``_08540_`` and the decode
net ``_02926_`` loaded those nets with long wires (16 to 18 fF), which slowed
them for the other paths too.

The fix
-------

The mapping is timed now, in four steps:

- A layout step writes the arrival of every routed net of the base at the
  slow corner (``base_arrivals.txt``). The cone goes to synthesis with those
  arrivals as input delays, so that the late inputs enter next to the
  outputs.
- Among the chains of routed nets that cost the fewest gates, the one with
  the shallowest nets is kept.
- Spares are placed by the estimated arrival at each endpoint as well as by
  wire, so that a path that crosses between clusters twice costs twice.
- A long new net may be driven by an ``OR2x2`` with its other input on the
  tie where no spare buffer is free, since its drive equals the buffer's.

The change may also take ``spare_06``, the grid cluster at (21.4, 52.9) um
beside the address decode and ``cfg_error``. The clear is now built there
from ``net1893`` (``remap2142``, 904 ps in the base) and crosses to the loop
once, from ``spare_06_buffer``.

Wires
-----

The route session held 7,177 nets as fixed metal and routed the 32 changed
ones with no violation. The comparison of revision B's and revision C's final
DEF found cells, fill, pins, supplies and every other net unchanged:

::

    held wires: 7195 nets before, 7209 after; 7177 with the same wiring, 32 rerouted, 8 of them only by new wire beside the old, 18 reconnected
    held wires: PASS, every other net keeps its pins and wiring

Timing
------

Slack is the layout's own on its extracted wires, setup at the slow corner
with the test inputs low and hold at the fast corner. The loop's reserve is
lifted as for revision B.

============================================= ======== ========== ========
Figure (ps)                                   Base     First run  Now
============================================= ======== ========== ========
Loop into the sum register, from the loop     117.8    109.8      113.2
From the member table                         91.1     84.0       87.9
From the counter banks                        96.2     90.3       87.9
From any start                                59.8     51.0       55.7
Hold into the sum register                    58.1     58.0       57.5
Flag's data input, setup (the clear)          tied     -519.8     -19.8
Flag's set path, setup                        tied     not timed  20.9
Flag's data input, hold                       tied     89.2       96.3
``cfg_error`` data input, setup               94.1     -338.4     40.1
``cfg_rdata[8]`` data input, setup            132.9    76.4       82.9
Worst hold of the lane, fast corner           8.6      8.4        8.6
============================================= ======== ========== ========

The flag's set path runs from the carries through ``spare_01_oai`` and
``spare_01_mux``. Its worst path is still the clear:

::

     2    2.4   29.8   42.9  913.2 v remap2142/Y (AO331x1_ASAP7_75t_SL)
     1    0.8   38.6   31.8  945.0 ^ spare_06_mux/Y (AOI22xp5_ASAP7_75t_R)
     2    1.2   16.6   38.5  983.5 ^ spare_06_or/Y (OR2x2_ASAP7_75t_R)
     1    0.8   36.9   19.9 1003.5 v spare_06_oai/Y (OAI21xp5_ASAP7_75t_R)
     1   18.9  117.7   72.8 1076.3 v spare_06_buffer/Y (BUFx2_ASAP7_75t_R)
     1    1.4   73.9   89.0 1165.3 ^ spare_01_mux/Y (AOI22xp5_ASAP7_75t_R)
                              -19.8   slack (VIOLATED)

The address register is clocked at 404 ps on a gated branch and the spare
flop at 302 ps on an ungated leaf, so the clear has 242 ps from
``remap2142`` for three gates, the 60 um crossing and the last gate.

Sign-off
--------

``signoff run signoff/asu_lane_revc.toml --only
frozen,equiv,rtl,slack,routing,goals`` gave SIGNOFF FAIL:

============ ====== ==============================================================
Check        Result Items
============ ====== ==============================================================
``frozen``   PASS   7 of 7, base layers included, no cell added, removed, moved or
                    resized, 32 nets rerouted
``equiv``    PASS   6 of 6
``rtl``      PASS   7 of 7
``routing``  PASS   6 of 6, no router violation
``slack``    FAIL   35 of 36: func setup at SS -19.0 ps, ``u_config.addr_q[1]`` to
                    ``spare_00_flop/D``, the only endpoint of 3,527 that misses
``goals``    ERROR  1 of 2: the die area is measured by the placement check, which
                    this selection leaves out. A run of ``placement,goals`` passed
                    placement (die 8,189.4 um2) and missed the other goal's
                    figure, which the frozen check measures.
============ ====== ==============================================================

Hold is 9.6 ps or more at every corner, both modes.

What failed on the way
----------------------

- Keeping the shallowest chain even at one more gate than the cheapest took
  33 routed nets and more gates of one kind than the three clusters hold.
- With the first three clusters alone, the flag came to -16.1 ps but
  ``cfg_error`` stayed at -230.1 ps, because its logic found no free gate
  nearer than the loop.
- Barring ``NOR2xp33`` from the cone moved ``cfg_error``'s logic to
  ``spare_06`` (+37.5 ps) but sent the clear through ``spare_02`` twice
  (-41.1 ps).
- Input delays from logic depth read ``net1893`` as early (depth 7, 315 ps)
  and the carries as late (945 ps). The base's arrivals correct that, though
  on this change both gave the same cone. Tighter constraints (40 and 80 ps
  after the latest input rather than 150) gave a cone that missed by 241 ps.
- A stronger weight on the estimated arrivals (12 and 30 against 4) left
  the assignment as it was.

Open
----

- The flag's data input misses setup by 19.8 ps, and the goal is 20 ps of
  margin. The next steps are to place the flag's hold gates beside the loop,
  which the moves of single gates do not reach, and to time the mapping on
  the layout's own delays rather than on estimates.
- ``spare_06`` is a grid cluster, not one of those that the lane's settings
  place for such changes.
- ``make revc-equiv-final`` ended inconclusive after 316 s. The checker
  left the spare flops unpaired, suspected registers stored inverted at the
  memories' enables, and found neither a difference nor a proof. The sign-off
  ``rtl`` check, which proves the final netlist against the RTL and
  simulates it where the proof is incomplete, passed. Whether the first run
  gives the same verdict was not checked.

On the base of this checkout
----------------------------

The runs above were made on an earlier spare base, whose configuration
cluster stood beside the unit's response registers. That cluster pushed
the configuration unit's input registers apart and broke the lane's port
register skew in sign-off, so the base now has it amid the configuration
unit, at (28.6, 42.9) um, and the grid clusters are numbered otherwise. On
this base the change may take ``spare_00`` to ``spare_02``, ``spare_04``
(26.0, 4.6 um), ``spare_09`` (20.6, 52.9 um) and ``spare_11`` (32.0, 4.9
um), the clusters beside the loop and beside the unit's decode, error and
response registers.

The first mapping on this base (commit 95f8611) took the flop and 18 gates
and missed setup at ``cfg_error`` by 31.2 ps in sign-off, the only one of
3,529 endpoints. It gated the error register's old data input, the output
of ``remap1921`` (an ``AO22x1``, 1,084 ps into the cycle at the slow
corner), through a ``NOR2xp33`` and an ``AOI21xp5``, 63 ps in series:

::

     1    1.7352    0.0285    0.0625    1.1456 v remap1921/Y (AO22x1_ASAP7_75t_R)
     1    0.6931    0.0391    0.0301    1.1757 ^ spare_09_nor/Y (NOR2xp33_ASAP7_75t_R)
     1    1.6220    0.0714    0.0325    1.2082 v spare_09_aoi/Y (AOI21xp5_ASAP7_75t_R)
                                       -0.0312   slack (VIOLATED)

``remap1921`` is the register's enable mux: its ``A`` pair holds the old
value and its ``B`` pair takes ``finish_error`` (``net1815``, 916 ps) when
the enable is high. Revision C only clears ``finish_error`` for a write to
``LANE_INFO``, so the change belongs on ``B2``.

The fix
~~~~~~~

The mapping now also tries the input pins of each changed endpoint's old
driver. For each pin it works out, from the signatures, what that pin would
have to carry for the endpoint to take its new function, and looks for the
pin's own net ANDed or ORed with a tree of routed nets that switch no later
than it, or with a net of revision C's netlist built from its own cone. The
pin with the earliest estimated arrival at the endpoint wins where it beats
the endpoint's own. The first try searched three levels down along nets of
one load, which took ``remap2022/A1`` (634 ps) but needed a decode net that
switches at 948 ps, whose 17 fF of new wire slowed the state register by
105 ps (-74.4 ps). Trees were then held to nets no later than the pin, and
the levels below the driver, where the signatures let wrong trees through
for 20 rounds without a proof, were dropped. Now ``cfg_error`` takes its
change at ``remap1921/B2`` through four gates over ``write_q``, the address
decode (``_02926_``, ``_02927_``) and ``addr_q[8]``.

The first run of that mapping then failed the sign-off command's slew limit
at two gates that read the flag: the flop's ``QN``, which also drives its
scan wire, reached a ``NOR2xp33`` 40 um away with 0.374 ns (limit 0.32).
The gates that read a new register's spare flop are now driven from a spare
buffer beside the flop (``spare_00_buffer``, 2.7 um away) when they lie over
20 um from it.

The third fault showed only in the flat timing of revision C: the port
registers of lane 3 were clocked 38.1 ps from the mean of all levels (limit
30 ps, 29.7 ps in revisions A and B), with the lane's fast-corner hold down
from +10.0 to +5.5 ps. A new net, ``eco_spare_00_or_Y``, ran 34 um on M5
on the track beside ``clknet_leaf_0__01955_``, the clock leaf of the port
registers ``req_pointer`` and ``req_width``, whose wires are held. Its
coupling raised the leaf from 8.13 to 10.60 fF and the registers' arrival
by 9 ps. The route now gives the changed nets a spacing rule on M4 to M7.
With one free track (a spacing of one pitch) the leaf was back at 8.14 fF,
but another new wire ran 15 um on M5 two tracks from ``_01955_``, the
gated clock above that leaf, which rose from 4.89 to 5.14 fF, and the flat
spread was 30.2 ps. With two free tracks (0.096 um on M4 and M5, 0.128 um
on M6 and M7) it reads 4.90 fF and the flat spread is 29.7 ps, as in
revisions A and B. The rule comes off the nets before the session writes
them, and the splice takes its name off their wires, so the DEF keeps the
base's own rules.

The change
~~~~~~~~~~

``make layout-lane-revc THREADS=4`` took the flop and 19 gates:

============= ==================================================================================
Cluster       Spares taken
============= ==================================================================================
``spare_00``  ``flop`` (the flag), ``buffer`` (the flag to the far gates), ``inverter``, ``or``
``spare_01``  ``mux``, ``oai`` (the flag's set and hold)
``spare_02``  ``aoi``, ``buffer``, ``inverter``, ``nand``, ``nor``, ``oai``
``spare_04``  ``buffer``, ``nor``
``spare_09``  ``aoi``, ``inverter``, ``mux``, ``nor``
``spare_11``  ``aoi``, ``nor``
============= ==================================================================================

It moves 55 pins and makes 19 new nets. The route held 7,063 nets and
rerouted 40 (6 of them only by new wire beside the old, 21 reconnected).
The wire comparison and the proof pass:

::

    held wires: 7084 nets before, 7103 after; 7063 with the same wiring, 40 rerouted, 6 of them only by new wire beside the old, 21 reconnected
    held wires: PASS, every other net keeps its pins and wiring
    spare proof: PASS, 3888 endpoints proved equal over 2086 cut points

Slack, the layout's own on its extracted wires, setup at the slow corner
with the test inputs low and hold at the fast corner. The middle column is
the mapping of commit 95f8611, the last the pin substitution, the buffer
beside the flag's flop and the spacing rule of two tracks:

================================================ ======== =========== ========
Figure (ps)                                      Base     95f8611     Now
================================================ ======== =========== ========
Loop into the sum register, from the loop        155.7    147.8       148.1
From any start                                   73.5     64.5        66.4
Hold into the sum register                       57.2     57.2        57.2
Flag's data input (the set path), setup          tied     20.3        21.3
Flag's data input, hold                          tied     92.1        90.0
``cfg_error`` data input, setup                  94.8     -31.2       61.4
``cfg_rdata[8]`` data input, setup               149.2    60.6        70.0
Worst setup of the lane, slow corner             30.7     -31.2       20.3
Worst hold, fast corner                          10.0     7.7         9.9
================================================ ======== =========== ========

On the relaid base
------------------

The mended RTL relaid the lane (run record "Clock slew round the lane's
memory columns"), and revision B's change was remade on it. The mapping of
commit d06655d, run unchanged on that base, missed setup at
``cfg_rdata[8]`` by 109.1 ps:

::

     3   26.9  222.7  107.1  907.6 ^ _06470_/Y (AND2x2_ASAP7_75t_R)
     1    1.2   77.4  121.0 1028.5 v spare_00_aoi/Y (AOI21xp5_ASAP7_75t_R)
     1    0.5   28.5   25.2 1053.7 ^ spare_00_inverter/Y (INVx1_ASAP7_75t_R)
     1   22.4  188.5   73.0 1126.7 ^ spare_00_buffer/Y (BUFx2_ASAP7_75t_R)
     1    4.1   68.3  158.1 1284.8 ^ _06495_/Y (OR3x1_ASAP7_75t_R)
                              -109.1   slack (VIOLATED)

The read data's two new gates stood beside the counter loop, 40 um from
both the address decode (``_06470_``, 907 ps) and ``cfg_rdata[8]`` at
(29.2, 6.2) um, while ``spare_10`` stood 3 um from that register. Three
causes: the mapping's path cost timed a routed net by its logic depth, not
by the base's arrival that the layout step already writes; it let a new gate
tap a routed net at its farthest load as if the signal were there at the
driver's time; and the list of clusters by name, chosen for the old base's
placement, left out ``spare_08`` and ``spare_10``, which now stand beside the
decode and the response registers. With the base's arrivals alone and the old
list the miss was -129.5 ps. With the tap reached along the net's own wire
as well, the mapping still took the same spares (its slack was not read).
Opening every cluster gave +31.3 ps in the layout's timing (commit
14c240a), but the sign-off command's slew check then read 412 ps at the
slow corner (limit 320) on the four loads of the lane's reset register: the
flag took that reset at the register's own output, 44 um away beside the
counter loop, and the register, a weaker cell than a buffer, drove the
longer net. The mapping now counts the new wire by which a spare gate taps
a routed net that such a cell drives (commit 99dee0d), and the reset meets
its gate near the register. That gave the mapping below.

============= ==============================================================
Cluster       Spares taken on the relaid base
============= ==============================================================
``spare_00``  ``flop`` (the flag), ``oai``
``spare_01``  ``buffer``, ``inverter``, ``oai``
``spare_02``  ``and``, ``aoi``, ``buffer``, ``inverter``, ``nand``, ``nor``, ``oai``, ``or``
``spare_08``  ``aoi``, ``inverter``, ``nor``, ``oai``
``spare_10``  ``buffer``, ``inverter``
============= ==============================================================

It moves 53 pins and adds 18 nets. Of the 38 nets that change, 13 keep
their wires to branch from and 7 are cleared for the router; the route held
7,215 nets as fixed metal and left no violation. The wire comparison and
the proof (3,888 endpoints over 2,085 cut points) pass.

============================================= ======== ============ ============ ========
Figure (ps)                                   Base     Old mapping  Any cluster  Now
============================================= ======== ============ ============ ========
Loop into the sum register, from the loop     157.8    153.0        153.1        155.3
From any start                                79.0     74.2         74.2         76.3
Flag's data input, setup                      tied     33.2         31.3         21.0
``cfg_error`` data input, setup               92.4     91.7         92.1         85.5
``cfg_rdata[8]`` data input, setup            173.9    -109.1       169.1        74.4
Worst setup of the lane, slow corner          31.7     -109.1       31.3         21.0
Worst hold, fast corner                       10.1     10.1         10.2         10.2
============================================= ======== ============ ============ ========

The figures are the layout's timing with the test inputs low. The base
column is revision B's relaid lane; the old mapping is that of commit
d06655d, the next column that of commit 14c240a, and the last that of
commit 99dee0d, as ``make signoff`` on a clean checkout of that commit
rebuilt it. The release run on commit d28c5c1 rebuilt the same DEF file.
