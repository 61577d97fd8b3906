ASU plan
========

The action and selector unit (ASU) is one stage of a switch's action path.
Four lanes each resolve one match result per cycle to a member, count the
hit against that member and read the member's action entry from a shared
pool. The pool aligns each entry into the lane's quarter of a 1,024-bit
action bus. The block runs at 1.125 GHz (889 ps) and returns every result
exactly 18 cycles after its match result. What you see at the ports and in
the address map is given in the interface page (ASU interface). This page
specifies the inside of the block and derives its main sizes and margins.

Levels
------

============== ============ ============================ =====================================
Level          Module       Instances                    Memories
============== ============ ============================ =====================================
Top            ``asu``      one                          none of its own
Lane           ``asu_lane`` ``u_lane0`` to ``u_lane3``   one ``fakeram_256x128`` (group),
                                                         one ``fakeram_256x64`` (member), four
                                                         ``fakeregfile_128x64`` (counters)
Pool           ``asu_pool`` ``u_pool``                   eight ``fakeram_256x128`` (banks)
============== ============ ============================ =====================================

The lane is hardened once and placed four times. Its parameter ``MAX_GROUP``
(the width of the live-member bitmap) has its value as the default in
``asu_lane``, because the top instantiates the hardened block without
overrides.

``MAX_GROUP`` is 80, the top of its allowed range of 48 to 80. The first
synthesis set it: no width in that range brings the lane near the 19,000
placed cells of the first area estimate, and 80 comes nearest (see the run
record "Lane size against MAX_GROUP"). At 80 the routed lane places 5,957
cells, and the outlines (Floorplan below) rest on that count.
``LANE_INFO`` reads the value back.
The group entry always stores an 80-bit bitmap, and bits from ``MAX_GROUP``
up are kept but never selected.

Clocks and resets
-----------------

========= ====== ========= ========== ====================
Clock     Port   ``func``  ``shift``  Uncertainty (setup, hold)
========= ====== ========= ========== ====================
Core      clk    889 ps    10 ns      25 ps, 8 ps
Fabric    hclk   2.5 ns    10 ns      75 ps, 8 ps
========= ====== ========= ========== ====================

The fabric clock exists only in the top, and is asynchronous to the core
clock. ``rst_n`` and ``hresetn`` each have a reset synchronizer in the top
(asynchronous assertion, two-flop release). Everything behind them uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Each partition receives the synchronized core reset on its ``rst_n`` port and
retimes it once, and the top's registers retime it in the same way, so that
every register sees the reset asserted on a clock edge of its own domain. ``test_mode`` holds both synchronized resets inactive.

Pipeline
--------

=====  =====  ============================================================
Stage  Level  Work
=====  =====  ============================================================
1      top    Input port registers
2      lane   Input registers, pointer decode
3      lane   Group table address
4      lane   Group entry (macro output)
5      lane   Byte population counts, their prefix sums, live count
6      lane   ``n`` from hash and count
7      lane   Prefix compare, byte select
8      lane   Bit select, member index or fallback
9      lane   Member table and counter read addresses
10     lane   Member entry and counter read data (macro outputs)
11     lane   Pool request register, counter sum register
12     pool   Request register, ownership check, bank rows; counter write-back
13     pool   Bank addresses
14     pool   Bank data (macro outputs)
15     pool   Align and mask
16     pool   Crossbar first level (pair select)
17     pool   Crossbar second level, output registers in ALU order
18     top    Output port registers
=====  =====  ============================================================

A match result sampled at the end of cycle ``t`` is in stage 1 during cycle
``t+1`` and in stage 18 (on the pins) during cycle ``t+18``. The context,
the error flag and the valid bit travel with each request. Up to stage 14
each data register is clocked only when its stage's valid bit is set. From
stage 15 to 18 each data register is clocked when its valid bit or the
previous cycle's valid bit is set, or while the core reset is asserted, and
loads zeros whenever its valid bit is low. The valid, error and context
registers of these stages have a synchronous reset.

Tables
------

The field layouts and addresses of every table are in ASU interface, Address
map. The macros hold the tables as follows.

========= =============================== ==============================================
Table     Macros                          Entry ``e``, or pool word ``W``
========= =============================== ==============================================
Group     one ``fakeram_256x128``         Row ``e``
Member    one ``fakeram_256x64``          Row ``e[8:1]``, bits ``32e[0]+31:32e[0]``
Counter   four ``fakeregfile_128x64``     Macro ``e[8:7]``, row ``e[6:0]``
Pool      eight ``fakeram_256x128``       Bank ``2W[10:9] + W[0]``, row ``W[8:1]``
========= =============================== ==============================================

The member macro has no write mask. A member write therefore reads its row,
replaces one half and writes the row back, which takes two free cycles of the
member port. Group and pool entries are committed whole from a staging
register, and counters are written whole by the update pipeline.

Selection
---------

A group lookup reads its group entry in stage 3, and stages 5 to 8 turn the
entry into a member index. The bitmap is cut to ``MAX_GROUP`` bits and split
into bytes. For byte ``j``, ``p_j`` is its number of set bits and ``s_j`` the
number of set bits in all bytes below it.

===== ==========================================================================
Stage Registered result
===== ==========================================================================
5     ``p_j`` and ``s_j`` for every byte, and the live count ``c``, all from the macro output
6     ``n = (h * c) >> 16``, the top bits of a 16 by 7 bit product
7     The byte ``j`` with ``s_j <= n < s_j + p_j``, its eight bits and the rank ``r = n - s_j``
8     The bit ``t`` of that byte with exactly ``r`` set bits below it, and the member ``(base + 8j + t) mod 512``, or the fallback member when ``c = 0``
===== ==========================================================================

Because ``n < c``, exactly one byte meets the condition of stage 7, and that
byte has at least one set bit. Stage 7 compares ``n`` with every byte
boundary in parallel, so no stage searches the bitmap bit by bit.

For example, a group with base 500, live bits 1, 4, 9, 10 and 20 (bitmap
0x00100612) and a hash of 0xC000 resolves as follows.

============================= ===========================================
Quantity                      Value
============================= ===========================================
Live count ``c``              5
``n``                         ``(0xC000 * 5) >> 16 = 3``
``p_j`` for bytes 0, 1, 2     2, 2, 1
``s_j`` for bytes 0, 1, 2     0, 2, 4
Selected byte, rank           Byte 1 (0x06), ``r = 1``
Bit within the byte           ``t = 2``, so ``i = 10``
Member                        ``(500 + 10) mod 512 = 510``
============================= ===========================================

A member pointer skips the group table. Its index (pointer bits 8:0) is
delayed to stage 9, where both paths meet. Pointer errors are decoded in
stage 2 and travel with the request as ``req_error``. They read no table and
count no hit.

Counter update
--------------

Every lookup without a pointer error, and every counter access from the
configuration port, passes through the lane's update pipeline as one
operation. An operation reads its counter on the edge that ends stage 9 and
writes it back on the edge that ends stage 12, three edges later.

============= ===================================================================
Edge          Work
============= ===================================================================
End of 9      The counter macro samples the read address
End of 10     The sum register (stage 11) loads the operand plus the addends
End of 11     The write-back register (stage 12) loads the sum
End of 12     The counter macro writes the sum
============= ===================================================================

The addends are one packet and ``max(0, length + overhead)`` bytes. The
overhead comes from the member entry, which the member macro returns in
stage 10 together with the counter. Both members of the row are clamped in
parallel, and index bit 0 picks one.

Hits on one member are legal in consecutive cycles, so the operand must be
the newest value of the counter. While in stage 9, an operation compares its
counter index with the three operations ahead of it.

============================== ======================== ============================================
Operation ahead, same index    Where its value is       How the operand gets it
============================== ======================== ============================================
One cycle ahead                Still being added        From the sum register, directly, in stage 10
Two cycles ahead               Sum register             Registered in stage 9, used in stage 10
Three cycles ahead             Write-back register      Registered in stage 9, used in stage 10
Four or more cycles ahead      Written                  From the counter macro's read data
============================== ======================== ============================================

The youngest match wins. The three-ahead case needs forwarding because its
write and the later read fall on one edge, and the macro then returns the
old word. Only the operand select and the adders lie in the loop from the
sum register back to itself. The loop must close in one cycle without a
multicycle exception, so the adders are parallel-prefix adders and the loop
is placed between the counter macros.

A counter access from the configuration port waits for a free stage-9 slot
(a cycle in which stage 9 holds no hit) and enters there. A read adds
nothing and writes nothing back. Its stage-11 value is the answer, with the
low word returned and the high word kept as the snapshot. A write takes the
staged 64-bit value as its operand and writes it back. Hits behind either
kind forward from it as from a hit, so no hit is ever half-applied.

Pool read
---------

The pool serves one request per lane in every cycle.

===== ==========================================================================
Stage Work
===== ==========================================================================
12    Request register. The pointer splits into pair ``p[12:11]``, word ``k = p[10:2]`` and offset ``o = p[1:0]``. Ownership is checked against ``POOL_ALLOT``, the entry is checked against the window and the pair end, and the bank rows are formed.
13    Each pair takes the request of the lane that owns it, if that lane asked for it, and registers its two bank addresses.
14    Bank data (macro outputs).
15    The window is ordered, shifted down by ``32 * o`` bits and cut to ``32 * (w + 1)`` bits.
===== ==========================================================================

Word ``k`` of a pair lies in the pair's even bank when ``k`` is even and in
its odd bank when ``k`` is odd, at row ``k[8:1]``. The window needs words
``k`` and ``k + 1``, one from each bank.

===================== ================= ================= =====================
``k``                 Even bank row     Odd bank row      Low half of window
===================== ================= ================= =====================
Even                  ``k[8:1]``        ``k[8:1]``        Even bank
Odd, below 511        ``k[8:1] + 1``    ``k[8:1]``        Odd bank
511                   Not read          255               Odd bank, high half zero
===================== ================= ================= =====================

Ownership is decided once, in stage 12, against the allotment of that cycle,
and the decision travels with the request. No later stage reads
``POOL_ALLOT``.

An entry of ``w + 1`` words at offset ``o`` must lie inside the window, and
at ``k = 511`` inside word 511 alone.

============ ====== ========================== =======================
Entry width  ``w``  Offsets, ``k`` below 511   Offsets, ``k = 511``
============ ====== ========================== =======================
32 bits      0      0 to 3                     0 to 3
64 bits      1      0 to 3                     0 to 2
96 bits      2      0 to 3                     0 and 1
128 bits     3      0 to 3                     0
160 bits     4      0 to 3                     None
192 bits     5      0 to 2                     None
224 bits     6      0 and 1                    None
256 bits     7      0                          None
============ ====== ========================== =======================

A lookup outside these rules still reads its pair, returns zeros beyond the
window or the pair and sets ``action_error`` (ASU interface, Action results).

Two single-port banks cannot deliver three words in one cycle. An entry with
``o + w > 7`` covers words ``k``, ``k + 1`` and ``k + 2``, and words ``k``
and ``k + 2`` lie in the same bank on different rows. That bank reads one
row per cycle, and its owning lane may read it again in the very next cycle,
so a second read would break the fixed latency. The requirement that entries
start at any 32-bit offset therefore holds only for entries of up to 160
bits. It stays an open item, and the table compiler must follow the rule
above (ASU integration notes, Placing action entries).

Return crossbar
---------------

Stage 15 holds one aligned entry per pair. The first level of the crossbar
is a 4:1 select in front of stage 16, where each lane takes the entry of the
pair that served it, or zero when no pair was read. The second level is the
route from stage 16 to stage 17, which registers word ``j`` of lane ``l`` at
its ALU position ``4j + l`` along the pool's north edge.

The select is small, but each lane's 256 bits must spread across the whole
width of the pool, so the crossbar's wires set its size. With the selects on
the pool's vertical center line and the pair columns about 50 um to either
side, the estimate is as follows.

====================================================================================== ===========
Quantity                                                                               Estimate
====================================================================================== ===========
Pair outputs to the selects, 1,024 wires of about 50 um                                51 mm
Selected words to their ALU positions, 1,024 wires of about 34 um                      35 mm
Horizontal track length per um of band height (M4 and M6, half usable, 134 um wide)    2.4 mm
Band height that the wires need                                                        36 um
Band height that its 2,200 registers and selects need at 50% density                   18 um
====================================================================================== ===========

The crossbar therefore takes a band of about 36 um along the pool's north
edge, above the banks, and the band is set by routing, not by cells. Its
real height is to be measured at the first global route of the pool.

Partition ports
---------------

Lane (``asu_lane``):

================ ==== ===== ====== ==========================================
Port             Dir  Width Edge   Function
================ ==== ===== ====== ==========================================
``clk``          in   1     south  Core clock
``rst_n``        in   1     south  Synchronized core reset, retimed inside
``match_valid``  in   1     north  Stage 1 valid
``match_data``   in   64    north  Stage 1 match result
``req_valid``    out  1     pool   Stage 11 valid
``req_pointer``  out  13    pool   Action pointer
``req_width``    out  3     pool   Width field
``req_context``  out  18    pool   Context
``req_error``    out  1     pool   Pointer error
``cfg_valid``    in   1     south  Access request, held until ``cfg_done``
``cfg_write``    in   1     south  Write when high
``cfg_addr``     in   12    south  Word address within the lane's window
``cfg_wdata``    in   32    south  Write data
``cfg_done``     out  1     south  One-cycle completion pulse
``cfg_error``    out  1     south  ERROR, valid with ``cfg_done``
``cfg_rdata``    out  32    south  Read data, valid with ``cfg_done``
``scan_en``      in   1     south  Shift enable
``scan_in``      in   4     south  Chain inputs
``scan_out``     out  4     south  Chain outputs
================ ==== ===== ====== ==========================================

The pool edge is east for lanes 0 and 1, which are placed as drawn, and west
for lanes 2 and 3, which are mirrored about the vertical axis.

Pool (``asu_pool``):

================== ==== ===== ====== ==========================================
Port               Dir  Width Edge   Function
================== ==== ===== ====== ==========================================
``clk``            in   1     south  Core clock
``rst_n``          in   1     south  Synchronized core reset, retimed inside
``req_valid``      in   4     west,  Lane ``l`` in bit ``l``; lanes 0 and 1
                                east   west, lanes 2 and 3 east
``req_pointer``    in   52    west,  Lane ``l`` in bits ``13l+12:13l``
                                east
``req_width``      in   12    west,  Lane ``l`` in bits ``3l+2:3l``
                                east
``req_context``    in   72    west,  Lane ``l`` in bits ``18l+17:18l``
                                east
``req_error``      in   4     west,  Lane ``l`` in bit ``l``
                                east
``action_valid``   out  4     north  Stage 17 outputs
``action_data``    out  1024  north  ALU order, bit 0 at the west end
``action_context`` out  72    north
``action_error``   out  4     north
``cfg_valid``      in   1     south  As the lane's
``cfg_write``      in   1     south
``cfg_addr``       in   14    south  Bit 13 selects the pool registers
``cfg_wdata``      in   32    south
``cfg_done``       out  1     south
``cfg_error``      out  1     south
``cfg_rdata``      out  32    south
``scan_en``        in   1     south
``scan_in``        in   4     south
``scan_out``       out  4     south
================== ==== ===== ====== ==========================================

Each partition output comes straight from a register, and each input reaches
a register, or a clock gate's enable, through at most a few gates. Every
boundary path is therefore one register-to-register path on ``clk``, and
its budget is derived under Port budgets.

Configuration path
------------------

The AHB-Lite slave in the top holds each served transfer and passes it to
the core domain through a four-phase handshake. It raises ``req`` with the
address, the write flag and the data held stable. The core side synchronizes
``req`` through two flops, copies the access when it first sees ``req`` high,
serves it and raises ``ack`` with the read data and the error flag held
stable. The slave synchronizes ``ack``, ends the transfer and drops ``req``,
and the core side then drops ``ack``. The slave raises the next ``req`` only
once it has seen ``ack`` low.

The core side also drives a ``ready`` level to the slave. It is low while
the core domain is in reset, and while an access whose fabric side was reset
is still being served. It rises only when the core side has ``req`` low and
reads the slave's synchronized ``ready`` low, returned through two more
flops and held for one further cycle, so that the slave has seen every
reset of the core side however short. The synchronizers that carry ``req``
and the returned ``ready`` into the core domain have no reset, so a core
reset cannot make an old request look new. While the
synchronized ``ready`` is low, the slave answers every transfer with ERROR at
once, and a transfer that is waiting on the core ends with ERROR. The
synchronized fabric reset in the core domain drops an access that the core
side has copied but not yet passed to a partition.

The core side passes each access to one partition over its ``cfg_`` port.
``cfg_valid`` rises with the address, write flag and data, and stays high
until the partition answers with a one-cycle ``cfg_done``. ``cfg_valid`` is
low for at least one cycle between accesses. The address and data buses are
shared by all five partitions, and each partition has its own ``cfg_valid``.
The partition serves the access in the first cycle in which the memory port
that it needs is free of lookups, and ends it with ERROR, changing nothing,
if no such cycle comes within 256 cycles. Top registers are served in the
top.

Lane configuration addresses (``cfg_addr``, 32-bit words):

============ ================================================
Word address Contents
============ ================================================
0x000-0x3FF  Group ``g`` word ``j`` at ``4g + j``
0x400-0x5FF  Member ``m`` at ``0x400 + m``
0x800-0xBFF  Counter ``c`` low word at ``0x800 + 2c``, high at ``0x801 + 2c``
0xC00        ``LANE_INFO``
others       ERROR
============ ================================================

Pool configuration addresses: word ``j`` of pool word ``W`` at ``4W + j``
with bit 13 low, and ``POOL_ALLOT`` at 0x2000. Other addresses with bit 13
high get ERROR. The top maps lane ``l``'s window (``0x4000l`` to
``0x4000l + 0x3FFF``) to lane ``l``, 0x10000 to 0x17FFF to the pool
memory, and 0x18004 to ``POOL_ALLOT``.

A partition serves each access on the memory port that it needs, in the
first cycle that lookups leave free. The 256-cycle limit counts from the
cycle in which the partition first sees ``cfg_valid`` high.

======================================= ==============================================================
Access                                  Free cycle that it takes
======================================= ==============================================================
Group read or commit                    Stage 3 holds no group lookup
Member read                             Stage 9 holds no lookup
Member write                            Two such cycles, one to read the row and one to write it
Counter read or commit                  Stage 9 holds no lookup, and the access enters the update pipeline
Pool read or commit                     Stage 13 does not read the word's bank
Registers, staging writes, snapshot     None, served at once
======================================= ==============================================================

Floorplan
---------

The top is a rectangle whose north edge is 1.5 times its height. The pool
sits in the middle under the action bus pins, and the lanes take the four
corners. Lanes 0 and 1 are placed as drawn (R0), and lanes 2 and 3 are
mirrored about the vertical axis (MY), so every lane turns its request edge
to the pool. Pair ``p`` lies beside lane ``p``, which owns it after reset.

::

     match, lanes 0 and 1     action bus in ALU order, bit 0 west     match, lanes 2 and 3
    +-------------------------------------------------------------------------------------+
    | north strip, 12 um: port registers of stages 1 and 18                               |
    +---+---------------+---+-----------------------------------+---+---------------------+
    |   | u_lane0 (R0)  |   | crossbar band                     |   | u_lane2 (MY)        |
    |   | 82.9 x 98.8   |   |                                   |   | 82.9 x 98.8         |
    |   |               |   | banks 0 1     aligners  banks 4 5 |   |                     |
    | W +---------------+ V |                                   | V +---------------------+
    |   | channel       |   |               requests            |   | channel             |
    |   +---------------+   |                                   |   +---------------------+
    |   | u_lane1 (R0)  |   | banks 2 3     aligners  banks 6 7 |   | u_lane3 (MY)        |
    |   | 82.9 x 98.8   |   |                                   |   | 82.9 x 98.8         |
    |   |               |   | u_pool, 149.2 x 209.6             |   |                     |
    +---+---------------+---+-----------------------------------+---+---------------------+
    | south channel, 12 um: clock trunk, configuration, resets, scan                       |
    +-------------------------------------------------------------------------------------+
     west edge: ahb_*, clocks, resets, scan_*, test_mode             top: 350.9 x 233.6 um

Every channel is 12 um wide.

==================================== ================================================================
Channel                              Contents
==================================== ================================================================
North strip                          Port registers of stages 1 and 18, drivers of the match routes to lanes 1 and 3
West channel (W)                     AHB-Lite slave, clock-domain crossing, reset synchronizers, configuration fan-out
South channel                        Clock trunk, configuration, resets, scan and ``scan_en`` to every partition
Channels beside the pool (V)         Request crossings, and branches of the clock and configuration to lanes 0 and 2
Channels between the lanes           Clock, configuration, scan and reset to the south edges of lanes 0 and 2
==================================== ================================================================

Over the pool the top has only M7, which is vertical, so every east-west
route of the top runs in the north strip or the south channel. Over the lanes
the top has M6 and M7. Match results for lanes 1 and 3 cross lanes 0 and 2 on
M7, where no repeater can stand, so they start from strong drivers in the
north strip.

======= ================== =========================================================================
Level   Edge               Pins
======= ================== =========================================================================
Top     North              Match inputs above their lane column, action outputs above the pool, bit 0 at the west end
Top     West               AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, scan, ``test_mode``
Lane    North              Match inputs
Lane    Pool side          Requests (east in R0)
Lane    South              Clock, reset, configuration and scan
Pool    North              Action outputs in ALU order, bit 0 at the west end
Pool    West, east         Requests from lanes 0 and 1, and from lanes 2 and 3
Pool    South              Clock, reset, configuration and scan
======= ================== =========================================================================

The 1,104 action pins fit above the pool on every other M5 track, which gives
about 1,540 places across its 148 um core.

Outlines
~~~~~~~~

A partition's utilization counts its cells, taps and macros over its core,
and must not exceed the target: 54% in the lane and 47% in the pool. The
top has no target of its own. It holds the partitions as blocks and its own
cells in the channels, and its shape follows from the partitions.

The first area estimate gave each partition 19,000 cells and the top about
10,000. The routed layouts place far fewer in the partitions and more in
the top, so the outlines are derived from the measured counts of the
release run on commit e3e9b22 (RTL 5dd6988):

==================================== ============ ============ ==============
Quantity                             Lane         Pool         Top
==================================== ============ ============ ==============
Synthesized cells                    4,665        14,182       4,734
Placed cells, routed                 5,957        17,402       10,575
Scan flops among them                1,475        4,111        1,764
Cell area of the scan netlist        852.7 um2    2,484.0 um2  843.8 um2
Cell area, routed                    976.1 um2    2,812.8 um2  1,363.2 um2
Growth from the scan netlist         14%          13%          62%
Taps                                 40.4 um2     202.5 um2    160.6 um2
Macros                               3,230.3 um2  11,235.8 um2 64,032.6 um2
==================================== ============ ============ ==============

In both partitions a scan flop takes 0.365 um2 and any other cell about
0.098 um2. Their cell area grew by 13 to 14% from the scan netlist to the
routed layout, inside the 8 to 24% that the first outlines allowed for. The
top's own cells grow by 62%, mostly by repeaters and port buffers on the
long boundary nets and by 1,396 hold buffers (run record "Top to routed
GDS", Placed cells by kind). The top's macros are the four
lanes and the pool at their die areas.

The core that a partition needs is its cells, taps and macros over the
target. With lane height ``h``, lane core area ``a`` and pool core area
``A``, the pool is two lanes and a channel high, and the top adds the north
strip and the south channel:

::

    H = 2h + 36
    W = 2a / h + A / (2h + 12) + 36 = 1.5 H

==================================== ================== ==================== ====================
Quantity                             Lane               Pool                 Top
==================================== ================== ==================== ====================
Cells, taps and macros               4,246.8 um2        14,251.1 um2         65,556.4 um2
Core area at the target              7,864 um2          30,321 um2
Core from the sums                   81.0 x 97.1 um     147.1 x 206.1 um     345.2 x 230.1 um
Core as built                        81.972 x 97.740 um 148.284 x 208.440 um 350.082 x 232.740 um
Die as built                         82.872 x 98.820 um 149.184 x 209.640 um 350.946 x 233.604 um
Die area                             8,189.4 um2        31,275.0 um2         81,982.4 um2
Die area goal, at most               8,190 um2          31,280 um2           81,990 um2
Utilization, routed                  53.0%              46.1%                80.5%
Cell area left at the target         80 um2             276 um2
==================================== ================== ==================== ====================

The sums give ``h`` = 97.1 um. The outlines as built were set from the
synthesized cell area with the full 24% of growth (Layout flow, Outlines),
and each level then added its edge margin and rounded to the rows, the
sites and the M5 pitch. The built cores are therefore 148 um2 (lane) and
587 um2 (pool) larger than the measured counts ask, and the outlines stay
as built.

Each level keeps the following margins:

- The lane lands 1.0 point under its target and the pool 0.9 points. The
  targets check accepts a routed layout down to four points under its
  target (50% in the lane, 43% in the pool), which leaves 3.0 and 3.1 points
  below the present figures.
- At the target, the lane's core would hold 80 um2 more cells (8% of its cell
  area) and the pool's 276 um2 (10%). Revision B's saturation took 6.1 um2
  in the lane, which then lands at 53.1%.
- The die areas lie 0.6, 5.0 and 7.6 um2 under their goals, so no level can
  grow its outline.
- The top's channels have 17,445 um2 besides the partitions, and its own
  cells and taps take 9% of that.

Partition placement
~~~~~~~~~~~~~~~~~~~

In the lane, the group macro lies near the north-west corner beside the match
inputs, and the member macro at the south end of the request edge. The four
counter macros stand in two columns that face the update loop between them,
and the loop's strip keeps a placement density of about 45% for revision B.

In the pool, pairs 0 and 1 form the west column and pairs 2 and 3 the east
column, with macro pins facing the center. Each pair's aligner stands beside
it, the request registers of each lane at its edge, and the crossbar band
along the north edge.

Every level routes up to its own top layer, supplies included: lanes to M5,
the pool to M6 and the top to M7.

Port budgets
------------

Each boundary path runs from a register in one level to a register in
another. Its usable time is the period less the setup uncertainty, 864 ps,
shared in three legs: the driver's (clock pin to output pin), the top's (pin
to pin) and the receiver's (input pin to register, setup included). Each leg
counts from the mean clock arrival at its own registers and carries its own
registers' deviation from that mean.

The top's leg follows from its route. A repeated route is taken at 600 ps/mm
on M6 and M7 and at 800 ps/mm on M4 and M5, at the slow corner. These figures
are estimates from static timing of a chain of BUFx12 repeaters (RVT) at
their best spacing of 150 to 200 um, with the slow-corner Liberty and the
platform's resistance and capacitance for minimum-width wires (about
12 ohm/um and 0.16 fF/um on M6 and M7, 20 ohm/um and 0.18 fF/um on M4 and
M5). The chain gave about 555 and 735 ps/mm, and the figures above add the
5% derate and a loss for repeaters that can stand only in channels. Wires are
this slow because minimum-width wires at this node are highly resistive and
the slow corner runs at 0.63 V. SLVT repeaters are about 30% faster but count
against the 35% SLVT limit. The figures are to be measured on the first routed
top.

The legs are set as follows.

#. The top's leg is its route at 600 ps/mm, plus 30% for detours and
   repeater positions, plus 40 ps for variation on the clock branches that
   the two ends do not share (see Clocking).
#. The driver and the receiver share the rest, with 75 ps more for the
   driver. That is the difference between a flop's clock-to-output (about
   110 ps) and its setup time (about 35 ps) at the slow corner.
#. The lane's budgets cover the worst of its four copies.

The numbers below are provisional and in ps. The partitions' constraints
hold the figures in force.

.. list-table::
   :header-rows: 1
   :widths: 30 28 10 10 11 11

   * - Path
     - Top route, worst copy
     - Route estimate
     - Top leg
     - Driver leg
     - Receiver leg
   * - Match results, top stage 1 to lane stage 2
     - 135 um over lane 0 or 2 on M7
     - 80
     - 150
     - 395
     - 319
   * - Requests, lane stage 11 to pool stage 12
     - 20 um across a channel
     - 12
     - 60
     - 440
     - 364
   * - Action bus, pool stage 17 to top stage 18
     - 15 um into the north strip
     - 9
     - 60
     - 440
     - 364
   * - Configuration and reset, top to lane
     - 500 um to lane 2
     - 300
     - 430
     - 255
     - 179
   * - Completion and read data, lane to top
     - 500 um from lane 2
     - 300
     - 430
     - 255
     - 179
   * - Configuration and reset, top to pool
     - 200 um
     - 120
     - 200
     - 370
     - 294
   * - Completion and read data, pool to top
     - 200 um
     - 120
     - 200
     - 370
     - 294

A partition's input delay is the usable time less its receiver leg, and its
output delay the usable time less its driver leg. Minimum delays are zero,
so each side guards its own hold against the mean clock arrival.

========= ============================================================ ========= ==============
Level     Ports                                                        Kind      Maximum (ps)
========= ============================================================ ========= ==============
Lane      ``match_valid``, ``match_data``                              Input     545
Lane      ``req_*``                                                    Output    424
Lane      ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,       Input     685
          ``cfg_wdata``
Lane      ``cfg_done``, ``cfg_error``, ``cfg_rdata``                   Output    609
Pool      ``req_*``                                                    Input     500
Pool      ``action_*``                                                 Output    424
Pool      ``rst_n``, ``cfg_valid``, ``cfg_write``, ``cfg_addr``,       Input     570
          ``cfg_wdata``
Pool      ``cfg_done``, ``cfg_error``, ``cfg_rdata``                   Output    494
========= ============================================================ ========= ==============

The top's smallest margin is on the configuration routes to lane 2, where
its 430 ps leg holds the 300 ps route and 40 ps of clock variation with
90 ps to spare. The top's own ports have the specification's delays, which
leave the following times inside the block.

========================== ================ ==================================
Ports                      External delay   Left inside, after uncertainty
========================== ================ ==================================
``match_*`` to stage 1     400 ps           464 ps
Stage 18 to ``action_*``   445 ps           419 ps
``ahb_*`` inputs           1.0 ns           1,425 ps
``ahb_*`` outputs          1.1 ns           1,325 ps
========================== ================ ==================================

Scan ports carry data only in shift mode, at the 10 ns period, where they
get the budgets of that period. In func mode ``scan_en`` holds them out of
use, but they still carry the budgets of their channel at 889 ps (600 ps
in the lane, 500 ps in the pool, 200 ps at the top), so that no port goes
untimed.

Clocking
--------

The core clock enters on the west edge at ``clk``. The top's tree runs its
trunk east along the south channel and taps the south-edge clock pins of
lanes 1 and 3 and of the pool. Branches climb the two channels beside the
pool to the clock pins of lanes 0 and 2 and to the port registers in the
north strip. The top's registers in the west channel hang near the root.

Each partition builds its own tree from its ``clk`` pin to one
insertion-delay target, shared by the lane and the pool, so the top balances
a single latency at its five taps and at its own registers. The target is the
larger of the two partitions' own insertion delays, and the other partition
is padded to it. All four lane copies carry the same view and therefore the
same latency. On the routed partitions the lane's registers are clocked
356 ps after its pin and the pool's 348 ps at the slow corner, and the top
takes up the difference with the pad and trim buffers in front of the
partitions' clock pins. The trim judges each partition at the slow and the
fast corner together.

The top's own registers sit behind clock gates for the match, action and
configuration registers. Its tree is built with a skew limit of 15 ps, so
that the gated branches come level with the rest; the routed top clocks its
registers 568 to 599 ps after ``clk`` at the slow corner, and the
partitions' registers between 14 ps before and 10 ps after their mean.
Across all levels, every port register lies within 30 ps of the mean
arrival of all of them (flat timing: 20.1 ps at the slow corner, 21.6 ps at
the fast corner).

The clock paths of two partitions part in the top, and the 5% derate applies
to everything after the split. With about 300 ps after the split on each side
(estimate), a boundary path loses about 30 ps, which the 40 ps in the top's
leg of every port budget covers.

The SRAM clock pins are tapped about 50 ps ahead of the flops in their
partition. The macros need 50 ps of hold at every corner, and the early clock
gives every macro input that hold without delay buffers. In the lane, the
member table is tapped 120 ps ahead and the counters' read port 90 ps ahead,
because their read data feed the counter sum register, whose paths keep
revision B's reserve (Revision B below); the paths into those macros keep
over 250 ps of setup.

============================== =========== ===============================================
Path                           Setup       Hold
============================== =========== ===============================================
Register to macro input        50 ps less  50 ps more
Macro output to register       50 ps more  50 ps less, covered by the macro's output delay
============================== =========== ===============================================

The paths into the macros come straight from address and data registers at
the macro pins and have room to spare. The paths out of the macros (the data
of stages 4, 10 and 14 into logic) are the long ones, and they gain.

The fabric clock ``hclk`` serves only the west channel, where the AHB-Lite
slave and the fabric side of the crossing stand. Only the request,
acknowledge and ready levels, the ready level returned to the core side and
the synchronized fabric reset cross between ``clk`` and ``hclk``, each
through a two-flop synchronizer. The address,
write flag, write data, read data and error flag cross without one, because
the handshake holds them stable for at least two cycles of the receiving
clock before they are copied. Their paths are bounded at one period of the
receiving clock (889 ps into the core domain, 2.5 ns into the fabric domain)
and have no hold check.

Power grid
----------

Each level builds its grid up to its own top layer and hands its top straps
to the level above as supply pins.

======= ===================================================================================== ===============================================
Level   Rails and straps                                                                      Supply pins
======= ===================================================================================== ===============================================
Lane    M1 and M2 rails, M5 straps across the cells and across the macros' M4 supply pins     M5 straps
Pool    M1 and M2 rails, M5 and M6 straps                                                     M6 straps
Top     M1 and M2 rails in the channels, M6 straps over the lanes, M7 straps everywhere       Fed where the chip's grid lands on the M7 straps
======= ===================================================================================== ===============================================

The specification allows a static drop of 2% on each rail. The drops of a
partition and of the top add, so each level gets 1%, which is 7 mV of the
0.7 V typical supply at which the drop is analyzed.

The analysis counts each macro at the specification's power.

======================== ============ ============== ==============
Macro                    Power        Lane           Pool
======================== ============ ============== ==============
``fakeram_256x128``      4.0 mW       1, 4.0 mW      8, 32.0 mW
``fakeram_256x64``       2.5 mW       1, 2.5 mW      None
``fakeregfile_128x64``   3.0 mW       4, 12.0 mW     None
Total                                 18.5 mW        32.0 mW
======================== ============ ============== ==============

The top's analysis loads each partition with the power of that partition's
own sign-off run, which holds its macros and its logic at the workload's
activity: 50.6 mW for each lane and 60.4 mW for the pool, about 265 mW in
all with the top's own logic. The analysis feeds the top over its M7 straps and takes
a partition's current in at the middle and at the two ends of each of the
partition's supply straps. A grid sized only by area therefore drops most in
the partition's own straps, between those points and the nearest top strap
that crosses them: the first top grid, with M6 every 8.64 um and M7 every
10.8 um laid without regard to the partitions, dropped 3.2% there.

The top's grid therefore stands on the partitions' straps:

- over each lane, M6 pairs (0.288 um straps) at both ends of the lane's M5
  straps, across their middle and evenly between, about 8.2 um apart;
- over each lane, an M7 pair (0.544 um straps) on every M5 pair of the lane,
  4.32 um apart, so that the current climbs from a lane strap to the top's
  M7 through one stack of vias; these straps are pins of the block as well;
- everywhere else, M7 pairs 10.56 um apart, placed so that pairs stand at
  both edges of the pool and across its middle, over the ends and middles of
  the pool's M6 straps.

The pitches and offsets are computed from the partitions' own supply pins.

Scan and clock gating
---------------------

Every flop is a scan flop except the first two stages of each synchronizer.
Each partition has four chains (``scan_in[3:0]``, ``scan_out[3:0]``) and the
top has four of its own. The top's fabric-domain flops form chain 3. The top
connects chains 4 to 23 of its ``scan_in`` and ``scan_out`` to the
partitions, four each, in the order lane 0, lane 1, lane 2, lane 3, pool.
Until the chains are stitched, each ``scan_out`` is tied low in the RTL.

Clock gates are ``ICGx*`` cells behind the wrapper ``asu_clock_gate``, with
the test enable tied to ``scan_en``.

================ ============ ======= ===============================================
Top chains       Level        Clock   Contents
================ ============ ======= ===============================================
0 to 2           Top          clk     Core-domain flops of the top
3                Top          hclk    Fabric-domain flops of the top
4 to 7           ``u_lane0``  clk     Lane chains 0 to 3
8 to 11          ``u_lane1``  clk     Lane chains 0 to 3
12 to 15         ``u_lane2``  clk     Lane chains 0 to 3
16 to 19         ``u_lane3``  clk     Lane chains 0 to 3
20 to 23         ``u_pool``   clk     Pool chains 0 to 3
================ ============ ======= ===============================================

Chains are stitched by location after the first global placement, and the
four chains of one level differ in length by at most one flop. No chain mixes
clocks, so no lockup latch is needed. The chain lengths are to be measured
from the stitched netlists. The ASAP7 scan flop has only an inverted output,
so a chain inverts its data once for each such flop, and the scan shift test
takes each chain's polarity from its netlist. In shift mode ``test_mode``
holds both synchronized resets inactive and ``scan_en`` opens every clock
gate. A capture is one clock cycle with ``scan_en`` low between two shifts.
The shift mode therefore leaves ``scan_en`` free, with the chains' budget,
so that its tree, the capture cycle and their hold are timed at 10 ns.

Data registers are gated as the pipeline section states. Clock gates also
serve the staging registers, the snapshot and the configuration input
registers, each enabled by its own load. Valid bits and state registers are
never gated, because their reset must always take effect.

Spare cells
-----------

Every level carries spare cells in its base, so that a fault found after
tapeout can be fixed by a change of metal and vias alone. That change is
their function. Spares are their own kind of cell: they are not counted
toward the cell estimates, and they are not logic added to reach a size.

A cluster holds one cell of each kind that a small control fix needs, all
at the smallest size of the kind, and a tie cell whose output holds every
spare input low.

============ ====================== =================================================
Kind         Cell                   Used as
============ ====================== =================================================
Inverter     ``INVx1``              Inversion, the mux's select
Buffer       ``BUFx2``              Driving a long new net
NAND, NOR    ``NAND2xp5``,          Decodes, gating
             ``NOR2xp33``
AND, OR      ``AND2x2``, ``OR2x2``  Qualifying and merging conditions
XOR          ``XOR2xp5``            Comparisons, parity
AOI21, OAI21 ``AOI21xp5``,          A set-hold-clear term of a register in one cell
             ``OAI21xp5``
Mux          ``AOI22xp5``           An inverting two-input mux, with the inverter on its select
Flop         ``SDFHx1``             A new register, already clocked and in a chain
Tie          ``TIELOx1``            Holds the spare inputs low
============ ====================== =================================================

A cluster takes 1.18 um2. The spare flop is a working scan flop of the kind
that the registers use. Its clock pin is on the ungated ``clk``, so the tree
builder balances it like any other register, its data input is on the tie,
and it is stitched into a chain, which the chain step balances with the
spares in it. Every flop of the base is therefore in a chain, and a change
that takes a spare flop touches neither the tree nor the chains. The gates
and the tie are kept from every repair, and no repair may use a spare.

Clusters are placed after global placement and before the clock tree,
because the tree must see the spare flops and the rows must still have
room. The placement script samples the rows every few microns where logic
is or can come and the pins, and takes clusters until every sample lies
within the level's limit of a cluster. The limit keeps a margin below the
bar, which is measured from every standard cell of the routed layout to
the centre of the nearest whole cluster. A cluster stands as one locked
strip of cells in one row, so that it stays whole through the later stages.

========== ============== ================ ================== ========================
Level      Bar            Placement limit  Extra clusters     Clusters
========== ============== ================ ================== ========================
Lane       25 um          21 um            Two beside the     11 (three of them extra)
                                           counter loop, one
                                           beside the
                                           configuration unit
Pool       25 um          21 um            None               42
Top        40 um          37.5 um          None               24, in the channels
========== ============== ================ ================== ========================

Revisions B and C both changed the lane's counter update loop, and the
saturation flag also changes the configuration unit's register answer, so
the lane has extra clusters at the centre of the loop's sum registers and of
the configuration unit's registers. The spares take at most 2% of each
level's standard-cell area and keep the lane and the pool within their
utilization targets (54% and 47%). The run record of the spare cells gives
the measured area, reach and utilization of each level.

Revision B
----------

Revision A wraps both counts. Revision B makes them saturate, as a functional
change on the routed lane of about 70 gates and no new flops, with at most
400 cells added or moved. Floorplan, macros, clock tree, pool and top stay
frozen. Saturation forces every bit of a count to one when its adder carries
out, which takes about three gate levels including the buffers that spread
the carry over 36 or 28 bits. The ASU interface page (Counting) gives the
behaviour at the ports.

The carry out of each adder is not a signal of revision A, and rebuilding
the adder would move far more than 400 cells. The carry is therefore formed
from the adder's top bit and its operands' top bits,
``carry = (a & b) | ((a | b) & ~sum)``, so that the adders stay exactly as
they are. A configuration access adds zero to both counts and never carries,
so reads and writes are the same in both revisions.

Revision A's RTL, testbench and scripts stay unchanged, so that make still
rebuilds revision A. The changes of revision B to the RTL, the model and the
testbench are patches in ``eco/``, which make applies to a copy in the build
folder. The model takes the revision as a parameter.

A gate level at the slow corner takes 25 to 30 ps in SLVT at a fanout of
about four (NAND2 and AO21 in the slow-corner Liberty), so three levels need
about 80 ps. Every path that ends at the counter sum register therefore keeps
at least 80 ps of setup slack at sign-off in revision A. The saturation logic
sits after the adders, so the rule covers the loop and also the paths from
the macros, of which the one through the byte addend is the longest.

============================================================= ================ ================
Path into the sum register                                    Time used        Slack
============================================================= ================ ================
Sum register, operand select, adder (the loop)                about 450 ps     about 430 ps
Counter macro, bank and forward select, adder                 about 590 ps     about 300 ps
Member macro, addend and clamp, adder                         about 700 ps     about 180 ps
============================================================= ================ ================

These figures are estimates at about 27 ps a level with the 5% derate. The
macro paths rest on the typical-only SRAM model with its 10% derate and the
50 ps early clock. In LVT the addend path would fall near 50 ps, so keep it
in SLVT.

On the first routed lane the member macro's path kept 26 ps and the counter
macros' 84 ps. The sum register sits behind its own clock gate, which put
its clock as early as the macros' 50 ps lead, so the macros gained nothing.
The member table is therefore tapped 120 ps and the counters' read port
90 ps ahead of the registers' mean, and from the clock tree on the layout
gives the paths into the sum register 80 ps less than the period, so that
its repairs keep the reserve. The routed lane of the release run on commit
e3e9b22 then keeps, at sign-off's slow corner with its extracted wires
(``make check-reserve``):

============================================================= ================
Path into the sum register                                    Slack
============================================================= ================
Sum register, operand select, adder (the loop)                195.5 ps
Counter macro, bank and forward select, adder                 141.1 ps
Member macro, addend and clamp, adder                         112.4 ps
Any start (from ``stage_length``)                             102.5 ps
============================================================= ================

The strip between the counter columns keeps a placement density of about
45%, which leaves several hundred square microns beside the adders. Revision
B's gates need about 10 um2 with their buffers. Revision B places new cells,
so it needs no spare cells. The spare cells of the base (Spare cells) are
for later changes that may touch only metal and vias.

The ECO on the routed lane (``make layout-lane-revb``) adds 86 cells (62
two-input ORs, the carry logic and inverters), moves and resizes none, and
sweeps the two cells that fed only old data inputs. The loop into the sum
register keeps 157.8 ps at the layout's slow corner, down from 226.9 ps, and
the member table's path 97.3 ps, down from 128.6 ps. The run record of
revision B on the routed lane gives the method and the figures.

.. image:: img/lane_revb.png
   :width: 360

Revision C
----------

Revision C adds the saturation flag ``SATURATED`` in bit 8 of ``LANE_INFO``
to revision B (ASU interface, Saturation flag). It is made as a metal-only
change on revision B's routed lane, with spare cells of the base alone. No
cell is added, removed, moved or resized, and the pool and the top stay as
they are in revision B, signed off again with revision C's lane views.

The flag needs one register and about ten gates.

================================= =================================================================
Signal                            Logic
================================= =================================================================
Set                               ``s10_valid & (s10_byte_carry | s10_packet_carry)``
Clear                             LANE_INFO write served in the idle state with ``wdata_q[8]`` set
Next flag                         ``~reset & (set | (flag & ~clear))``
Read data bit 8                   The flag, for a LANE_INFO read
Error response                    Low for every LANE_INFO write
================================= =================================================================

The set takes revision B's carries, which are high exactly when a sum would
pass all ones, so the flag follows the clamp. Stage 10 keeps its operands
in idle cycles, so the carries of a saturating hit stay high after it, and
the set is therefore qualified by ``s10_valid``. A configuration access
adds zero to both counts, so it never carries and never sets the flag. The
register is on the ungated ``clk`` and loads on the edge that loads the sum
register, which orders it against reads and clearing writes on that edge.
Setting the flag when the counter is written back, two edges later, would
lose a clear served in between.

The register is a spare scan flop beside the counter loop. It is already
clocked and stitched into a chain, so the change touches neither the clock
tree nor the chains. Its data input moves from its tie to the new logic,
and its output keeps driving the next scan input and also feeds the flag
logic and the read data. The set path starts at the carries inside the
loop and adds one load to each carry net, so the gates come from the spare
clusters beside the loop, and the loop keeps positive slack.

