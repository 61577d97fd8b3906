Hold buffers and the clocks that the repairs read
=================================================

The routed layouts of commit bf93240 held 822 hold buffers in the lane,
2,110 in the pool and 7,142 at the top, where the top's synthesized netlist
has 4,734 cells. This record follows those buffers to their causes, and
gives the pool's hold loss at the fast corner and the top's clock readings
that went with them. Layout figures are the layout's own timing on the
stage's wires. Sign-off figures are from the sign-off command's timing
checks (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) on the same layouts, in both modes.

Clock arrivals of the tree stage
--------------------------------

The top's record once said that the tree stage read the registers' clock
about 60 ps later than a fresh session reads from the saved database. That
came from the platform's wire values, which replaced the extraction rules
when the constraints were read, and commit 9d280a6 fixed it by naming the
rules again. A probe on the top of bf93240 confirms it: the tree stage
stopped just before its repairs, and a fresh session on the database saved
there, read the registers' mean clock at 586.5 ps (slow) and 282.7 ps
(fast) both, and the worst hold at -73.9 and -50.1 ps within 1.3 ps of each
other. The estimate after the tree came within 6 ps of the routed
extraction at every level (top 584.4 against 586.8 ps at the slow corner,
lane 349.7 against 355.7, pool 345.2 against 347.6).

Causes
------

Two other causes remained.

The port budgets count from the register nearest the clock's mean arrival,
which the sign-off helper in the constraints chooses when they are read.
Every stage read the constraints before its wires were estimated or
extracted, so the choice rested on arrivals without wires, and each stage
chose another register than the last. Sign-off chooses on its extracted
wires. The pool of bf93240, read in a fresh session with its extracted
wires:

=============================================== ============== ==============
Constraints read                                Setup, slow    Hold, fast
=============================================== ============== ==============
Before the wires, as the stages did             +61.2 ps       +14.8 ps
After the wires                                 +47.9 ps       +11.6 ps
Sign-off                                        +74.3 ps       +9.4 ps
=============================================== ============== ==============

The first row's reference register was ``g_request[3].u_request.error_s12``
and the second's ``g_pair[0].u_pair.u_aligned_s15.q[6]``. The pool's worst
hold at sign-off, +9.4 ps from ``req_width[11]`` into
``g_request[3].u_request.width_s12[2]``, is such a port path. Its capture
register sits on a branch 31 ps later than the reference, and the layout
had read it 5.4 ps better than sign-off. This is why the pool's worst hold
fell from 13.7 to 9.4 ps between the two runs: the tree had moved, and with
it the register that each stage chose.

Hold repair also padded ends that already met its margin. After global
routing at the top it found 9 ends under the 10 ps margin, the worst at
9.6 ps, and inserted 3,193 buffers until it reached its limit on added
buffers (RSZ-0508), without changing the worst end. The routed stage added
2,616 more for 4 ends. Probes on the routed top found five hold buffers on
a path from ``u_pool/action_context[10]`` with 78.9 ps of hold slack at
the fast corner, and six on a ``match_data`` input with 38.2 ps.

Fixes
-----

- Every stage reads the constraints again once its wires are estimated or
  extracted, so that the budgets count from the register that the same
  wires put nearest the mean.
- Hold repair pads only the ends that miss its margin.
- After the repairs on global routes, a step takes back each hold buffer
  that neither corner needs. At each corner the worst hold path through the
  buffer gives its slack and its delay, and the buffer goes when the slack
  less the delay and a 3 ps guard keeps the margin at both. Hold repair then
  mends any end that falls short, and the routed stage repairs on the
  extracted wires as before.
- Every stage reports its hold buffers and their area.

Results
-------

Trial runs from the placed databases of bf93240 with the new stages,
8 threads (hold buffers and their area at the end of the routed stage):

========= ======================= ======================= ===========
Level     bf93240                 Trial                   Taken back
========= ======================= ======================= ===========
Lane      822 (68.6 um2)          410 (33.9 um2)          2
Pool      2,110 (166.7 um2)       775 (62.6 um2)          7
Top       7,142 (570.0 um2)       1,094 (87.6 um2)        268
========= ======================= ======================= ===========

Sign-off timing of the trial layouts (worst slack, ps):

========= ============ ============ ============ ============
Level     Func setup   Func hold    Shift setup  Shift hold
          slow         fast         slow         fast
========= ============ ============ ============ ============
Lane      +17.7        +7.6         +3,413.7     +7.6
Pool      +78.4        +8.6         +3,307.5     +8.6
Top       +71.9        +3.4         +654.0       +3.4
========= ============ ============ ============ ============

The top's shift setup is the 889 ps bound on the clock crossings, which
holds in every mode.

Layouts of the flow
-------------------

The same stages, run by make from synthesis on, gave the lane and the pool
exactly the trial's layouts. The top, placed on their views, kept 980 hold
buffers. Its whole sign-off run then missed hold at the fast corner by
0.7 ps, from ``g_action[3].u_action_reg.context_s18[4]`` into the scan input
of ``context_s18[11]``, a path that the layout read at +11.1 ps. Read in the
layout tool with sign-off's extracted wires, 474 hold endpoints of the top
under 30 ps moved by a median of 0.5 ps, but those whose clocks part near
the root moved by up to 12.9 ps. The top therefore keeps 20 ps of hold in
hand, and its layout then holds 1,396 hold buffers (110.1 um2) with a worst
hold of 20.0 ps at the fast corner. The lane and the pool keep 10 ps, where
the difference is 2.6 and 1.5 ps.

========= ======================= ======================= ===========
Level     bf93240                 Now                     Taken back
========= ======================= ======================= ===========
Lane      822 (68.6 um2)          410 (33.9 um2)          2
Pool      2,110 (166.7 um2)       775 (62.6 um2)          7
Top       7,142 (570.0 um2)       1,396 (110.1 um2)       47
========= ======================= ======================= ===========

What is left
------------

The layout still reads hold a little better than sign-off: by 2.6 ps in
the lane, 1.5 ps in the pool and 7.8 ps at the top, at the fast corner. At
the top the worst path runs from ``u_lane1/cfg_rdata[16]`` into
``u_cfg.rdata_q[48]``, whose capture clock reads 317.0 ps in the layout and
326.4 ps at sign-off. Read in the layout tool with sign-off's extracted
wires, the path gives sign-off's slack (+3.5 ps), so the difference is in
the extraction. Sign-off extracts about 10% more capacitance on the top's
clock trunk nets (``clknet_0_clk`` 13.6 fF against 12.3 fF) with the same
resistance. A round trip of the routed top through DEF, extracted with the
same rules by the layout tool, gives the layout's figures. Sign-off
extracts in OpenROAD, so the difference lies between the two extraction
engines.
The lane and the pool keep their 10 ps of hold margin, and the top keeps
20 ps for it. Extracting in the layout as sign-off does would take the
difference away at its cause, but it was not tried in this run.

Later
-----

Since commit a30e8de the routed stages extract their wires in OpenROAD as
sign-off does, the top repairs hold to 10 ps again and keeps 958 hold
buffers (run record "Extraction of the routed wires").

Where the buffers stand
-----------------------

``make hold-buffer-ends`` follows each chain of hold buffers on a routed
layout to the pin that it feeds, through one gate where that pin belongs to
logic, and notes whether the chain starts at an input port. On the layouts
of commit d2593ae (the same counts as release 1.3):

================================ ====== ====== ======
Hold buffers ending at           Lane   Pool   Top
================================ ====== ====== ======
Register data, from an input     286    446    1,022
Register data, other             21     42     228
Memory inputs through a gate     145    10     0
Scan inputs                      131    756    147
Other                            3      9      5
Total                            586    1,263  1,402
================================ ====== ====== ======

At the top, 1,028 of the buffers sit on the match registers
(``g_lane[*].u_match_reg.data_s1``), about four a bit, 115 on the
configuration read data from the partitions (``u_cfg.rdata_q``) and 92 on
the AHB-Lite request registers. The match inputs have a minimum input delay
of 0 that counts from the clock's arrival at the register nearest the mean,
here ``g_action[1].u_action_reg.data_s18[0]``. At the fast corner that
register's early clock arrives at 320.2 ps and the late clock of
``g_lane[0].u_match_reg.data_s1[5]`` at 368.7 ps. On early arrivals alone
the match registers lie only 4 ps after the action registers (mean 323.2
against 319.1 ps). The rest is the 5% derate, read early on one side and
late on the other over the whole tree, because the timer takes no
reconvergence credit across an input delay. The two clocks share the tree
down to ``clkbuf_3_2__f_clk``, whose arrival alone differs by 32.2 ps
between the early and late reads. The data therefore needs about 58 ps after
the reference edge, where the port buffer gives 15 ps, and five buffers make
up the rest (18.2 ps of hold slack in the layout).

The same budgets take the lane's 286 and the pool's 446 buffers behind
input ports. The top's count stays over the 1,000 that it was held to as
long as its port budgets count from a reference register without that
credit. A clock tapped earlier for the match registers would need fewer
buffers, but they are port registers, which the specification holds within
30 ps of the mean of all levels. In the flat timing of the release 1.4 run
the top's port registers lie between 611.4 and 643.0 ps at the slow corner
against a mean of 626.3 ps, so about 15 ps of room is left at the slow
corner and, by the ratio of the two corners' latencies, about 7 ps at the
fast one. That is worth at most one of the four buffers of a bit, about
256 in all, which by this estimate still leaves about 1,150. Neither that
layout nor hold buffers of a larger delay were tried.
