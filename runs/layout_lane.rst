Lane to routed GDS
==================

``make layout-lane`` took the lane (``asu_lane``) from its netlist to a
routed, filled GDS with its LEF abstract and a Liberty view at each corner.
The first runs used the netlist with ``MAX_GROUP`` at 64, the last ones the
netlist of RTL commit 5dd6988 with ``MAX_GROUP`` at 80 (1,475 registers).

Router violations at the west counter column
--------------------------------------------

The first detailed route left 961 violations, all on M4 and V4 along one
line, x = 57.18 to 57.24 um, the east edge of the west counter column
(counters 0 and 1, turned MY and R180):

::

    Violations left: 262 Metal Spacing on M4, 210 Lef58SpacingEndOfLine on M4,
      106 Corner Spacing on M4, 102 Lef58EolKeepOut on M4, 100 Cut Spacing on V4 ...
      30 at ( 57.18 33.24 ) - ( 57.24 34.58 ): pins or wires hemmed in by obstructions or supply wires

The register file's signal pins are 24 nm squares on M4 at the macro edge,
between the ends of its M4 supply stripes. The east column (R0) had none,
because its pins sit against the tracks in a way that the mirrored column's
did not. The column is now placed so that its pins take an M3 track exactly
where the east column's pins take theirs (17 nm inside the pin) and no M5
track, and at least 36 nm from the member table. A first try, which aligned
only the M5 tracks and left 12 nm to the member table, still left 6
violations, all spacing between the two macros' M1 to M3 obstructions.

Timing and clock skew with MAX_GROUP at 80
------------------------------------------

With ``MAX_GROUP`` at 80 the selector's stage 5 to 6 path
(``u_selector.s5_count`` to ``s6_target``) missed by 26 ps at the slow
corner. The stages after placement now run at high effort
(``tools/layout_effort.tcl``), and the path closed, but the register skew
of the routed lane then read 114 ps against 32 ps at the clock tree stage.
The counter's stage 9 to 11 registers arrived 86 ps after the mean, because
two tree buffers in the loop channel drove wires that the router had led
round the macro pins and straps on M4 and M5 (78 ps and 71 ps for buffers
that took about 30 ps before routing). The lane's clock may now use M3 to
M5, which took the skew back to 32 ps with every functional path met.

Results
-------

Slow corner for setup, fast corner for hold, on extracted wires. The
functional figures hold ``scan_en`` low, as the sign-off modes do. The
layout figures leave it free, as the layout constraints do (see below).

=================================== =========== =========== =========== ===========
Figure                              MAX_GROUP   MAX_GROUP   High        Clock on
                                    64          80          effort      M3 to M5
=================================== =========== =========== =========== ===========
Flow commit                         dcfd330     3f5376d     de1eb83     56264eb
Setup WNS, functional (ps)          0           -29.1       0           0
Setup TNS, functional (ps)          0           -69.4       0           0
Worst hold, fast, functional (ps)   11.8        15.2        14.5        11.8
Setup WNS, layout constraints (ps)  -2.4        -42.4       -102.6      -13.6
Worst hold, fast, layout (ps)       8.4         1.1         2.6         6.7
Register skew, slow (ps)            37          75          114         32
Router violations                   0           0           0           0
Utilization                         53.1%       53.9%       53.9%       53.6%
=================================== =========== =========== =========== ===========

At each corner, final layout:

=============================== ============ ============ ============ ============
Constraints                     Setup WNS    Setup TNS    Worst hold   Worst hold
                                slow (ps)    slow (ps)    slow (ps)    fast (ps)
=============================== ============ ============ ============ ============
Functional (test inputs low)    0            0            27.5         11.8
Layout (test inputs free)       -13.6        -585.7       9.9          6.7
=============================== ============ ============ ============ ============

Setup at the fast corner is met (WNS and TNS 0).

The final lane, from ``make layout-lane``:

::

    clock clk registers: 1475, slow 357.2 to 389.0 ps (mean 372.3, skew 31.8), fast 170.2 to 188.3 ps (mean 176.3, skew 18.2)
    clock clk port registers: 182, slow mean 374.1 ps, farthest 7.7 ps from it, fast mean 177.9 ps, farthest 5.2 ps from it
    congestion: 3 gcell edges over their adjusted capacity after global routing
    route: 0 violations left by the router
    area: die 82.872 x 98.820 um (8189 um2), core 81.972 x 97.740 um (8012 um2)
    area: cells 1024 um2, taps 40 um2, macros 3230 um2, utilization 53.6%

The memories are clocked 42 to 55 ps before the registers' mean at the slow
corner and 15 to 28 ps at the fast corner. Global routing overflowed no
edge. The 3 edges over their adjusted capacity (25% held back) all had
free tracks. The stages took 106 s on 8 threads, with the GDS and the three
views about 15 s more.

The layout constraints miss by 13.6 ps on ``scan_en`` into the counter's
``SE`` pins. ``scan_en`` is held constant in both sign-off modes, and the
miss comes from its 600 ps input delay at the 889 ps period, against clock
gates that are clocked up to 110 ps before the registers' mean.

Scan chains
-----------

Four chains of 369, 369, 369 and 368 flops. The record is in
``build/layout/lane/scan_chains.txt``. To see that its check fails, the SI pin
of the tenth flop of chain 2 was disconnected in a copy of the routed
database, and the trace stopped with
``scan chains: chain 2 splits or ends after 10 flops``.

Not checked
-----------

No sign-off run, flat timing or scan shift simulation has been made on this
layout. The memory views are typical only, so every path into or out of a
memory is an estimate.
