Top to routed GDS
=================

``make layout-top`` took the top (``asu``) from its netlist to a routed,
filled GDS with the partitions' GDS merged in. It places the four lanes and
the pool from their routed views (LEF abstract and Liberty at each corner).

Balancing the partitions against the top's registers
----------------------------------------------------

The partitions build their trees to one insertion delay, so the top must
clock its own registers that much later than the partitions' clock pins.
Built in one go, with the partition pins as sinks, the tree builder balanced
each pin by its view's clock tree paths, and spent the 400 ps of delay that
the top's registers need in its branches. On the lane netlist with
``MAX_GROUP`` at 64 that put the partitions' registers between 8 ps before
and 34 ps after the top's registers (mean against mean), and on the netlist
with ``MAX_GROUP`` at 80 between 51 and 24 ps before them, with 112 ps of
skew among the top's own registers.

A second try rebuilt the tree with a latency set on each partition pin,
until the offsets were within 10 ps. The rounds swung from +39 to -44 ps
before they met, and the repairs then saw hold misses of 102 ps at the
input ports, because the pad buffers, all put at the port, moved when they
were legalized and the register clock moved with them. That try was dropped.

The tree is now built on the top's registers alone. The partitions' clock
pins hang on a trunk of their own from the clock port, which the tree
builder balances, and buffers in front of the earlier pins even the
partitions out. Buffers in front of the registers' tree then delay it until
the registers' mean meets the partitions'. Every pad buffer is legalized
before it is measured, and the last one is sized to come nearest.

========================================= =========== =========== ===========
Figure, slow corner, routed               One tree    One tree    Trunk and
                                          (64)        (80)        pads (80)
========================================= =========== =========== ===========
Partitions against the top's mean (ps)    -8 to +34   -51 to -24  -18 to -8
Top register skew (ps)                    39          112         38
Port registers, farthest from mean (ps)   22          57          20
========================================= =========== =========== ===========

At the fast corner the partitions are within 1 ps of the top's registers.
Because the partitions' latency (346 to 372 ps) is carried by the top's
registers, those are clocked 628 ps after the port at the slow corner.

Results
-------

Slow corner for setup, fast corner for hold, on extracted wires, with the
partitions by their routed views. The functional figures hold ``scan_en``
and ``test_mode`` low, the layout figures leave them free.

::

    timing slow: setup wns -29.8 tns -261.1, hold worst 22.6 tns 0.0 (ps)
    timing fast: setup wns 0.0 tns 0.0, hold worst 11.7 tns 0.0 (ps)
    timing slow, test inputs low: setup wns 0.0 tns 0.0, hold worst 22.6 (ps)
    timing fast, test inputs low: setup wns 0.0 tns 0.0, hold worst 11.7 (ps)
    clock clk registers: 1683, slow 609.3 to 647.5 ps (mean 627.9, skew 38.3), fast 288.3 to 327.2 ps (mean 301.2, skew 38.8)
    clock hclk registers: 93, slow 112.5 to 116.3 ps (mean 114.6, skew 3.8), fast 47.1 to 53.5 ps (mean 51.1, skew 6.4)
    clock partition u_pool/clk: pin 263.8 + own 346.3 = 610.1 ps at slow (-17.8 from the top's mean), 300.2 ps at fast (-0.9)
    route: 0 violations left by the router
    area: die 350.946 x 233.604 um (81982 um2), core 350.082 x 232.740 um (81478 um2)
    area: cells 2058 um2, taps 161 um2, macros 64033 um2, utilization 81.3%

At each corner, final layout:

=============================== ============ ============ ============ ============
Constraints                     Setup WNS    Setup TNS    Worst hold   Worst hold
                                slow (ps)    slow (ps)    slow (ps)    fast (ps)
=============================== ============ ============ ============ ============
Functional (test inputs low)    0            0            22.6         11.7
Layout (test inputs free)       -29.8        -261.1       22.6         11.7
=============================== ============ ============ ============ ============

Setup at the fast corner is met (WNS and TNS 0).

=================================== ======
Figure                              Final
=================================== ======
Setup WNS, functional (ps)          0
Setup TNS, functional (ps)          0
Worst hold, fast, functional (ps)   11.7
Setup WNS, layout constraints (ps)  -29.8
Worst hold, fast, layout (ps)       11.7
Global routing overflow             0
Router violations                   0
Utilization (partitions as macros)  81.3%
=================================== ======

The layout constraints miss by 29.8 ps into the fabric domain, on the
``set_max_delay`` of 889 ps that bounds ``scan_en`` and ``test_mode`` there
(``u_ahb.ahb_hreadyout``). Both are constant in the sign-off modes. The
stages took 77 s on 8 threads, with the GDS merge about 20 s more.

After the tree, and again after global routing, the top's repairs read hold
misses of up to 99 ps at the match inputs, which the routed ECO stage
settles. The tree stage's clock arrivals once ran about 60 ps later than a
fresh session read from the saved database. Commit 9d280a6 fixed that, and
the record of the hold buffers (Hold buffers and the clocks that the
repairs read) shows the two readings equal. The same record gives the
other causes of the top's hold buffers and how they were taken back.

Scan chains
-----------

The top's own chains hold 559, 559 and 559 core-domain flops and 87
fabric-domain flops (chain 3). The plan asks the four chains of a level to
differ by one flop at most, which chain 3 cannot do while it holds the
fabric domain alone. Chains 4 to 23 run through the partitions, and the
record in ``build/layout/top/scan_chains.txt`` lists their flops under the
partition's instance name.

Not checked
-----------

No sign-off run, flat timing or scan shift simulation has been made on this
layout. The partitions are timed by their views, so paths inside them are
left out, and every memory path rests on typical-only views.

Placed cells by kind
--------------------

The clean run of commit bf93240 (RTL 5dd6988) placed 16,337 cells in the
top, against 4,734 from synthesis. ``scripts/cell_kinds.tcl``, which
``make layout-top`` now runs after the final stage, gives the kinds below
on a copy of the run's ``8_final.odb`` (``build/layout/top/reports/cells_by_kind.txt``
in a build). The kinds are decided as in the lane's record, and the
partitions count as macros.

=========================== ======= =============== =========
Kind                        Cells   With synthesis  Area
                                    names           (um2)
=========================== ======= =============== =========
Logic                       2,942   2,935           193.9
Tie cells                   3       1               0.1
Scan flops                  1,764   1,764           647.7
Other flops                 12      12              3.8
Clock gates                 13      13              4.5
Port buffers                1,354                   100.0
Repeaters                   2,878                   257.4
Hold buffers                7,142                   570.0
Clock tree and trim buffers 229                     41.2
Placed cells                16,337  4,725           1,818.7
Taps                        5,509                   160.6
Macros (partitions)         5                       64,032.6
Fillers, not counted        492,288                 14,283.3
=========================== ======= =============== =========

The other flops are the 12 synchronizer stages, which have no scan twin. Of
the 4,734 synthesized cells, 4,725 keep their names. The layout added
11,612 cells: 7,142 hold buffers, 2,878 repeaters (1,430 from the slew and
load repair, 1,430 from setup repair, 5 on long wires and the 13 buffers of
the ``scan_en`` wires to the partitions), 1,354 port buffers, 229 clock
buffers, 2 tie cells and 7 cells of rebuilt logic. The clock buffers are
the trees of ``clk``, ``hclk`` and the partitions' trunk (216 in all), the
trunk's root, 4 pad buffers in front of partition pins, 3 trim buffers and
5 pad buffers in front of the registers' tree.

Hold buffers make up 44% of the top's placed cells and 31% of its cell
area. A trace of each chain of hold buffers on the same copy found 5,318 of
them on the paths from the pool's action outputs to the top's stage-18
registers: 2,149 behind the ``action_data`` pins, 2,890 behind the AND gates
that those pins feed, 265 behind ``action_context`` and 14 behind
``action_error``. Another 691 follow the port buffers of ``match_data``
and 218 the lanes' ``cfg_rdata`` pins. By the stage logs, hold repair added
1,332 buffers at the clock tree stage, 3,199 after global routing, where it
stopped at its limit on added buffers, and 2,616 in the routed repair, of
which 7,142 remain. The trace was a one-off on the copy and is not part of
the flow. The record of the hold buffers gives the causes that it left open.

::

    cell kinds: top has 16337 placed cells (1818.7 um2), 4725 of them with synthesis names

After the hold-buffer take-back
-------------------------------

With the stages reading their constraints on their wires, hold repair
padding only the ends that miss its margin, the take-back after global
routing and 20 ps of hold in hand (record: Hold buffers and the clocks that
the repairs read), the layouts of the flow at commit 6feba52 place these
cells, by the same script:

=========================== ======= =============== =========
Kind                        Cells   With synthesis  Area
                                    names           (um2)
=========================== ======= =============== =========
Logic                       2,940   2,937           193.7
Tie cells                   3       1               0.1
Scan flops                  1,764   1,764           648.2
Other flops                 12      12              3.8
Clock gates                 13      13              4.8
Port buffers                1,353                   99.0
Repeaters                   2,878                   263.4
Hold buffers                1,396                   110.1
Clock tree and trim buffers 216                     40.1
Placed cells                10,575  4,727           1,363.2
Taps                        5,509                   160.6
Macros (partitions)         5                       64,032.6
Fillers, not counted        507,538                 14,738.7
=========================== ======= =============== =========
