Revision B
==========

Revision B makes each count of the hit counters saturate at its all-ones
value instead of wrapping (ASU interface, Counting). Revision A stays the
frozen design: its RTL, testbench and scripts are not changed, and ``make``
still rebuilds it. Every change of revision B is a patch in this folder,
which make applies to a copy of the sources in the build folder.

Patches
-------

=============== ====================================================================
Patch           Change
=============== ====================================================================
``rtl.patch``   ``rtl/asu_counter.sv`` only. The sum register ``s11_sum`` loads all
                ones into a count whose adder carries out. The carry is formed from
                the adder's top sum bit and the operand's top bit, so the prefix
                adders and every register stay as in revision A.
``bench.patch`` The model and the testbench of revision B. While it is missing, the copy
                holds revision A's model and testbench.
=============== ====================================================================

A patch is a unified diff whose paths begin with ``a/`` and ``b/`` (as
``git diff`` writes them), so that ``patch -p1`` finds its files in the copy.
A new patch needs no change to the make rules, because every ``eco/*.patch``
is applied.

Building
--------

``eco/eco.mk`` is included from the Makefile and gives these targets:

============== ======================================================================
Target         Work
============== ======================================================================
``eco-src``    Copies ``rtl/``, ``model/`` and ``tb/`` into ``build/eco/src/`` and
               applies every patch in name order
``eco-synth``  Synthesis of the lane from the patched RTL into
               ``build/eco/synth/asu_lane/``, with revision A's script, libraries
               and settings, and the constraint check in each mode
``eco-equiv``  Equivalence of that netlist with the patched RTL, in
               ``build/eco/equiv/asu_lane/``
``eco``        ``eco-synth`` and ``eco-equiv``
``clean-eco``  Removes ``build/eco/``
============== ======================================================================

The copy is made afresh whenever the content of a patch or of a copied
source changes, or a patch is added or removed. ``build/eco/src/patched.txt``
lists the patches that were applied, with their hashes. The copy is left
unpatched, with a note, while the folder holds no patch.

A patch must apply exactly. It is applied with fuzz off, and a patch that
looks reversed or already applied is refused, so a hunk that does not
match its file stops the build with ``eco: <patch> does not apply``.

The sign-off command's description of the revision B lane is
``designs/asu_lane_revb.json``. It reads the RTL, the model and the
testbench from ``build/eco/src/``, so you run ``make eco-src`` first.
