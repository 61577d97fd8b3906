Clock slew round the lane's memory columns
==========================================

The first layouts of the mended RTL (commit e4055f1, the flow of that
commit) routed clean and met timing at every level, but the lane's
sign-off run failed its clocks check at the typical corner:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 80.666 ps (at most 60), u_counter.s11_index[0]$_DFF_P_/CLK; 2 of 1486 pins over

Cause
-----

The tree builder hung ``u_counter.s11_index[0]`` (43.1, 24.0 um) and
``u_counter.s11_write_back`` (46.4, 23.2 um) on the leaf
``clkbuf_leaf_1__01927_`` of the counter's gated clock at (59.5, 23.5 um).
Between them stand two of the counter memories, one above the other, as a
column from 0.6 to 67.8 um at x 48.9 to 57.3 um. The lane's horizontal
layers can't cross a memory, so the wire went up M5 to 67 um, across on M4
and down again, about 90 um for a 16 um gap. The tree stage already hangs a
register that lies more than 25 um from its leaf on a nearer leaf, but it
measured the straight distance and looked only at the ungated clock's
leaves. Another leaf of the same gated clock stood 3 um from both
registers.

Fix
---

The lane's tree stage now measures the distance round any memory column
between a register and its leaf, closes a column to the die's edge where
the gap is under 2 um, takes the leaves of gated clocks too, and past twice
the reach takes the nearest leaf of the same clock whatever its arrival.
The first version lacked the last two parts. Its lane then failed on
``u_counter.s12_write_enable[3]`` (91 ps, 5 pins over), whose leaf stood
beyond the column with only 0.26 um of gap below it to the die's edge.

The pool and the top keep the tree's own rehoming. In the pool the same
moves shifted the clock of its output registers by a few picoseconds, and
the top, whose hold budgets at the pool's action outputs follow that clock,
took far more hold buffers.

=========================================== ========== =========== ============ ============ ==========
Run                                         Lane setup Lane hold   Lane clock   Pool hold    Top hold
                                            (layout)   buffers     slew check   buffers      buffers
=========================================== ========== =========== ============ ============ ==========
Straight distance, ungated leaves            +22.1 ps   606         81 ps, fail  1,263        1,444
Round columns, gated leaves, 5 ps            +16.3 ps   909         91 ps, fail  1,253        1,793
Closed columns, nearest leaf, all levels     +31.7 ps   586         pass         1,253        2,192
The same in the lane and pool only           +31.7 ps   586         pass         1,253        2,159
The same in the lane only (kept)             +31.7 ps   586         pass         1,263        1,402
=========================================== ========== =========== ============ ============ ==========

Setup is the layout's worst at the slow corner with the test inputs low.
The clock slew column is the sign-off command's clocks check at the typical
corner (the third row's check ran alone on a scratch build of the same
files). The fourth and fifth rows ran on a scratch build only, and the
fifth equals the layouts that commit b026d1c builds.

The lane's 586 hold buffers compare with 498 in release 1.2. To see where
they went, each chain of hold buffers in the routed lane of commit d2593ae
and in release 1.2's lane, rebuilt from commit e137c13 with ``make
layout-lane``, was followed to the first pin that it feeds, and through one
gate where that pin belongs to logic.

======================================== =========== ===========
Hold buffers ending at                   Release 1.2 d2593ae
======================================== =========== ===========
Group table write data, address, enable  0           144
Other memory inputs                      1           1
Register data inputs                     359         307
Scan inputs                              134         131
Scan enables                             4           3
Total                                    498         586
======================================== =========== ===========

The group table's clock pin now arrives later than the staged words that
it writes. At the fast corner, on the layout's own extracted wires, the
memory is clocked at 175.4 ps (165.6 ps in release 1.2) and
``u_config.g_stage_word[0].word_data[0]`` at 165.7 ps (166.3 ps). The
memory's 50 ps hold time then leaves that path under the 10 ps margin
without a buffer, where release 1.2 met it by 13.7 ps. The staging
registers' clock gates drive their flops directly now, one buffer level
fewer than before, while the tree's mean at the fast corner moved from 164.0
to 171.7 ps. None of the buffers lies on the member table's write data,
whose new path from the table's read data was checked for it.

Not done: the top's hold buffers (1,402) stay above the 1,000 that the top
was held to, and the pool's sensitivity was not traced further than the
rows above.
