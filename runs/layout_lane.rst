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

Placed cells by kind
--------------------

The clean run of commit bf93240 (RTL 5dd6988, ``MAX_GROUP`` at 80) placed
6,356 cells in the lane, against 4,665 from synthesis. After the final stage,
``make layout-lane`` now runs ``scripts/cell_kinds.tcl`` on ``8_final.odb``
and writes ``build/layout/lane/reports/cells_by_kind.txt``. The figures below
come from that script on a copy of the run's database.

The script puts every instance in exactly one kind. Masters decide
registers, clock gates, tie cells, taps, fill and macros. Every buffer or
inverter on the way to a clock pin belongs to the clock tree. The other
buffers are sorted by the names that the flow and the repairs give them
(``input`` and ``output`` at the ports, ``hold``, ``rebuffer``,
``load_slew``), and the cones of logic that the repairs rebuild (``remap``)
count as logic. The script fails on any instance that fits no kind.

=========================== ======= =============== =========
Kind                        Cells   With synthesis  Area
                                    names           (um2)
=========================== ======= =============== =========
Logic                       3,189   2,930           317.1
Tie cells                   256     1               11.2
Scan flops                  1,475   1,475           538.7
Clock gates                 34      34              13.4
Port buffers                191                     16.7
Repeaters                   245                     19.8
Hold buffers                822                     68.6
Clock tree and trim buffers 144                     27.1
Placed cells                6,356   4,440           1,012.6
Taps                        1,386                   40.4
Macros                      6                       3,230.3
Fillers, not counted        116,051                 3,350.5
=========================== ======= =============== =========

Of the 4,665 synthesized cells, 4,440 keep their names. The other 225, 50
of them inverters, are gone, and the logic that the repairs rebuilt added
259 cells of its own. The layout added 1,916 cells in all. The 255 tie
cells beyond synthesis's one come from the placement stage's repair, which
gives each of the 256 write-mask pins of the counter macros a tie of its
own. The clock tree has 141 buffers and the root's 3 pad buffers, and the
repeaters are the repairs' buffers (119) and inverters (126).

Hold buffers are the largest share, 822 or 0.56 per register. A trace of
each chain of hold buffers on the same copy found 328 of them in front of
scan inputs, between flops that the chains join by place, and 456 in front
of data inputs. Counted by where the chains start, 221 follow the port
buffers of ``match_data`` and 101 those of ``cfg_wdata``. By the stage
logs, hold repair added 396 at the clock tree stage, 138 after global
routing and 288 in the routed repair.

The sizing study (run record "Lane size against MAX_GROUP") projected 5,302
to 6,462 placed cells at this width, with 0.28 hold buffers per register at
the upper bound and no tie cells. The lane lands near the upper bound, with
twice that rate of hold buffers.

::

    cell kinds: lane has 6356 placed cells (1012.6 um2), 4440 of them with synthesis names

To see the check fail, one buffer (``spare_buffer``) was added to a copy of
the database, and the report stopped with
``cell kinds: 1 instances fit no kind, such as spare_buffer (BUFx2_ASAP7_75t_R)``.
The hold buffer trace was a one-off on the copy and is not part of the flow.
A buffer that a repair might name otherwise than above would fail the
report until the script learns the name.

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
Logic                       3,204   2,915           317.7
Tie cells                   256     1               11.2
Scan flops                  1,475   1,475           538.5
Clock gates                 34      34              13.4
Port buffers                191                     14.5
Repeaters                   243                     19.9
Hold buffers                410                     33.9
Clock tree and trim buffers 144                     27.1
Placed cells                5,957   4,425           976.1
Taps                        1,386                   40.4
Macros                      6                       3,230.3
Fillers, not counted        117,304                 3,387.0
=========================== ======= =============== =========
