ASU integration notes
=====================

The ASU sits between the match unit and the action ALUs of one pipeline
stage. The switch carries 64 of them, one in each stage of its four pipes.
Each takes four match results per cycle on its north edge and returns four
action entries on the same edge, exactly 18 cycles later, in the order that
the ALUs expect. Software programs its tables over an AHB-Lite slave on the
west edge. These notes say what the chip and its software must provide. The
ports, registers and observable behavior are specified in ASU interface, and
the inside of the block in ASU plan.

Connections
-----------

================================== ======= ======== ==========================================================
Ports                              Edge    Clock    What the chip provides
================================== ======= ======== ==========================================================
``match_valid``, ``match_data``    North   clk      Match results, valid at most 400 ps after the clock edge
``action_*``                       North   clk      ALU inputs that need the data at most 445 ps before the next edge
``ahb_*``                          West    hclk     Fabric inputs valid 1.0 ns after the edge, outputs needed 1.1 ns before the next
``clk``, ``rst_n``                 West             Core clock of 889 ps and its reset
``hclk``, ``hresetn``              West             Fabric clock of 2.5 ns, asynchronous to ``clk``, and its reset
``scan_*``, ``test_mode``          West             Test access, with ``scan_en`` and ``test_mode`` low in functional mode
================================== ======= ======== ==========================================================

The delays above are the specification's, with inputs driven by a BUFx2 cell
and outputs loaded with 10 fF. The action pins run in ALU order from bit 0 at
the west end to bit 1,023 at the east end, so the ALUs' own inputs can line up
with them. The block's clock insertion delay, which the chip's clock tree must
balance against the match unit and the ALUs, is the mean arrival at the
top's registers from the ``clk`` pin: about 667 ps at the slow corner and
321 ps at the fast corner on the routed top (its final clock report in the
release run on commit d28c5c1), with the partitions' registers within 23.5 ps
of it at the slow corner and 17.9 ps at the fast corner.

The block routes up to M7, supplies included, and its supply is fed where the
chip's grid lands on its M7 straps. Those are pins of the block: VDD and
VSS pairs every 10.56 um across the die, and every 4.32 um over the four
lanes. The block's own static drop stays within 2% (1% in the partitions and
1% in the top); the top's own share, 0.31% on VDD and 0.28% on VSS at the
partitions' own power, was analyzed with every M7 strap fed along its whole
length, so the chip's grid should land on each of them. The chip's grid adds
its own drop on top of that.

Table maintenance
-----------------

Lookups are never stalled and never dropped, and every lookup uses table
ports as ASU interface, Configuration against lookups lists. A configuration
access that needs a port waits for a cycle in which no lookup uses it. If no
such cycle comes within 256 core cycles, the access ends with ERROR and
changes nothing. Under back-to-back lookups that use a port on every cycle,
every access to that port therefore fails.

The switch's pipeline must leave idle cycles for table maintenance. The
simplest rule is an idle cycle (``match_valid`` low) on a lane within every
256 core cycles for each access to that lane's tables, and two for a member
write. An idle cycle on a lane also frees the pool banks of the pairs that it
owns. The cycles can fall anywhere, because a waiting access takes the first
free one.

================================= ===============================================================
Access                            Frees its port
================================= ===============================================================
Group table of lane ``l``         A cycle with no group lookup on lane ``l``
Member table or counter, lane l   A cycle with no lookup on lane ``l``, or one with a pointer error
Member write, lane ``l``          Two such cycles
Pool word in pair ``p``           A cycle in which the lane that owns pair ``p`` reads no window in that word's bank
Registers, staging writes         Nothing, these are served at once
================================= ===============================================================

Accesses are served one at a time. Each takes several ``hclk`` cycles to
cross between the clock domains (to be measured), and that sets the rate at
which software can rewrite the tables.

Placing action entries
----------------------

An action pointer ``p`` addresses the pool in 32-bit words. Its bits 12:11
give the pair, bits 10:2 the 128-bit pool word ``k`` within the pair and bits
1:0 the offset ``o`` within that word. A lookup reads pool words ``k`` and
``k + 1`` of the pair, so the table compiler must place every entry of
``w + 1`` words under these rules:

* The entry lies within two consecutive pool words, ``o + w <= 7``. Entries
  of up to 160 bits meet this at any offset. A 192-bit entry needs an offset
  of 2 at most, a 224-bit entry 1 at most and a 256-bit entry 0.
* The entry ends within its pair. At ``k = 511`` only word 511 is read, so
  there the entry needs ``o + w <= 3``.
* The entry lies in a pair that the lane using it owns in ``POOL_ALLOT``.

An entry that breaks a rule returns zeros beyond the part that can be read,
sets ``action_error`` and still counts its hit. A pair holds 2,048 32-bit
words, and placing the wide entries first on the offsets they allow, with
the narrow ones packed into the gaps, keeps the loss small.

This falls short of the requirement that entries of 32 to 256 bits start at
any 32-bit offset. The two single-port banks of a pair cannot deliver the
three pool words that a wider entry at a high offset would need within the
fixed latency. It stays an open item against the requirement.

Software sequences
------------------

Group entries and pool words are 128 bits and counters 64 bits, but the bus
carries 32. The wide entries are staged in the partition and committed in
one cycle, so a lookup sees either the old entry or the new one.

============================ ========================================================== =========================================
Operation                    Sequence                                                   After an ERROR
============================ ========================================================== =========================================
Write a group entry          Words 0, 1 and 2 in any order, then word 3, which commits  Nothing was written. Write all four again.
Write a pool word            The same, with the pool word's four 32-bit words           As for a group entry
Write a member               One write                                                  Nothing was written. Retry.
Write a counter              High word, then low word, which commits both               Nothing was written. Start with the high word.
Read a counter               Low word, then high word from the snapshot                 Start again with the low word.
Read any other word          One read                                                   Retry.
============================ ========================================================== =========================================

A member write changes only its own member, and lookups see the whole old
member or the whole new one. A group commit is atomic in the same way.

A pool entry that spans two pool words needs two commits, and a lookup
between them can see one old and one new word. To change an entry that
lookups may use, write the new entry to a free place, then switch the
member's pointer with one member write. Every lookup that read the old
pointer has reached the pool by the time that write answers OKAY, so the old
place is free for reuse from then on.

Each lane has one staging register for group entries and one for counter
high words, and the pool has one for its words. Each remembers the entry
that it holds. A staged write to another entry restarts the staging, and the
commit of the first entry then fails with ERROR. Two software threads that
stage into the same partition at once will therefore make each other fail.
Serialize staged sequences per partition, or retry the whole sequence after
an ERROR. A counter snapshot is likewise replaced by the next low-word read
in the same lane, and the high-word read of the first counter then gets
ERROR.

Counters
--------

Every hit adds one packet and the packet length plus the member's overhead
(never less than zero) in bytes. In revision A both counts wrap. Poll each
counter faster than it can wrap, and take differences modulo the count's
width.

=============== ======= =========================================================== ====================
Count           Width   Fastest growth                                              Shortest wrap time
=============== ======= =========================================================== ====================
Packets         28 bits One hit per cycle at 1.125 GHz                              0.24 s
Bytes           36 bits One hit per cycle of 16,383 bytes with an overhead of 127   3.7 ms
=============== ======= =========================================================== ====================

A counter write replaces the count, and hits presented before the write are
lost. Clearing a live counter therefore loses the hits between your last
read and the clear. Keep a software copy and work with differences instead.
In revision B each count stops at its all-ones value instead of wrapping,
on its own (ASU interface, Counting). A count that reads all ones has
therefore saturated, and differences taken after that point are no longer
exact. Clear or rewrite a saturated counter to count again.

Revision C adds ``SATURATED`` in bit 8 of each lane's ``LANE_INFO``, set by
any hit that saturates a count of that lane (ASU interface, Saturation
flag). Poll it, and write 1 to bit 8 to clear it. Read the lane's counters
after the flag is seen, and clear the flag before the counters that you
rewrite, so that a saturation after the clear sets it again.

Changing the allotment
----------------------

``POOL_ALLOT`` gives each pair of banks to one lane. A lookup is judged
against the allotment in force when it reaches the pool's request stage, so a
lookup in flight while the register changes can be judged by either value.
Change the allotment only while the lanes concerned are idle:

#. Write the entries that the new owner will use into the pair, and its
   members, while no lookup of the new owner points there.
#. Stop lookups on the old and the new owner, and wait at least 18 core
   cycles.
#. Write ``POOL_ALLOT`` and wait for its OKAY.
#. Resume lookups.

After a core reset, pair ``p`` belongs to lane ``p`` (``POOL_ALLOT`` reads
0xE4).

Resets
------

Each clock domain is reset alone, and the two resets may come in any order.
Both are asserted asynchronously and released through synchronizers inside
the block.

=============================== ====================================================================================================================
Event                           Behavior
=============================== ====================================================================================================================
``rst_n`` asserted              Every action output is zero from the second ``clk`` edge. Results in flight are lost, and their hits are counted as ASU interface, Resets says. A transfer that starts after the fall gets ERROR and is not carried out, and a transfer in progress ends with ERROR, carried out or not.
``rst_n`` released              Tables keep their contents. ``POOL_ALLOT`` reads 0xE4, and every staging register and snapshot is cleared. Results presented from the eighth ``clk`` cycle after the release return normally. Transfers get ERROR until the core side's ready level has crossed (a few ``hclk`` cycles).
``hresetn`` asserted            The slave returns to idle with ``ahb_hreadyout`` high. An access that the core side has taken completes or ends after 256 cycles, and its response is discarded. Lookups are not affected.
``hresetn`` released            The slave answers ERROR until the core side is ready again, then serves transfers normally.
=============================== ====================================================================================================================

The ready level is what keeps an old access from completing a new one. The
core side holds it low in reset, after a core reset until the slave has seen
it low and the core side has seen the fabric's request low, and while an
access cut by a fabric reset is still being served. If a transfer gets ERROR soon after either reset, retry it.

The table memories have no reset and hold unknown contents after power-up.
Write every group, member, counter and pool word that lookups can reach
before you start traffic, and clear each counter.

``test_mode`` holds both synchronized resets inactive, so it must stay low in
functional mode.

Scan
----

The block has 24 scan chains. In scan mode both clocks run at 10 ns and
``test_mode`` is high. While ``scan_en`` is high every chain shifts one bit
per rising edge of its clock, and a cycle with ``scan_en`` low between two
shifts captures the functional next state into every scan flop. The
constraints give ``scan_en`` the chains' budget (6 ns into a partition, 4 ns
at the top's port), and time its tree and the capture cycle at 10 ns.

============= ============= ======= ==========================================
Chains        Level         Clock   Contents
============= ============= ======= ==========================================
0 to 2        Top           clk     Core-domain flops of the top
3             Top           hclk    Fabric-domain flops of the top
4 to 7        ``u_lane0``   clk     Lane 0
8 to 11       ``u_lane1``   clk     Lane 1
12 to 15      ``u_lane2``   clk     Lane 2
16 to 19      ``u_lane3``   clk     Lane 3
20 to 23      ``u_pool``    clk     Pool
============= ============= ======= ==========================================

Chain lengths are to be measured from the stitched netlists. The scan flops
have inverting outputs, so each chain's polarity follows from its netlist.
The first two stages of every synchronizer are left out of the chains.

Hand-off views
--------------

Each level is delivered as the views below, for the top ``asu`` and the two
partitions ``asu_lane`` and ``asu_pool``. ``make handoff`` gathers revision
A's views into ``build/handoff/revA/<level>/`` (``lane``, ``pool`` and
``top``), and builds any view that is missing or out of date first.
``make handoff-revb`` and ``make handoff-revc`` do the same for revisions
B and C in ``build/handoff/revB/<level>/`` and ``build/handoff/revC/<level>/``.

=========== ================================ ================================================================
View        Files                            Contents
=========== ================================ ================================================================
GDS         ``DESIGN.gds``                   Routed and filled layout, with the partitions merged into the top
LEF         ``DESIGN.lef``                   Abstract with signal and supply pins, every layer up to the
                                             level's top routing layer obstructed
Liberty     ``DESIGN_slow.lib``,             Timing view at the kit's SS, TT and FF corners
            ``DESIGN_typical.lib``,
            ``DESIGN_fast.lib``
Netlist     ``DESIGN.v``                     Routed netlist with scan and without fill cells
SPEF        ``DESIGN.spef``                  Parasitics of the routed wires, one extraction for every corner
SDC         ``DESIGN_MODE_CORNER.sdc``       The sign-off modes (``func``, ``shift``) at each corner, each in
            (``asu_func_slow.sdc``)          one file that needs no other
=========== ================================ ================================================================

Each revision's folder also holds ``manifest.txt``. It lists every file with
its SHA-256 and the run that wrote it, which is the layout log and its date
for a view and the commit whose constraints were written out for an SDC file.
The SDC files are taken from that commit, not from the working files. The
targets stop, and remove the revision's folder, when a view is missing or
empty, when the log of its run is missing, when a Liberty view lacks the
level's cell or one of its clock pins, when a LEF lacks the level's macro,
or when an SDC file still sources a file outside the folder or calls a proc
of the sign-off helper.

Constraints
-----------

Each SDC file holds the clocks, uncertainties, case analysis, port drivers
and loads, derates, port budgets and exceptions of one level in one mode,
flattened from the project's constraints with their comments. The port
budgets count from the register nearest the clock's mean arrival. The
project's own constraints leave that choice to ``at_mean_arrival`` of the
sign-off command's helper, which needs the helper's file and the timer's
inner commands. In the hand-off files the choice is written out as plain
SDC:

::

    # Registers nearest the mean clock arrival at the slow corner
    set core_reference [get_pins {g_action[2].u_action_reg.data_s18[7]$_SDFF_PP0_/CLK}]
    set fabric_reference [get_pins {u_ahb.req_wdata[10]$_DFF_P_/CLK}]

    # Match results and action bus
    set_input_delay -clock clk -reference_pin $core_reference -max 400 [get_ports match_*]

The register nearest the mean is another one at each corner, at every level
of both revisions, because the registers' arrivals spread differently about
the mean at each corner. There is therefore one file per mode and corner,
and you must read the file of the corner that you time, with the Liberty
views of that corner. The two modes choose the same registers. Read a file
with the level's netlist and SPEF and propagate the clocks afterwards. With
ideal clocks the budgets would count from the clock's edge at the port, and
the top's port slack would move by about 570 ps at the slow corner.

``make handoff`` chooses each register as sign-off does, in an OpenROAD
session of its own for each level, mode and corner. The session reads the
hand-off's netlist, its SPEF and the Liberty views of that corner, at the
top the partitions' LEF and Liberty views from the same folder, and then the
project's constraints with the helper on the built tree
(``::clock_tree_built`` set). The helper itself makes the choice, and the
session writes its answer into the flattened text. The session must be
OpenROAD or OpenSTA, because the helper takes a simpler branch in tools that
lack OpenSTA's inner commands, and it must read the LEF abstracts, because
the helper leaves the memories and the partitions out of the mean only when
the database marks them as blocks. In plain OpenSTA the helper counts the
partitions' clock pins among the top's registers and chooses other
registers, which moved the top's worst port slack by up to 1.1 ps. The kit's
flop libraries are read without the condition on the clock gates' falling
arc, as sign-off reads them, because with it OpenSTA passes no rising edge
through a clock gate that is held open.

The registers are chosen on the hand-off's SPEF, which the layout extracts
as the sign-off command does, so they are the registers that sign-off
chooses (the run record compares them at the slow and fast corners). ``make
check-handoff-sdc`` reads the top's files in plain OpenSTA and compares
their worst port slack with that of the project's constraints read as
sign-off reads them, on the same views (Sign-off checks, Hand-off
constraints). The run record ``runs/handoff_sdc.rst`` gives the registers
and the figures.

Timing views
------------

Each Liberty view is written from the level's final database and its
parasitics, one corner per session, because with several corners loaded
the fast view would take the slow corner's clock-to-output. The session
reads the layout constraints, with ``scan_en`` and ``test_mode`` free, and
sets no driving cell on the ports, so that an arc holds the block's own delay
alone. It stops if a driving cell is still set. Clocks are propagated, so the
clock-to-output, setup and hold arcs include the block's insertion delay,
counted from the clock at the block's pin. A negative setup therefore means
that the data may arrive after that edge. The top's view reads the
partitions' views of the same corner and has two clock pins, ``clk`` and
``hclk``.

The top's figures below are taken at 20 ps of slew on every pin and a 10 fF
load, as the worst over each group of pins, in ps. They are read from the
views of the release run on commit d28c5c1 by ``scripts/view_figures.py``.
Insertion is the larger of rise and fall on the longest clock path and the
smaller on the shortest. Revision B's and revision C's top views give the
same figures.

=================================== =========== =========== ===========
Arc                                 Slow        Typical     Fast
=================================== =========== =========== ===========
``clk`` insertion, longest/shortest 735 / 498   535 / 357   419 / 274
``hclk`` insertion                  139 / 118   100 / 85    79 / 65
``clk`` to ``action_*``             803         566         430
``hclk`` to ``ahb_*`` outputs       627         425         311
``match_*`` setup / hold            -330 / 527  -242 / 378  -193 / 297
``ahb_*`` inputs setup / hold       320 / 62    208 / 49    146 / 42
Minimum period, ``clk`` / ``hclk``  832 / 514   607 / 368   480 / 287
=================================== =========== =========== ===========

A Liberty view can hold no path exception that names where a path ends. The
top's constraints bound ``scan_en`` and ``test_mode`` into the ``hclk``
domain by one core period with no hold check, but in its view they are
ordinary setup and hold arcs against ``hclk`` (up to 823 ps of setup at the
slow corner). Constrain them in the chip as the top does. ``scan_en`` also
has up to 855 ps of setup against ``clk`` at the slow corner, which the
shift period of 10 ns covers and which does not apply in func mode, where
``scan_en`` is held low. The raw resets ``rst_n`` and ``hresetn`` have setup
arcs from their bound of one core period and no hold arcs.
``ahb_htrans[0]`` has no arc, because a transfer starts on ``ahb_htrans[1]``
alone (NONSEQ and SEQ), so synthesis leaves that bit unconnected.

Power
-----

The sign-off command's power figures are at the typical corner over the
workload run of the testbench, with activity from a simulation without cell
delays, so glitch power is left out. Almost all of it is memory power, and
memory power is an estimate. The fakeram Liberty views are typical only,
and the macro group adds, for each memory, the power that the
specification gives it for the IR-drop analysis (4.0 mW for a
``fakeram_256x128``, 2.5 mW for a ``fakeram_256x64`` and 3.0 mW for a
``fakeregfile_128x64``) to the power of its view. At the top the macro group
is the partitions' own sign-off power, 50.7 mW for each lane and 60.8 mW
for the pool.

========================= =========== =========== ===========
Group, mW                 Lane        Pool        Top
========================= =========== =========== ===========
Memories, Liberty views   31.05       25.41
Memories, specification   18.50       32.00
Partitions                                        263.60
Clock network             0.83        1.64        1.17
Registers                 0.26        1.31        0.81
Combinational logic       0.10        0.45        0.93
Total                     50.73       60.80       266.51
Leakage, part of the rest 0.78        1.04        0.02
========================= =========== =========== ===========

The standard cells of a lane take about 1.2 mW and those of the pool
3.4 mW. The figures are from the release run on commit d28c5c1.

Revisions
---------

Revision A is the signed-off block. Revision B changes only the lane, by the
saturation ECO (ASU plan, Revision B), and keeps revision A's pool and top
databases as they are.

======= ================================= =====================================================
Level   Views                             Revision B
======= ================================= =====================================================
Lane    GDS, LEF, Liberty, netlist, SPEF  From the ECO's layout, with revision A's file names
Lane    SDC                               Revision A's constraints, with the registers chosen
                                          on revision B's lane
Pool    All                               Revision A's
Top     Netlist, SPEF                     Revision A's
Top     SDC                               Revision A's constraints, with the registers chosen
                                          on revision B's views
Top     GDS                               Revision A's final DEF, streamed with revision B's lane
Top     LEF, Liberty                      Written from revision A's database on revision B's
                                          lane views
======= ================================= =====================================================

The lane's GDS, netlist, SPEF, LEF and Liberty are therefore what differs
between the revisions, together with the top's GDS, which holds the lane.
The top's Liberty could differ wherever one of its arcs runs through a lane,
but in the release run on commit d28c5c1 the two revisions' top views
differ only in their area and, by at most 0.2 ps, in the longest clock tree
path of ``clk``, because no data arc of the top reaches the counter loop
that the change touched. The lane's LEF must keep revision A's
outline and pins, because the top's frozen database was placed and routed
against them. ``make handoff-revb`` compares the two abstracts up to their
obstructions and stops on any difference, so the top's LEF comes out as
revision A's.

``make handoff-revb`` takes revision B's lane from ``build/eco/layout/lane/``.
It expects ``asu_lane.gds``, ``asu_lane.lef``, ``asu_lane_slow.lib``,
``asu_lane_typical.lib``, ``asu_lane_fast.lib``, ``asu_lane.v`` and
``asu_lane.spef`` there, with the logs of the runs that wrote them under the
layout flow's names (``stream.log``, ``9_view_<corner>.log`` and
``8_final.log``). The top's views for revision B are built in
``build/handoff/revB_top/``.

Revision C changes only the lane's metal and vias, by the saturation flag
on spare cells of revision B's lane (ASU plan, Revision C). Its views follow
revision B's table with revision C's lane, which ``make handoff-revc`` takes
from ``build/revc/layout/lane/`` (the log of the routed stage is
``eco.log``), and the top's views are built in ``build/handoff/revC_top/``.
Every base layer of revision C's lane is revision B's, so the change needs
new masks for metal and vias only.

Every level carries spare clusters for such changes (ASU plan, Spare
cells). Their cells are named ``spare_NN_KIND`` (``spare_NN_tie`` for the
cluster's tie cell, whose net ``spare_NN_low`` holds every free spare input
low). A free spare gate has its inputs on that net and its output open. A
free spare flop has its data input on that net and sits in a scan chain, so
keep it in its chain when you use it. ``make check-spares`` lists the spares
that a change has taken.

The SRAM figures behind these views rest on abstract macros with a typical
view only, so their timing and power are estimates.
