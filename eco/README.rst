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

Testbench patch
---------------

``bench.patch`` changes the reference model, the testbench and the
testbench guide. The model takes the revision as its class parameter
``REVISION``. The default ``REVISION_A`` wraps both counts as before, so a
bench that does not set it is unchanged. With ``REVISION_B`` each count
saturates at all ones on its own. In revision B the model also keeps the
values that every hit started from, and a core reset restores them, because
a saturated count can't be stepped back by subtraction. The patched bench
runs the model as revision B, and its new ``saturation`` test covers the
cases of revision B on all four lanes. Its cases are listed in the patched
testbench guide, and ``+case=NAME`` runs one of them alone.

Build and run the patched bench from the copy, as the testbench guide
shows:

.. code-block:: sh

   make eco-src
   verilator --binary --timing -Wno-fatal -j 3 --top-module asu_tb -Mdir build/eco/bench/obj \
       build/eco/src/model/asu_model.sv build/eco/src/tb/asu_tb.sv \
       build/eco/src/rtl/*.sv build/eco/src/tb/models/*.v
   build/eco/bench/obj/Vasu_tb +test=saturation

The results below come from copies patched with the same command as
``eco-src`` and built with Verilator 5.046. Revision A's RTL is
the unpatched ``rtl/``, and revision B's is ``rtl.patch`` as committed in
ed4af98. Each case was run alone on revision A, and every wrong counter
read back gave at least one failed check.

=============== ================================================ ==============
Case            Revision A RTL                                   Revision B RTL
=============== ================================================ ==============
``full_rate``   Fails, 4 of 4 counters wrong (11 checks)         Passes
``one_count``   Fails, 8 of 8 counters wrong (20 checks)         Passes
``distance``    Fails at every spacing from 1 to 4, 15 of 15     Passes
                counters wrong before the run stopped at 40
                failed checks
``overhead``    Fails, 6 of 8 counters wrong (16 checks)         Passes
``written``     Fails, 12 of 16 counters wrong (26 checks)       Passes
=============== ================================================ ==============

Revision A gets the read-backs of the written all-ones values right, and
lanes 2 and 3 after the first hits of the ``overhead`` case. Those hits add
no bytes and take no packet count past all ones, so both revisions agree
there.

On revision B's RTL all eight tests of the patched bench pass. The workload
gives 4.00 lookups per cycle and a latency of 18 cycles, and the
``counters`` test passes with its carries past all ones checked as
saturation. The same runs in the four-state simulator agree, and the
patched model with revision A's bench still passes ``counters``,
``core_reset`` and ``workload`` on revision A's RTL.

Coverage and mutants of revision B have not been measured. The model's
restore at a core reset is run by ``core_reset`` only on counters far from
all ones, and no test resets the core while saturated counts are in flight.
