First synthesis of the three levels
===================================

``make synth`` and the equivalence target synthesized the lane, the pool and
the top at full size from RTL commit ad5a21f, at the SS corner with RVT, LVT
and SLVT cells, and proved each netlist equal to its RTL. The top holds the four lanes and the
pool as black boxes. The tool's own lines are in ``tools/logs.rst``.

Cells
-----

Counts come from ``build/synth/LEVEL/cells.txt``. Cell area leaves the
memories out.

======== ====== ========= =========== ============ ============== ========
Level    Cells  Registers Clock gates SLVT share   Cell area um2  Memories
======== ====== ========= =========== ============ ============== ========
Lane     4,409  1,414     34          5.4%         696            6
Pool     14,182 4,111     46          0.5%         2,184          8
Top      4,734  1,776     13          0.1%         715            none
======== ====== ========= =========== ============ ============== ========

The block counts 4 x 4,409 + 14,182 + 4,734 = 36,552 synthesized cells,
against about 105,000 placed cells in the requirements. The lane is the
furthest off: its estimate was 19,000 placed cells. Inverters make up a
third of the lane (1,445), because ``DFFHQN`` stores its value inverted and the
registers keep their polarity. SLVT stays far under the 35% limit at every
level.

Timing
------

OpenSTA with the functional constraints, ideal clocks and no wires
(``build/synth/LEVEL/sta_func.txt``). These are early figures: the layout
adds wires, the clock tree and scan.

======== ===== ================ =====================================================
Level    Clock Worst setup (ps) Path
======== ===== ================ =====================================================
Lane     clk   28.7             group table read (stage 4) to population counts
                                and prefix sums (stage 5)
Lane     clk   73.6             member table read (stage 10) to the counter sum
                                (stage 11)
Lane     clk   258.6            counter loop, ``s11_sum`` back to ``s11_sum``
Pool     clk   145.1            ``cfg_addr`` port to the allotment register
Pool     clk   246.7            stage-17 output registers to ``action_valid``
Top      clk   237.7            configuration target to the acknowledge data
Top      hclk  762.9            ready into its synchronizer, bounded to 889 ps
======== ===== ================ =====================================================

The worst hold slack is -20.6 ps at every level, from an input port straight
into a register with a minimum input delay of 0. Hold is repaired in the
layout.

Effort and derate
-----------------

Synthesis aims only at its own estimate of the layout, so a higher late derate
in synthesis buys room for placement. Four settings were tried on the lane and
the pool at the same RTL:

======== ============ ============ ============ ============ ============
Effort   Late derate  Lane cells   Lane slack   Pool cells   Pool slack
======== ============ ============ ============ ============ ============
medium   1.05         4,522        29.2 ps      14,255       150.1 ps
medium   1.10         4,560        54.5 ps      14,266       150.1 ps
high     1.05         4,354        30.1 ps      14,182       145.1 ps
high     1.10         4,409        28.7 ps      14,182       145.1 ps
======== ============ ============ ============ ============ ============

The slack is OpenSTA's without wires. The pool's worst path is set by a port
budget, so it does not move. High effort gives the fewest cells. The derate
of 1.10 is kept for the margin that it leaves once wires are added, although
the lane's worst path without wires does not show it at high effort. The
build stays at high effort with a derate of 1.10, and takes 6 s for the lane
and 12 s for the pool on 8 threads.

Equivalence
-----------

======== ======== ======== ==============================================
Level    Exit     Run time Held or let off
======== ======== ======== ==============================================
Lane     0        4 s      ``scan_en`` 0, registers free, x of the RTL free
Pool     0        4 s      as the lane
Top      0        2 s      as the lane, and the control rule off for two
                           clocks
======== ======== ======== ==============================================

Each reference has one x, the default of a parallel case in the configuration
logic, so the jobs let an x of the RTL take any value.

Checks seen to fail
-------------------

The equivalence check was run on the lane netlist with one ``NAND2x1``
replaced by an ``AND2x2``, and ended with exit 1 (not equivalent) after 13 s.
The constraint check was run on the top with the request synchronizer
misnamed (``u_req_sink``). OpenSTA reported ``asu.sdc line 81, instance
'u_req_sink.meta*' not found`` and ``No common period was found between
clocks hclk and clk``, and each of these lines fails ``make synth-asu``.

Not checked
-----------

The figures use ideal clocks and no wires. Scan is not inserted. The memories
have a typical view only, so their paths are estimates under the 10% derate.
The top was timed without the partitions' views, so its paths into and out of
the lanes and the pool were not timed. The flat timing of the block across the
three levels was not run.
