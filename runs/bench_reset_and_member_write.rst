Short core resets, member writes and the reset structure
========================================================

Three defects of the RTL of commit d06655d reached revisions A, B and C
alike. Each was mended at its cause (commits 77305e1, f8cd794 and e4055f1)
and got a test of its own that fails on the old RTL and passes on the new.
The bench runs below are seed 1 unless a line says otherwise, in the
simulator and in Verilator.

Short core reset
----------------

After the core reset released, the core side raised its ready level in the
first cycle in which it saw the request low, about three ``clk`` cycles
after the release. The slave's synchronizer saw the short low late or
never, took the next transfer on its stale ready and raised the request,
and the core side served it. The late low then ended that transfer with
ERROR, while the core side's acknowledge answered the transfer behind it.
The core side now raises ready only once the slave's synchronized ready,
returned through a synchronizer that no core reset clears and held one
cycle more, reads low with the request low.

The test ``short_reset`` pulses ``rst_n`` low for 0.1 to 60 ns (12 of its 16
widths under 3.5 ns), with the fall 0.4 to 24.4 ns after a staging write's
address phase, which covers every ``hclk`` edge of that transfer. Its cases
``stale_ready`` (64 trials), ``commit`` (32), ``pool_allot`` (32) and
``mid_traffic`` (24) check every answer and every read against the model,
that refused transfers change nothing, and the five-cycle bound of a
transfer in progress. On the old RTL each case fails on its own:

.. code-block:: text

   read 09328 returned 00000000, expected 3a710ef7
   write 02ae0 answered OKAY, expected ERROR
   write 0c2bc answered OKAY, expected ERROR
   read 18004 returned 0000009a, expected 000000e4
   read 0f000 returned 0000009a, expected 00000050
   write 00140 in progress 19.6 ns into a core reset answered OKAY

The exact symptom of a read answered with the refused write's answer shows
in 2 of the 64 ``stale_ready`` trials, and 6 of them break some rule with
the failing copy ``bench_short_reset_stale_ready``, which takes out only the
returned ready. The mended RTL passes every case, with seeds 1 to 9.

Member writes
-------------

After the read of the row, the write could ask for its slot only three
slots later, so free cycles 1 or 2 apart passed unused. It now asks from
the cycle after the read's grant and takes the row from the member table's
read data when its slot follows at once.

The test ``member_write`` leaves two free cycles 1, 2, 3, 6 or 41 cycles
apart, or bubbles of 3 and 4 idle cycles, 20 to 150 cycles after the
write's address phase, under member lookups in every cycle but the free ones, on
every lane. It checks the answer, the member, its row partner and that lookups see
the old row up to the write and the new one after.

=========================== ============================== =====================
Free cycles                 RTL of d06655d                 Mended RTL
=========================== ============================== =====================
1 or 2 apart                ERROR after 250 ns, every lane OKAY, member written
Bubble of 3                 ERROR after 250 ns, every lane OKAY, member written
3, 6 or 41 apart, bubble 4  OKAY                           OKAY
=========================== ============================== =====================

Reset structure
---------------

The synchronized resets, asserted asynchronously, reached the top's
registers as synchronous resets and data selects without a retiming flop.
``make check-reset-structure`` traces every output of an asynchronously
cleared flop through the logic of the flattened RTL and fails on each
register, enable or clock-gate enable that it reaches outside the
synchronizers and the retiming flops of its own domain.

=========================== ======================= ============================
RTL                         Registers (bits)        Result
=========================== ======================= ============================
d06655d                     801 (11,787)            FAIL, 33 registers and gates
Mended, revision A          814 (11,800)            PASS, 15 retiming flops
Mended, revisions B and C   814 and 818             PASS
=========================== ======================= ============================

The four-state reset check passes on the mended RTL and also on the old
one, which is why it could not show this defect.

The structural check now also reads the synthesized and final netlists of
each level (Sign-off checks, Reset structure). There it finds the
synchronizers by their flop names and the retiming flops by structure,
holds ``scan_en`` and ``test_mode`` low, and checks the lane and the pool on
their own netlists with ``rst_n`` as the top's synchronized reset. Synthesis
and layout kept the mended structure at every level of the three revisions.

=============================== ============================== ==================
Netlists                        Build                          Result
=============================== ============================== ==================
Synthesized, revision A         ``make synth`` on d2593ae      PASS, three levels
Synthesized, revisions B and C  ``make eco-synth`` and         PASS, three levels
                                ``make revc-synth`` on d2593ae
Final, revisions A, B and C     Whole sign-off run on d2593ae  PASS, nine
                                (``layout/final.v``)           configurations
=============================== ============================== ==================

Each lane and the pool have one retiming flop and the top has ten, the
RTL's 15 once the four lanes are counted. The final top of revision A gave:

.. code-block:: text

   reset structure: 1813 flops, 13 clock gates, 0 memory macros, 5 partitions, 9008 logic cells, 323 nets constant in functional mode
   reset structure: 24 flops carry no register name of the RTL, such as spare_00_flop, spare_01_flop, spare_02_flop
   reset structure: allowed, 4 asynchronous pins, 5 partition reset inputs, 3 synchronizer flop pins
   reset structure: PASS, 6 asynchronous sources reach only asynchronous pins, partition reset inputs, synchronizer flop pins and 10 retiming flops

In no netlist did a reset reach a scan flop's ``SI``, and holding the test
inputs low blocked no gate input on a reset's path, so the functional mode
hid nothing. The flops without a register name are the unused spare flops,
which no reset reaches. The case
``reset_unretimed_valid`` feeds the gate in front of the lane's
``req_valid`` with ``rst_n`` instead of the retiming flop's output, and the
check fails on it:

.. code-block:: text

   FAIL: req_valid, D, from rst_n (clk)
   reset structure: FAIL, 1 end takes an asynchronously asserted reset

Not run: the tests on gate-level netlists with delays, seeds other than 1
for ``member_write`` in Verilator, and the netlist check on netlists of the
RTL of d06655d, which were not rebuilt.
