Lane size against MAX_GROUP
===========================

``MAX_GROUP`` is the width of the live-member bitmap and the lane's sizing
parameter, from 48 to 80. ``make max-group`` synthesized the lane at five
points, each by a parameter override on the RTL of commit ad5a21f, with the
settings of the first synthesis (``runs/synthesis.rst``). The aim was the
value whose placed lane comes nearest 19,000 cells.

Results
-------

Slack is OpenSTA's in the functional mode, with ideal clocks and no wires.

========= ====== ========= ============== =========== ============
MAX_GROUP Cells  Registers Cell area um2  SLVT share  Worst slack
========= ====== ========= ============== =========== ============
48        4,085  1,356     641            4.9%        60.7 ps
56        4,232  1,384     667            4.8%        44.0 ps
64        4,409  1,414     696            5.4%        28.7 ps
72        4,629  1,445     724            6.8%        42.0 ps
80        4,665  1,475     745            7.2%        36.8 ps
========= ====== ========= ============== =========== ============

Each step of 8 adds about 145 cells, 18 per bit of the bitmap, in the
population counts, the prefix sums and the bitmap registers of stages 5 to 8.
At every point the worst path runs from the group table's read data (stage 4)
into the population counts and prefix sums (stage 5), and its slack does not
follow the width.

Placed cells
------------

The placed lane is projected from the synthesized one:

- buffering, sizing and repair: 8 to 24% more cells, the growth in area seen
  from the scan netlist to routing on ASAP7;
- one buffer at each of the lane's 190 or so port bits;
- one clock buffer for every 20 registers;
- for the upper bound only, 0.28 hold buffers for each register, the rate
  seen on ASAP7 with 2,900 flops.

Scan adds no cells, because each flop is swapped for its scan twin in place.

========= =========== =========== ===========
MAX_GROUP Synthesized Placed, low Placed, high
========= =========== =========== ===========
48        4,085       4,670       5,703
56        4,232       4,830       5,895
64        4,409       5,023       6,124
72        4,629       5,261       6,407
80        4,665       5,302       6,462
========= =========== =========== ===========

No point comes near 19,000. At 18 cells a bit, the lane would reach 19,000
placed cells only near a width of 700. Within the allowed range, 80 comes
nearest, and it costs 256 synthesized cells (6%) over 64 with no loss of
slack. The lane's RTL is about a third of the planned size at any width, so
the floorplan's lane outline should be derived from the synthesized area and
not from 19,000 cells.

Not checked
-----------

No point was placed, so the projection rests on the growth figures above and
not on a layout of this lane. The study uses a parameter override only. The
RTL default stays at 64 until it is changed there.
