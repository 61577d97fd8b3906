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

Not run: the tests on gate-level netlists with delays, seeds other than 1
for ``member_write`` in Verilator, and the structural check on the
synthesized and routed netlists.
