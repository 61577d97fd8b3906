ASU interface
=============

The action and selector unit (ASU) takes four match results per cycle, one
on each lane, and returns for each one the action entry of the member that it
names, exactly 18 cycles of ``clk`` later. Along the way it resolves selector
groups to members and counts every hit against its member. Software reaches
the tables through an AHB-Lite slave on the fabric clock ``hclk``.

This page gives what you see at the ports and in the address map. It is the
reference for the testbench and the reference model.

Ports
-----

Every port of the top ``asu``. Pin edges follow the floorplan in the plan.

================== ===== ====== ====== ===============================================
Port               Dir   Width  Clock  Function
================== ===== ====== ====== ===============================================
``clk``            in    1             Core clock, 889 ps
``rst_n``          in    1             Core reset, active low, asynchronous assertion
``hclk``           in    1             Fabric clock, 2.5 ns, asynchronous to ``clk``
``hresetn``        in    1             Fabric reset, active low, asynchronous assertion
``match_valid``    in    4      clk    One bit per lane
``match_data``     in    256    clk    Lane ``l`` in bits ``64l+63:64l``
``action_valid``   out   4      clk    One bit per lane, 18 cycles after ``match_valid``
``action_data``    out   1024   clk    Action entries in ALU order
``action_context`` out   72     clk    Lane ``l`` in bits ``18l+17:18l``
``action_error``   out   4      clk    One bit per lane
``ahb_hsel``       in    1      hclk   Slave select
``ahb_haddr``      in    17     hclk   Byte address
``ahb_htrans``     in    2      hclk   Transfer type
``ahb_hwrite``     in    1      hclk   Write when high
``ahb_hsize``      in    3      hclk   Transfer size, only 3'b010 (32 bits) is served
``ahb_hwdata``     in    32     hclk   Write data
``ahb_hready``     in    1      hclk   Bus ready
``ahb_hreadyout``  out   1      hclk   Slave ready
``ahb_hresp``      out   1      hclk   Response, 1 for ERROR
``ahb_hrdata``     out   32     hclk   Read data
``scan_en``        in    1             Scan shift enable
``test_mode``      in    1             Holds both synchronized resets inactive
``scan_in``        in    24            Chains 0 to 3 in the top, 4 to 23 in the partitions
``scan_out``       out   24            Chain outputs, tied low until the chains are stitched
================== ===== ====== ====== ===============================================

In functional mode ``scan_en`` and ``test_mode`` are held low.

Match results
-------------

A match result is presented on ``match_data`` with its ``match_valid`` bit in
one ``clk`` cycle. Every lane can take a result in every cycle.

========== ======= =============================================
Bits       Field   Meaning
========== ======= =============================================
15:0       pointer Group or member pointer, see below
29:16      length  Packet length in bytes, unsigned
47:30      context Returned unchanged on ``action_context``
63:48      hash    Selection hash, unsigned
========== ======= =============================================

Pointer bit 15 selects a group. A group pointer carries the group index in
bits 7:0, and bits 14:8 must be zero. A member pointer carries the member
index in bits 8:0, and bits 14:9 must be zero. A pointer with a reserved bit
set is a pointer error.

Action results
--------------

A result presented in cycle ``t`` appears on the outputs in cycle ``t + 18``,
counted in ``clk`` cycles, whatever the pointer, the tables or the
configuration traffic. Lookups are never stalled and never dropped.

``action_data`` is in ALU order, which interleaves the lanes by 32-bit word.
Word ``j`` (0 to 7) of lane ``l`` is in bits ``32(4j+l)+31 : 32(4j+l)``. In a
cycle in which ``action_valid[l]`` is low, lane ``l``'s words of
``action_data``, its context and its error bit are all zero. When
``action_valid[l]`` is high, the context is the match result's, and the data
is the entry read from the pool with every bit above the entry's width zero.

``action_error[l]`` is set with ``action_valid[l]`` when any of these holds:

=========================== ================================================ =====================
Case                        Data returned                                    Hit counted
=========================== ================================================ =====================
Pointer error               All zero                                         No
Pair not allotted to lane   All zero                                         Yes
Offset plus width over 7    Bits beyond the 256-bit window are zero          Yes
Entry runs past word 511    Bits beyond word 511 of the pair are zero        Yes
=========================== ================================================ =====================

Selection
---------

A group pointer reads the group entry. The live count ``c`` is the number of
set bits in the low ``MAX_GROUP`` bits of the bitmap (``MAX_GROUP`` is a
parameter of the lane, 80 in this design, which ``LANE_INFO`` reads back). With the 16-bit hash
``h``, the selector computes ``n = (h * c) >> 16``, so ``n < c``, and finds the
bit position ``i`` of the set bit that has exactly ``n`` set bits below it.
The member is ``(base + i) mod 512``. A group with ``c = 0`` resolves to its
fallback member. A member pointer names its member directly.

Counting
--------

Every lookup without a pointer error counts one hit on its member. The
counter entry holds a 28-bit packet count in bits 63:36 and a 36-bit byte
count in bits 35:0. A hit adds one to the packet count and
``max(0, length + overhead)`` to the byte count, where ``overhead`` is the
member's signed byte overhead. Hits on one member are legal in consecutive
cycles. Each lane has its own member and counter tables.

Revisions A and B differ only in what a count does at its end. In revision A
both counts wrap modulo 2^28 and 2^36. In revision B each count saturates on
its own: a hit whose sum would pass the count's all-ones value (2^28 - 1
packets, 2^36 - 1 bytes) leaves that count at all ones, and the other count
adds as usual. This holds for every hit, whatever the spacing of hits on one
member. A count at all ones stays there, and a byte addend of 0 (from a
negative overhead) leaves it unchanged. A counter written from the
configuration port holds the written value, all ones included, and its next
hit saturates from there.

A core reset does not clear a saturated count. The counter table keeps its
contents through the reset (Resets, Core reset), so a count at all ones
still reads all ones after it, whichever of the hits in flight at the fall
were counted, and every later hit leaves it there. Only a counter write
makes it count again.

Saturation flag
---------------

Revision C counts as revision B and adds one flag per lane, ``SATURATED``
in bit 8 of ``LANE_INFO``. It tells software that some count of the lane
has stopped at all ones since the flag was last cleared.

The flag is set by every hit whose sum would pass the all-ones value of
either of its counts. That is exactly the case in which revision B leaves
the count at all ones instead of adding. A hit that brings a count exactly
to all ones does not set it, nor does a hit that adds 0 bytes to a byte
count already at all ones, because neither sum passes all ones. A hit on a
packet count already at all ones sets it again. The operation must be a
hit. A counter read or a counter write from the configuration port never
sets the flag, whatever value it reads or writes, and an idle cycle never
sets it.

The flag is set on the ``clk`` edge that loads the hit's sum into the
counter's sum register. For a hit presented in cycle ``t`` that is the edge
at the end of cycle ``t + 10``, two edges before the counter is written
back. Reads and writes of ``LANE_INFO`` are ordered against hits by that
edge, as follows, where edge ``E`` is the ``clk`` edge on which the lane
serves the access (Transfers), the edge that registers the lane's response
to it.

- A read returns the flag as set by hits whose sums loaded before ``E``.
- A write with bit 8 set clears the flag on ``E``. A hit whose sum loads on
  an earlier edge is cleared. A hit whose sum loads on ``E`` itself leaves
  the flag set, so a set wins over a clear on the same edge.
- A write with bit 8 clear changes nothing. Every other written bit is
  ignored, and every write to ``LANE_INFO`` that the lane serves answers
  OKAY. A transfer that the slave refuses while the core domain is not
  ready still gets ERROR (Resets).

A core reset clears the flag, so after the release it holds only what the
hits presented since then have set. A fabric reset leaves it as it is. In revisions A and B
bit 8 reads 0, and a write to ``LANE_INFO`` gets ERROR.

Pool read
---------

The member entry gives the action pointer ``p`` (13 bits, in 32-bit words),
the width field ``w`` (entry width in 32-bit words, less one) and the
overhead. The pointer splits into the pair ``p[12:11]``, the word within the
pair ``k = p[10:2]`` and the offset ``o = p[1:0]``. Pool word ``k`` of a pair
is 128 bits. The window is ``{word k+1, word k}``, 256 bits, where word
``k+1`` reads as zero when ``k = 511``. The entry is the window shifted down
by ``32 * o`` bits and cut to ``32 * (w + 1)`` bits. Entries of up to 160 bits
may start at any offset. A wider entry must keep ``o + w <= 7``. An entry
with ``k = 511`` must keep ``o + w <= 3``. Otherwise the error of the table
above is raised.

Each pair (banks ``2p`` and ``2p+1``) belongs to exactly one lane, as the
allotment register ``POOL_ALLOT`` says. After a core reset pair ``p`` belongs
to lane ``p``. A lane may own several pairs or none, and a pair is never
shared, so lookups never conflict. A lookup into a pair that its lane does
not own reads nothing and returns zero data with ``action_error``.

Address map
-----------

Addresses are byte addresses on ``ahb_haddr[16:0]``. Every register and
table word is 32 bits, on a 4-byte boundary.

====================== ======================== =========================================
Address                Region                   Contents
====================== ======================== =========================================
``0x4000l + 0x0000``   Lane ``l`` group table   256 entries of 4 words (16 bytes)
``0x4000l + 0x1000``   Lane ``l`` member table  512 entries of 1 word
``0x4000l + 0x2000``   Lane ``l`` counter table 512 entries of 2 words (8 bytes)
``0x4000l + 0x3000``   Lane ``l`` registers     ``LANE_INFO``
``0x10000``            Pool                     2,048 words of 4 words (16 bytes)
``0x18000``            Top registers            ``ASU_ID``, ``POOL_ALLOT``
====================== ======================== =========================================

Any other address in the map is unmapped and gets ERROR: lane offsets
``0x1800`` to ``0x1FFF`` and ``0x3004`` to ``0x3FFF``, and top addresses
``0x18008`` to ``0x1FFFF``.

Group entry, 128 bits, word ``j`` in bits ``32j+31:32j``:

=========== ========== =====================================================
Bits        Field      Meaning
=========== ========== =====================================================
79:0        bitmap     Live members, bit ``b`` for member ``base + b``; bits
                       from ``MAX_GROUP`` up are ignored by lookups
104:96      base       Member base
120:112     fallback   Member used when no bit is live
others      reserved   Stored and read back, ignored by lookups
=========== ========== =====================================================

Member entry, 32 bits:

=========== ========== =====================================================
Bits        Field      Meaning
=========== ========== =====================================================
12:0        pointer    Action pointer in 32-bit words of the pool
15:13       width      Entry width in 32-bit words, less one
23:16       overhead   Signed byte overhead, two's complement
31:24       reserved   Stored and read back, ignored by lookups
=========== ========== =====================================================

Counter entry, 64 bits: the low word (offset 0) holds bits 31:0 and the high
word (offset 4) bits 63:32.

Pool word ``W`` (0 to 2,047) lies at ``0x10000 + 16W``, its 32-bit word ``j``
at ``+ 4j``. ``W[10:9]`` is the pair and ``W[8:0]`` the word ``k`` within it.

Registers:

============== =========== ====== ========== ==============================================
Name           Address     Type   Reset      Contents
============== =========== ====== ========== ==============================================
``LANE_INFO``  lane 0x3000 RO     MAX_GROUP  Bits 7:0 hold ``MAX_GROUP``, the rest read zero
                           (A, B)
``LANE_INFO``  lane 0x3000 RW1C   MAX_GROUP  Bits 7:0 hold ``MAX_GROUP``, bit 8 is
                           (C)               ``SATURATED`` (Saturation flag), cleared by
                                             writing 1, the rest read zero
``ASU_ID``     0x18000     RO     0x41535501 Block identifier (0x415355) and the top's
                                             revision (0x01), the same in revisions A, B
                                             and C
``POOL_ALLOT`` 0x18004     RW     0x000000E4 Bits ``2p+1:2p`` hold the lane that owns pair
                                             ``p``, bits 31:8 read zero
============== =========== ====== ========== ==============================================

A write to a read-only register gets ERROR and changes nothing. In revision C
every write to ``LANE_INFO`` answers OKAY.

Transfers
---------

The slave serves single 32-bit transfers (``ahb_hsize`` 3'b010, address bits
1:0 zero). A NONSEQ or SEQ transfer with another size, with an unaligned
address or to an unmapped address gets an ERROR response and changes
nothing. IDLE and BUSY transfers get a zero-wait OKAY. Every served transfer
inserts wait states while it crosses into the core domain, so a transfer
takes several ``hclk`` cycles. An ERROR response is the usual two cycles:
``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high.

With no other access in progress, a lane serves an access to its registers
on the fifth ``clk`` edge after the first ``clk`` edge that follows the
``hclk`` edge ending the transfer's first data-phase cycle. Where that
``hclk`` edge lies within 420 ps of a ``clk`` edge, the lane can serve the
access one edge earlier or later. The figure covers the insertion delays of
both clock trees to the crossing's flops and the synchronizers'
clock-to-output and setup and hold, at the slow and fast corners. Right
behind another transfer, the rule can count from the next ``hclk`` edge
instead.

Reads return the addressed word. Writes behave by region:

- Member table: a read-modify-write of the 64-bit row that holds the member
  and its row partner (members ``2r`` and ``2r+1``). The partner is left as
  it was.
- Group table and pool: words 0, 1 and 2 of an entry are written into a
  staging register, and each sets its bit of a mask. The staging register
  remembers the entry index of the words that it holds. A write to another
  entry restarts the mask with that word alone. Writing a word that is
  already staged replaces it. The write of word 3 commits all 128 bits in
  one cycle if the mask, with word 3, is full, and answers OKAY. Otherwise it answers
  ERROR and writes nothing. Either way the mask is cleared.
- Counter table: the high word is written first, into a staging register
  tagged with the counter's index. The low-word write commits both words at
  once if a high word for the same index is staged, and answers OKAY.
  Otherwise it answers ERROR and writes nothing. Either way the staging is
  cleared.
- Counter reads: a low-word read returns bits 31:0 and takes a snapshot of
  bits 63:32 of the same value, tagged with the index. A high-word read
  returns the snapshot if its index matches, and otherwise answers ERROR.
  Each lane holds one snapshot. It stays valid until the next low-word read
  that is served, or a core reset. A low-word read that ends with ERROR
  after 256 cycles leaves the earlier snapshot as it was.

Each lane holds two separate staging registers, one for its group table and
one for its counter high word, and the pool holds one. A write to one of them
never disturbs another. A commit that ends with ERROR after 256 cycles
writes nothing to the table and still clears its mask or staging. A core
reset clears every mask, staging register and snapshot.

Configuration against lookups
-----------------------------

An access that needs a table port is served in the first cycle in which no
lookup uses that port. Lookups use the ports as follows.

============== ==================================================================
Port           Used by
============== ==================================================================
Group table    Each lookup with a group pointer and no pointer error
Member table   Each lookup without a pointer error
Counter table  Each lookup without a pointer error, as an operation slot
Pool bank      Each lookup that reads the bank (words ``k`` and ``k+1`` of an owned pair)
============== ==================================================================

A member write needs two such cycles, one to read the row and one to write
it, and the whole access must finish within the time below. Register
accesses, staging writes (group and pool words 0 to 2, counter high words) and
the snapshot read need no port, so they are always served.

If an access finds no free cycle within 256 ``clk`` cycles of reaching its
partition, it ends with ERROR and changes nothing. Under back-to-back lookups
that use a port on every cycle, every access to that port therefore ends
with ERROR. The switch's pipeline must leave idle cycles for table
maintenance.

Where requests meet on one address or resource, the outcome is as follows.

Hits on one member 1, 2, 3 or 4 cycles apart
   Each hit sees the sum of all earlier hits. The counter ends exactly as if
   the hits were applied one at a time in the order in which they were
   presented, whatever their spacing.

Hits from two lanes in one cycle
   They reach different tables, so nothing is shared.

Counter read or write against hits on the same member
   A counter access enters the update pipeline as an operation in a cycle
   that no hit uses, and is ordered against hits by that cycle. A read
   returns every hit presented before it and none after it. A write replaces
   the count. Hits presented before it are lost in the new value, and hits
   after it add to it. No hit is ever half-applied.

Clearing write to ``LANE_INFO`` against a saturating hit (revision C)
   Ordered by the edge that loads the hit's sum (Saturation flag). A hit
   whose sum loads on the edge that serves the write leaves the flag set.

Staged group, pool and counter writes against lookups
   A commit writes the whole entry in one cycle. A lookup sees either all of
   the old entry or all of the new one. A pool entry that spans two pool
   words is written as two commits, so a lookup between them can see one old
   and one new word. Update an entry only while no lookup uses it, or write
   the new entry elsewhere and then switch the member's pointer.

Member read-modify-write against lookups
   Lookups only read the member table, so they see the old row until the
   write cycle and the new one after it. The partner member is unchanged in
   both.

Allotment changes against lookups in flight
   Ownership is checked once, in the pool's request stage, against the
   allotment of that cycle. A lookup in flight when ``POOL_ALLOT`` changes
   is judged by whichever value holds when it reaches that stage. Change the
   allotment only while the lanes concerned are idle.

Configuration accesses under back-to-back lookups
   Lookups keep their rate and latency. Accesses to ports that the lookups
   use end with ERROR after 256 cycles. Register and staging accesses are
   served as usual.

Two AHB-Lite transfers
   They are served one at a time, in bus order.

Resets
------

Each domain is reset alone. ``rst_n`` resets the core domain (the lanes, the
pool and the top's core logic). ``hresetn`` resets the fabric domain (the
AHB-Lite slave). Both are asserted asynchronously and released through a
synchronizer in their own domain.

Core reset
   From the second ``clk`` edge after ``rst_n`` falls, every action output is
   zero, and it stays zero until the first result presented after the
   release. Before that edge each lane shows either its result due or zeros.
   Results in flight are lost. A hit presented more than 18 cycles before
   ``rst_n`` falls is counted; of the later hits, an unbroken run in
   presentation order may be counted, and a hit presented in the cycle of
   the fall is not. Results presented while ``rst_n`` is low never appear
   and count no hit, and every result presented from the eighth ``clk``
   cycle after ``rst_n`` rises is served. An earlier one is either served
   and counted or lost and not counted, and no lost one follows a served
   one. Tables keep their contents. ``POOL_ALLOT`` returns to
   0xE4, and every staging mask and snapshot is cleared. In revision C the
   saturation flag of every lane is cleared.

   A transfer that starts after ``rst_n`` falls gets ERROR and is not
   carried out. Until the ready level has crossed, the ERROR can follow
   wait states. After that, the ERROR comes at once, with no wait state
   before it. A transfer in progress when the core reset arrives ends
   with ERROR, except that one whose answer is already crossing into the
   fabric domain may still end with OKAY within five ``hclk`` cycles of the
   fall, and was then carried out. The bound follows from the crossing: the
   ready level falls at the second ``clk`` edge after the fall, takes up to
   three ``hclk`` edges to pass its synchronizer, and an answer seen just
   before that ends the transfer within two more cycles. Whether a transfer
   in progress that ends with ERROR was carried out is not defined, because
   the reset is asynchronous to the fabric. After the release the core
   domain accepts no access until the slave has seen the ready level low
   and the core domain has seen the fabric's request low and has signalled
   that it is ready, so an abandoned request can never acknowledge a later
   one. A transfer that starts in the first ``hclk`` cycle after ``rst_n``
   rises gets ERROR. Once the ready level has crossed, within 40 ``hclk``
   cycles of the release with both clocks running, transfers are served
   normally. These rules hold for an ``rst_n`` pulse of any width.

   ``hclk`` may stop only while no transfer is in progress. After a core
   reset during a stop, the first transfer after ``hclk`` restarts is served
   (OKAY, and carried out) or refused (ERROR, and not carried out), and
   transfers are served normally within 40 ``hclk`` cycles of the restart.

Fabric reset
   The slave returns to idle with ``ahb_hreadyout`` high, after completing an
   ERROR response whose first cycle it has given, and its request to the
   core drops. It is idle from the third ``hclk`` edge after ``hresetn``
   falls. An access that the core domain has not yet taken is
   dropped. One that it has taken completes (or ends after 256 cycles), and
   its response is discarded. The core domain is not ready until that
   access has ended and it has seen the request low, and the slave answers
   ERROR to any transfer while the core domain is not ready. A transfer that
   starts in the first four ``hclk`` cycles after ``hresetn`` rises is served
   (OKAY, and carried out) or refused (ERROR, and not carried out). Lookups and the
   saturation flags of revision C are not affected by a fabric reset.

Scan
----

``scan_en`` shifts every chain by one bit per rising edge of its clock. The
top's chains 0 to 2 hold its core-domain flops and shift on ``clk``. Chain 3
holds its fabric-domain flops and shifts on ``hclk``. Chains 4 to 23 are the partitions', four
each: lane 0 holds chains 4 to 7, lane 1 8 to 11, lane 2 12 to 15, lane 3 16
to 19 and the pool 20 to 23.
