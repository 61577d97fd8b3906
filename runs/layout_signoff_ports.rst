Port buffers, clock trees and margins for sign-off
==================================================

The first whole sign-off runs of the routed layouts (flow commit 1a813ce)
failed the port buffer check at the lane and the pool, and the lane's setup
by 0.6 ps:

::

    asu_lane  electrical  port_buffers: 2 ports meet logic with no buffer or pad between: cfg_valid, match_valid
    asu_lane  slack       setup/func/SS: -0.6 ps, cfg_wdata[6] to u_config.wdata_q[6]/D (1 of 3516 endpoints)
    asu_pool  electrical  port_buffers: 30 ports meet logic with no buffer or pad between: cfg_addr[10], ...
    asu       electrical  port_buffers: 24 ports meet logic with no buffer or pad between: ahb_haddr[0], ...

Ports without a buffer
----------------------

The flow put no buffer at the ports. A port had one only where hold repair
had put a hold buffer on it, and that repair often left part of the loads on
the port itself. In the lane, ``cfg_valid`` drove ``hold3393`` and the
``AND2`` gate ``_08473_`` side by side, and in the pool ``cfg_addr[10]``
drove ``hold7151`` and an ``OR3``.

The placement stage now runs ``buffer_ports`` on inputs and outputs ahead of
its repairs, and marks the net between each port and its buffer as one that
no repair may touch, so that no later repair removes the buffer or hangs a
cell on the port. Clock ports and ports that a tie cell drives are left out.
Every stage from placement on stops if a port meets anything but buffers. The
lane got 117 input and 74 output buffers, and the check counts 191 switching
ports in the lane, 1,340 in the pool and 1,507 in the top.

The lane's input path
---------------------

``cfg_wdata[6]`` reached ``u_config.wdata_q[6]`` through six hold buffers
(184 ps at the slow corner). Its input budget counts from the mean register
arrival, and the configuration registers behind their clock gate are clocked
13 ps after the mean at the fast corner but 26 ps before it at the slow one,
so the path needs delay for hold and has little room for it in setup. The
lane's own final timing gave it 4.5 ps of setup slack and sign-off -0.6 ps,
while its fast hold slack was 30 ps. The repairs aimed at a setup margin of
0, and the hold buffers of the earlier stages were never taken back.

The lane now repairs setup with 10 ps in hand (``SETUP_MARGIN``), as it did
hold already. The port buffer also takes part of the delay that hold needs.

Clock pins after the port buffers
---------------------------------

With the port buffers in place the tree changed, and the first run with them
failed the clock check:

::

    slew/func/TT: 83.106 ps (at most 60), u_config.valid_q$_SDFF_PP0_/CLK; 1 of 1475 pins over

The tree builder had put ``u_config.valid_q`` on one leaf with a register
43 um away, across the west counter column. The tree was built on estimated
wires, which gave 25 ps of slew there, and the router led the 43 um leaf net
152 um round the memories (19.7 fF). The tree stage now moves a register
more than 25 um from its leaf buffer to the nearest leaf buffer within
25 um that is clocked within 5 ps of its own and drives no memory. The
second try, which allowed any leaf buffer, moved 17 pool registers onto
memory leaves, 50 ps early, and the pool's skew rose from 16 to 52 ps.

The next lane run then failed the port skew check by 33 ps
(``u_counter.s12_write_enable[1]``), because the router had taken a tree
net with the wide clock rule (``clknet_2_0_0_clk``) 199 um for a span of
25 um, round the pins of the south edge. The lane now gives the wide rule to
the root's nets only (``CLOCK_NDR``), and its clock nets route within 68 um
of their span.

Hold misses at the top's tree stage
-----------------------------------

The top's tree stage read hold misses of up to 96 ps at the fast corner,
which no later stage saw, and added 2,629 hold buffers. The stage reads the
constraints again after the tree, and that also sources the platform's wire
values, which replace the extraction rules in the estimates and put the
clock wires at 51 ohm/um. Probes in a copy of the stage gave the registers'
mean arrival at the slow corner as follows:

====================================== ========
Step                                   Mean, ps
====================================== ========
After the pads                         611.6
After the constraints are read again   611.6
After the estimate that follows        682.9
After setup repair                     681.7
====================================== ========

The stage now names the extraction rules again after the constraints. Its
hold then reads 10.0 ps at the fast corner after repair, with 1,793 hold
buffers. The lane and the pool had the same fault at a smaller scale: the
lane's cell area fell from 1,035 to 1,009 um2.

Results
-------

Sign-off's slack, electrical and clock checks (``--only``), functional mode:

======================== ========= ========= ========= ========= ========= =========
Figure                   Lane      Lane      Pool      Pool      Top       Top
                         before    after     before    after     before    after
======================== ========= ========= ========= ========= ========= =========
Port buffer check        2 ports   pass      30 ports  pass      24 ports  pass
Setup, SS (ps)           -0.6      8.7       51.0      35.8      50.7      47.6
Hold, FF (ps)            11.3      11.7      15.2      13.7      3.9       12.6
Setup, FF (ps)           135.0     136.7     191.0     187.3     285.5     272.7
Hold, SS (ps)            27.0      20.7      32.9      39.8      25.2      32.2
Clock latency (ps)       342.7     327.7     321.0     332.5     592.8     582.3
Register skew (ps)       32.0      31.7      20.1      24.4      48.4      48.6
======================== ========= ========= ========= ========= ========= =========

The figures before are those of the whole runs. The partitions' clock
latencies, 21.6 ps apart before, now differ by 4.8 ps. The top's whole run began
while the lane's views were being rewritten, so its partitions' views were
partly of the new lane, and its GDS check failed on the lane's cell for that
reason.

The flow's own figures on extracted wires, with the test inputs held low
and, in parentheses, free:

===== =============== ============= =========== ============= ===== ======
Level Setup SS (ps)   Hold FF (ps)  Skew SS     Router        Over- Area
                                    (ps)        violations    flow
===== =============== ============= =========== ============= ===== ======
Lane  0 (-22.3)       11.9 (11.9)   23.8        0             0     53.4%
Pool  0 (0)           14.1 (14.1)   24.1        0             0     46.9%
Top   0 (-3.9)        13.1 (13.1)   45.6        0             0     81.0%
===== =============== ============= =========== ============= ===== ======

The misses with the test inputs free are shift paths timed at the functional
period (``scan_en`` into the registers, and the top's ``set_max_delay`` of
889 ps into the fabric domain), which no sign-off mode times. The lane's fast
hold with the test inputs free is now 11.9 ps, above the 10 ps margin.

Not checked
-----------

Only the slack, electrical and clock checks were run on these layouts. The
partitions' GDS changed, so each needs a whole run of its own before the top
can pass the levels check, and DRC, LVS, IR drop and the gate-level
simulation are not rerun. No failing case for the port check was added to
the flow's cases.
