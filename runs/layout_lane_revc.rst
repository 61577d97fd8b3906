Revision C on revision B's spares
=================================

Revision C adds the saturation flag in bit 8 of ``LANE_INFO`` (ASU
interface, Saturation flag) as a metal-only change on revision B's routed
lane (ASU plan, Revision C). You run it with ``make layout-lane-revc
THREADS=4``. The flow guide's section Metal-only changes describes the
stage.

The run below is a trial on a base with spare cells: revision A's lane with
ten spare clusters (three beside named logic and seven of a grid), built by
the flow of commit df63902, and revision B's change made on it by ``make
layout-lane-revb`` (70 cells added, one swept, the loop's worst start at
79.5 ps). Revision C's RTL is that of commit 163d50a. The base is not yet
the one that will be released, so the figures must be taken again on it.

The change
----------

The flag's register took ``spare_loop_0_flop``, the spare flop of the
cluster beside the counter loop, which keeps its clock leaf and its place in
the scan chain. Three endpoints change: the flag's data input, the data
input of ``cfg_rdata[8]`` and that of ``cfg_error``. Their cones were cut at
routed nets, mapped onto the spare kinds and proved equal to revision C's
netlist at all 3,888 endpoints in seven rounds: three added patterns near
the cases in which an endpoint changes, and three near a failed proof's
counterexample. The change moves 47 pins.

===================== ============== ============ ==================
Spare                 Kind           Place (um)   Logic
===================== ============== ============ ==================
``spare_loop_0_flop`` SDFHx1         65.5, 32.1   The flag
``spare_loop_0_mux``  AOI22xp5       65.2, 32.1   The flag's set and hold
``spare_loop_0_oai``  OAI21xp5       64.5, 31.9   The flag's set
``spare_config_0_*``  AND2, AOI21,   29.3, 38.5   The clear, the read data bit
                      AOI22, BUFx2,
                      NOR2, OAI21,
                      OR2
``spare_grid_0_2_*``  AOI21, INVx1,  19.2, 61.3   The error response
                      NOR2
``spare_grid_1_0_*``  AOI21, INVx1,  40.5, 12.5   The read data bit
                      NOR2
===================== ============== ============ ==================

Fifteen gates and one flop were used, the cluster beside the
configuration unit in full but for its inverter, NAND and XOR. Two new nets
are longer than 20 um, and the cluster's one buffer drives the longer, the
clear's 36 um crossing to the loop.

Wires
-----

The route session held 7,004 nets as fixed metal and routed the 34 changed
ones with no violation, in 22 s with its timing. The comparison of revision B's and revision
C's final DEF found cells, fill, pins, supplies and every other net
unchanged:

::

    held wires: COMPONENTS unchanged (124179 lines)
    held wires: SPECIALNETS unchanged (18590 lines)
    held wires: 7023 nets before, 7038 after; 7004 with the same wiring, 34 rerouted, 9 of them only by new wire beside the old, 19 reconnected
    held wires: PASS, every other net keeps its pins and wiring

Of the 34 nets, 15 are new, 19 existing nets gained or lost pins, and 9 of
those kept every old wire and only gained new ones. The sign-off command
counts the same 34 nets rerouted. Its frozen check passed on all seven items, base
layers included, with no cell added, removed, moved or resized.

Timing
------

Slack is the layout's own on its extracted wires, setup at the slow corner
with the test inputs low and hold at the fast corner. The loop's reserve is
lifted as for revision B.

============================================= ======== ========
Figure (ps)                                   Before   After
============================================= ======== ========
Loop into the sum register, from the loop     171.5    166.6
From the member table                         90.3     80.5
From the counter banks                        106.2    101.5
From any start                                79.5     71.3
Hold into the sum register                    51.5     51.6
Flag's data input, setup                      tied     -104.8
Flag's data input, hold                       tied     84.9
``cfg_error`` data input, setup               167.3    24.0
``cfg_rdata[8]`` data input, setup            186.4    100.2
Worst hold of the lane, fast corner           10.2     9.5
============================================= ======== ========

The flag's set path, from the carries through ``spare_loop_0_oai`` and
``spare_loop_0_mux``, meets the period, and the loop keeps 71.3 ps. The
flag's worst path is its clear. It reads an existing net of the error logic
that switches 670 ps into the cycle, 77 ps later than before the change
because its own net and those before it took new loads, passes three spares
beside the configuration unit and crosses 36 um to the loop cluster from
the cluster's buffer:

::

     2    4.5   62.3   84.1 1025.5 v _08539_/Y (AO331x1_ASAP7_75t_R)
     1    0.9   53.6   41.3 1066.8 ^ spare_config_0_mux/Y (AOI22xp5_ASAP7_75t_R)
     1    1.1   21.4   44.1 1110.9 ^ spare_config_0_or/Y (OR2x2_ASAP7_75t_R)
     1    0.7   53.8   19.9 1130.8 v spare_config_0_oai/Y (OAI21xp5_ASAP7_75t_R)
     1   18.3  114.6   77.2 1208.0 v spare_config_0_buffer/Y (BUFx2_ASAP7_75t_R)
     1    0.6   49.0   70.1 1278.1 ^ spare_loop_0_mux/Y (AOI22xp5_ASAP7_75t_R)
                              -104.8   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/asu_lane_revc.toml --only frozen,equiv,rtl,slack,routing``
on the trial gave SIGNOFF FAIL:

============ ====== ==============================================================
Check        Result Items
============ ====== ==============================================================
``frozen``   PASS   7 of 7, cells added, removed, resized and moved 0, 34 nets rerouted
``equiv``    PASS   6 of 6
``rtl``      PASS   7 of 7, 45 of 5,305 points on random cycles
``routing``  PASS   6 of 6, no router violation
``slack``    FAIL   35 of 36: func setup at SS -104.14 ps, ``u_config.addr_q[0]`` to
                    ``spare_loop_0_flop/D``, the only endpoint that misses
============ ====== ==============================================================

Hold is 9.5 ps or more at every corner, both modes.

What failed on the way
----------------------

- Endpoints that change in a rare case were missed by signatures alone:
  ``cfg_error`` changes only for a write to one address, which 5,120
  patterns hit once. The proof's counterexamples and the patterns near the
  changing ones find them now.
- Cutting the cones only where a net of revision C matches a routed net
  took 26 to 34 gates, most of them for the address decode that the routed
  lane has only in pieces. The AND and OR chains over every routed net took
  that to 14.
- A buffer stood in by an ``XOR2xp5`` with one input low was as weak as the
  gate it was to relieve, and the flag was 28 ps worse, so only spare buffers
  are used. With the one buffer on the first long net found rather than the
  longest, the clear's crossing stayed on its ``OAI21xp5`` (239.5 ps into
  17.8 fF) and the flag missed by 207.6 ps.
- Leaving routed nets deeper than six cells out of the trees took the flag
  from -207.6 to -157.5 ps but ``cfg_rdata[8]`` to -139.7 ps and the loop to
  62.9 ps, and was dropped.
- Holding the wires from a database read from the ``.odb`` also routed with
  no violation in the layout tool; the stage reads the DEF because the
  splice keeps the DEF's text.

Open
----

- The flag's clear misses setup by 104.8 ps. The mapping is not yet timed:
  it chooses the cheapest logic, here an existing late net of the error
  logic, and places it by wire length. Mapping the clear from the address
  and write registers beside the configuration unit, which switch 100 to
  300 ps into the cycle, is the next step.
- The base is a trial, and the change must be mapped again on the base that
  is released.
- ``make revc-equiv-final`` was not run on this trial.
