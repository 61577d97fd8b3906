Pool to routed GDS
==================

``make layout-pool`` took the pool (``asu_pool``) from its netlist to a
routed, filled GDS with its LEF abstract and a Liberty view at each corner.

A short between the bank rows
-----------------------------

The first detailed route left 6 violations, all at y = 84.5 um, where the
lower bank of each column ended and the upper one began:

::

    violation type: Short
        srcs: net:_04880_ net:VSS
        bbox = (84.2880, 84.4800) - (84.3130, 84.5040) on Layer M4
    route: round 3 routes 4 nets again
    route: 6 violations left by the router

The two rows of banks abutted, so the pins at the end of each lower bank lay
a few tens of nm from the supply stripes at the end of the bank above, and
the router found no clean way in. Routing the four nets again from scratch did not
help, and the short then stopped the extraction of the ECO stage
(``RCX-0577 1 faults of the layout``). The upper row now stands one halo
(1 um) above the lower one, which the crossbar band gives up. The next route
had no violation.

Results
-------

Slow corner for setup, fast corner for hold, on extracted wires. The
functional figures hold ``scan_en`` low, the layout figures leave it free.

=================================== ============ ============
Figure                              Rows abut    Halo between
=================================== ============ ============
Router violations after 6_route     6 (1 short)  0
Setup WNS, functional (ps)          not reached  0
Worst hold, fast, functional (ps)   not reached  15.5
Setup WNS, layout constraints (ps)  not reached  0
Worst hold, fast, layout (ps)       not reached  15.5
Register skew, slow (ps)            not reached  14.8
Utilization                         not reached  46.6%
=================================== ============ ============

At each corner, final layout:

=============================== ============ ============ ============ ============
Constraints                     Setup WNS    Setup TNS    Worst hold   Worst hold
                                slow (ps)    slow (ps)    slow (ps)    fast (ps)
=============================== ============ ============ ============ ============
Functional (test inputs low)    0            0            39.3         15.5
Layout (test inputs free)       0            0            39.3         15.5
=============================== ============ ============ ============ ============

Setup at the fast corner is met (WNS and TNS 0).

The final pool, from ``make layout-pool`` at flow commit 56264eb:

::

    clock clk registers: 4111, slow 339.2 to 354.0 ps (mean 346.3, skew 14.8), fast 158.4 to 177.7 ps (mean 169.9, skew 19.3)
    clock clk port registers: 1370, slow mean 346.1 ps, farthest 7.9 ps from it, fast mean 169.8 ps, farthest 11.4 ps from it
    congestion: 300 gcell edges over their adjusted capacity after global routing
    route: 0 violations left by the router
    area: die 149.184 x 209.640 um (31275 um2), core 148.284 x 208.440 um (30908 um2)
    area: cells 2962 um2, taps 202 um2, macros 11236 um2, utilization 46.6%

The pool's own tree set the insertion delay that both partitions share
(345 ps at the clock tree stage, before the constraints are read again), so
its root takes no pad buffer. The banks are clocked 49 to 54 ps before the
registers' mean at the slow corner and 25 to 29 ps at the fast corner. Global routing overflowed no edge. The
300 edges over their adjusted capacity, all in the crossbar band and all
with free tracks, confirm that the band is set by its wires. The stages took
121 s on 8 threads, with the GDS and the three views about 25 s more.

Scan chains
-----------

Four chains of 1,028, 1,028, 1,028 and 1,027 flops, recorded in
``build/layout/pool/scan_chains.txt``.

Not checked
-----------

No sign-off run, flat timing or scan shift simulation has been made on this
layout. The bank views are typical only, so every path into or out of a bank
is an estimate.

Placed cells by kind
--------------------

The clean run of commit bf93240 (RTL 5dd6988) placed 18,736 cells in the
pool, against 14,182 from synthesis. ``scripts/cell_kinds.tcl``, which
``make layout-pool`` now runs after the final stage, gives the kinds below
on a copy of the run's ``8_final.odb`` (``build/layout/pool/reports/cells_by_kind.txt``
in a build). The kinds are decided as in the lane's record.

=========================== ======= =============== =========
Kind                        Cells   With synthesis  Area
                                    names           (um2)
=========================== ======= =============== =========
Logic                       9,926   9,767           978.3
Tie cells                   4       1               0.2
Scan flops                  4,111   4,111           1,502.4
Clock gates                 46      46              22.2
Port buffers                1,331                   99.5
Repeaters                   936                     91.3
Hold buffers                2,110                   166.7
Clock tree and trim buffers 272                     57.5
Placed cells                18,736  13,925          2,917.9
Taps                        6,944                   202.5
Macros                      8                       11,235.8
Fillers, not counted        517,968                 15,001.8
=========================== ======= =============== =========

Of the 14,182 synthesized cells, 13,925 keep their names. The other 257,
114 of them inverters, are gone, and the logic that the repairs rebuilt
added 159 cells. The layout added 4,811 cells in all: 2,110 hold buffers,
1,331 port buffers (189 at inputs and 1,142 at outputs, 1,104 of them on
the action outputs), 936 repeaters (453 buffers and 483 inverters), 271
clock tree buffers and the root's pad buffer, and 3 tie cells, so that the
``keep_s14[0]`` register of each of the four pairs has a tie of its own.

Most hold buffers serve the scan chains. A trace of each chain of hold
buffers on the same copy found 1,466 of them in front of scan inputs and
611 in front of data inputs. Counted by where the chains start, 267 follow
the port buffers of ``req_context``, 120 those of ``cfg_wdata`` and 97
those of ``req_pointer``. By the stage logs, hold repair added 739 at the
clock tree stage, 460 after global routing and 914 in the routed repair,
of which 2,110 remain. The trace was a one-off on the copy and is not part
of the flow.

::

    cell kinds: pool has 18736 placed cells (2917.9 um2), 13925 of them with synthesis names

After the hold-buffer take-back
-------------------------------

With the stages reading their constraints on their wires, hold repair
padding only the ends that miss its margin and the take-back after global
routing (record: Hold buffers and the clocks that the repairs read), the
layouts of the flow at commit 6feba52 place these cells, by the same script:

=========================== ======= =============== =========
Kind                        Cells   With synthesis  Area
                                    names           (um2)
=========================== ======= =============== =========
Logic                       9,922   9,774           978.2
Tie cells                   4       1               0.2
Scan flops                  4,111   4,111           1,502.4
Clock gates                 46      46              22.2
Port buffers                1,331                   98.3
Repeaters                   941                     91.5
Hold buffers                775                     62.6
Clock tree and trim buffers 272                     57.5
Placed cells                17,402  13,932          2,812.8
Taps                        6,944                   202.5
Macros                      8                       11,235.8
Fillers, not counted        521,412                 15,107.0
=========================== ======= =============== =========
