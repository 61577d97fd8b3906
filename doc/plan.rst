ASU plan
========

The action and selector unit (ASU) is one stage of a switch's action path.
Four lanes each resolve one match result per cycle to a member, count the
hit against that member and read the member's action entry from a shared
pool. The pool aligns each entry into the lane's quarter of a 1,024-bit
action bus. The block runs at 1.125 GHz (889 ps) and returns every result
exactly 18 cycles after its match result. What you see at the ports and in
the address map is given in the interface page (ASU interface). This page is
the specification of the inside: partitions, pipeline, configuration path,
floorplan and clocking.

Levels
------

============== ============ ===================== =====================================
Level          Module       Instances             Memories
============== ============ ===================== =====================================
Top            ``asu``      one                   none of its own
Lane           ``asu_lane`` ``u_lane0``..``u_lane3`` one ``fakeram_256x128`` (group),
                                                  one ``fakeram_256x64`` (member), four
                                                  ``fakeregfile_128x64`` (counters)
Pool           ``asu_pool`` ``u_pool``            eight ``fakeram_256x128`` (banks)
============== ============ ===================== =====================================

The lane is hardened once and placed four times. Its parameter ``MAX_GROUP``
(the width of the live-member bitmap) has its value as the default in
``asu_lane``, because the top instantiates the hardened block without
overrides.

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
retimes it once. ``test_mode`` holds both synchronized resets inactive.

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
the core domain is in reset, after a core reset until the core side has seen
``req`` low, and while an access whose fabric side was reset is still being
served. The synchronizer that carries ``req`` into the core domain has no
reset, so a core reset cannot make an old request look new. While the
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
