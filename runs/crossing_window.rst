Serve-edge window of the request crossing
=========================================

The ASU interface (Transfers) gives the ``clk`` edge that serves a register
access in port terms, and the window round a ``clk`` edge inside which the
lane can serve it one edge earlier or later. The window comes from the
routed top: where the fabric's request, launched by ``u_ahb.req`` on
``hclk``, reaches the first stage of its synchronizer in the core domain
(``u_cfg.u_req_sync.meta``), the insertion delays of both clock trees, the
launching flop's clock-to-output and the first stage's setup and hold decide
which ``clk`` edge first takes it.

``make crossing-window`` times that one path on the routed top's netlist and
extracted wires, with the partitions' views of the same corner, one corner
a session (``scripts/crossing_window.tcl``). It gives both clocks one
period of 889 ps with their port edges aligned, so that the setup and hold
slacks show where a ``clk`` edge, placed x ps after an ``hclk`` edge at the
ports, samples the request undecided. It is a measurement, not a check: it
fails only where the path is missing or a view can't be read.

On the build of the whole sign-off run (``make signoff``) on a clean
checkout of commit 99dee0d, whose routed top the release run on commit
d28c5c1 rebuilt with the same DEF file:

======= ============ ============ ==================================== ======
Corner  Setup slack  Hold slack   ``clk`` edge sampling the request     Window
                                  undecided, after the ``hclk`` edge
======= ============ ============ ==================================== ======
Slow    1,232.3 ps   -417.6 ps    -417.6 to -343.3 ps                  418 ps
Fast    1,098.0 ps   -243.4 ps    -243.4 to -209.0 ps                  244 ps
======= ============ ============ ==================================== ======

At the slow corner the request reaches the first stage 225 ps after the
``hclk`` edge at the ports (120 ps of ``hclk`` insertion, 80 ps of
clock-to-output and an inverter), while that stage's clock arrives 587 ps
after the ``clk`` edge at the ports. The undecided span therefore lies 343
to 418 ps before the ``hclk`` edge, and the interface states the larger
bound, rounded up, as 420 ps either side of a ``clk`` edge. Revision C's
bench takes the same figure.

Not done: no top netlist has been simulated with back-annotated delays, so
the window rests on static timing alone, and the typical corner was not
measured.
