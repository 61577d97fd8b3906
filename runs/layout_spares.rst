Spare cells in the base
=======================

Every level now carries spare clusters (ASU plan, Spare cells), so that a
fault found after tapeout can be fixed in metal and vias alone. Revisions A
and B were rebuilt on this base with ``make layout`` and
``make layout-lane-revb``, both at ``THREADS=4``. The figures below are the
layout's own on extracted wires and those of the sign-off runs on the same
layouts, against release 1.1 (commit 4b2b3f3).

Placing the clusters
--------------------

``flow/common/spares.tcl`` runs at the start of the placement stage, after
global placement and before scan stitching. It samples the rows every 3 um
(2.5 um in the top) where a placed cell or a pin lies within reach, takes
the clusters that the level asks for beside named registers, and then takes
clusters one at a time, each at the site that covers the most samples left,
until every sample lies within the level's placement limit. A cluster that
the others make redundant is dropped. Each cluster is one strip of twelve
cells in one row, placed where it displaces the least logic, and locked, so
that every later legalization moves the logic and not the cluster.

Three attempts came before this one. A grid every 30 um with a cluster for
each uncovered cell gave the lane 14 clusters (2.05% of its standard-cell
area) and the top 50 (4.4%). Covering every row sample with the larger
two-input cells (``NAND2x1``, ``XOR2x1``, ``AO22x1``) gave the top 27
clusters at 2.03%. Clusters placed as loose cells were spread by the later
legalizations up to 20 um from their sites, so cells far from them broke the
reach bar. The kinds now take the smallest size of each, 1.18 um2 a cluster,
and the strips stay locked.

The top's spare flops stand in channels far from its registers. As sinks
of the registers' tree they stretched it over the die: the registers' skew
at the tree stage rose from 16.2 to 37.3 ps and the routed top's to 56.7
ps, and the hold repair of the tree stage took 2,897 buffers, of which the
global-route stage took 1,841 back. The top's spares now have a tree of
their own from the clock port, padded to the registers' mean arrival (25
flops, 9 pad buffers, 588.5 against 589.4 ps). The registers' skew then fell
to 19.0 ps at the tree stage and 26.7 ps routed.

Clusters
--------

``make check-spares`` on the routed layouts (the sign-off command's final
DEF and the layout's own give the same figures):

======= ======== ============ ============ ========================= =======================
Level   Clusters Spare cells  Area         Share of standard cells   Farthest cell from a
                                                                     whole cluster
======= ======== ============ ============ ========================= =======================
Lane    12       144          14.2 um2     1.36% (at most 2%)        21.7 um (at most 25)
Pool    42       504          49.6 um2     1.59%                     21.4 um (at most 25)
Top     23       276          27.2 um2     1.78%                     37.4 um (at most 40)
======= ======== ============ ============ ========================= =======================

The lane's first three clusters stand at the centre of the counter loop's
sum registers (two, at 65.7 um, 33.2 and 37.3 um) and amid the configuration
unit's registers (28.6 um, 42.9 um). A first run put the configuration
cluster beside the unit's response and input registers, near the south
pins. Its locked strip pushed the input registers apart, and in sign-off 77
of the lane's 188 port registers were then over the 44.45 ps that the clock
check allows from their mean arrival. The cluster went back amid the unit.

Before and after
----------------

Placed cells exclude the spares, which are their own kind. Slack is the
layout's on extracted wires with the test inputs held low.

=============================== ============ ============ ============ ============ ============ ============
Figure                          Lane 1.1     Lane         Pool 1.1     Pool         Top 1.1      Top
=============================== ============ ============ ============ ============ ============ ============
Placed cells                    5,964        6,070        17,416       18,036       10,051       10,243
Hold buffers                    417          498          789          1,263        958          1,165
Clock tree and trim buffers     144          148          272          412          221          184
Repeaters                       243          255          941          961          2,769        2,805
Spare cells                     none         144          none         504          none         276
Utilization of the core         53.0%        53.3%        46.1%        46.5%        80.4%        80.5%
Setup, slow corner (layout)                  +29.6 ps                  +47.4 ps                  +61.4 ps
Hold, fast corner (layout)                   +10.0 ps                  +10.2 ps                  +10.1 ps
=============================== ============ ============ ============ ============ ============ ============

Revision B's change was remade by its own scripts on the new lane: 70
cells added, none moved or resized, and the one cell that release 1.1 swept
swept again. On the lane of the first run above, whose hold was 8.6 ps at
the fast corner, under the 10 ps margin, the change's repair rounds moved
nine hold buffers of the base, and the frozen placement check caught them.
A functional ECO is now held to the routed database's own slack where that
is below a margin, less 0.5 ps, so its repairs never move base cells.

What remains
------------

The spares cost hold buffers at every level: the lane took 81 more, the
pool 474 and the top 207. The spare flops are sinks of the trees (of their
own tree at the top), their chains' scan paths need hold buffers, and the
locked strips move logic aside. The top is therefore over the 1,000 hold
buffers of release 1.1 (1,165). A take-back of unneeded hold buffers on the
extracted wires of the repair stage took back only 2, 7 and 16 buffers,
because the buffers are needed on the trees as they are.
