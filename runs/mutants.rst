Mutants
=======

The sign-off command's mutant check was run with ``--only coverage,mutants``
on the channel and the top after the benches first passed (commit 1bccdda).
Both levels missed the bar of 26 of 30.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
   * - dpd_channel
     - 25 of 30
     - 17 of 20
     - 28 of 30
     - 19 of 20
   * - alphecca_dpd
     - 24 of 30
     - 15 of 20
     - 28 of 30
     - 19 of 20

The survivors showed which behaviour no case reached: NCO quotients and lane
carries at a turn boundary (``step_derivation.sv``, ``lane_phase.sv``,
``nco_loop.sv``), ring rows behind a stuck SRAM address bit, the estimator's
ring-read path on channels 0 and 3, the output queue's last slot, and the
reset synchronizers' test-mode bypass. The cases now hop every profile of
every channel to one count from a turn boundary, read every ring at every
row-address bit while it captures, repeat the smallest iteration on three
channels, fill the output queue with cfg_out_ready low and drain it a word at
a time, and run the resets with test_mode high (commits 0061adf and abfce85).
The design was not changed.

Survivors left
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - channel: lane carry sum bit 20 stuck at 0
     - the sum is used only by its sign test, which reads bit 33
   * - channel: hop input register resets to 1
     - the hop it leaves after reset loads profile 0, still at its reset
       values, so the loop ends in its reset state
   * - channel: a mixer valid register loses its reset
     - flushed with zeros within two reset cycles; only DAC words that the
       specification leaves undefined during reset differ
   * - top: feedback ring's second-retry branch
     - unreachable, because an iteration reads only a frozen ring and keeps
       it frozen until its last read
   * - estimator: square's low partial product, bit 8 stuck at 1
     - the other partial products and the rounding constant are multiples of
       2^9, so bits 8 to 0 of the sum are that product's own and carry
       nothing into bits 15 and up, the only ones kept (an evaluation of the
       RTL expression for every 16-bit sample showed no change)
   * - estimator: cube's low partial product, bit 5 stuck at 1
     - the other partial products and the rounding constant are multiples of
       2^8, so bits 7 to 0 of the sum are that product's own and carry
       nothing into bits 15 and up (an evaluation of the RTL expression for
       every pair of 16-bit operands showed no change)

Revision 2 was drawn the same way on the patched copy. Its channel run left the
same three channel survivors as revision 1, and its top run the feedback
ring's retry branch, with the same reasons.

The top's survivor of releases 1.2 and 1.3
------------------------------------------

From release 1.2 the top's draw leaves one survivor of the control class
(survivor 96): in ``u_est.u_fb_ring`` the value that the non-reset branches
give ``retry_valid`` is held at 0, so the feedback ring never retries an
estimator read that loses its bank to a capture write. The reset value of
``retry_valid`` is not changed. The mutant is equivalent to the design. The
estimator reads the feedback ring only in an iteration, which starts only
when the ring is frozen, no arm is on its way and no write is pending, so in
the design too ``retry_valid`` stays 0 from the first cycle after reset on.

``make check-retry-proof`` (scripts/prove_retry_reset.sh, with the harness in
tests/cases/formal) proves it. A miter holds the estimator's ring control and
sequencer, the ring and the mutated ring, all from an arbitrary state. It
holds the ring's reset for the specified 32 cycles, then gives both rings the
same free inputs, and proves by k-induction (72 solver steps, Yices) that
their outputs and every pin of their memories stay equal, and that no
feedback read is issued while a capture write is pending. A cover shows a
served feedback read after reset. The proof passed in 23 s. The same proof on
a mutant that leaves reset with ``retry_valid`` at 1 fails in the first cycle
after reset, which the same make target checks. With the estimator's reads
left free, the ring alone is not equivalent: a read that meets the first
capture write in its bank is retried by the design and dropped by the mutant.

The proof covers the feedback ring in the estimator with its register block
and input registers as free inputs. It does not cover the channel rings, the
reset synchronizers (the ring's reset is driven directly) or the real
memories (both rings read one free word, which is sound only because their
memory pins are proved equal). It runs on the RTL, with the mutant written as
an edit of rtl/capture_ring.sv, not on sign-off's mutated netlist. By the same
proof the feedback ring's retry logic is never used after reset. It is left as
it is, since this release changes no function.
