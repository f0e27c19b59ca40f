Design review
=============

The plan was reviewed twice before design work, and revision 2 once before
its layout work, each time from the requirements and the plan alone, by
working concrete cases through it. Every fault below was shown with its
failing case, and every fix is part of the specification. The last column names the testbench run or the check that
shows the fault is gone.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one scan_in and scan_out pair, the top's 1,026 or so clk_rx flops
       and its clk_tx flops cannot share a chain, so full scan is impossible,
       and the partition pins could not grow at the later revision.
     - high
     - scan buses at every level: 8 chains in each partition, 46 at the top,
       clk_rx flops on chains of their own, partition chains straight to top
       pins, ports declared in the RTL
     - scan shift simulation through every chain at every level, sign-off
       crossing and structure checks
   * - R2
     - A clock gate blocks the synchronous reset. With rst_tx_n held for 16
       cycles and no register write, gated coefficient registers stay unknown
       and so does the first DAC word. A ring gated while frozen returns 1,024
       copies of one stale word to the estimator.
     - high
     - every gate enable ORed with its domain's reset, SRAM clock pins and
       ring read side never gated, the reset's minimum length counts the gate
       latch
     - four-state runs of both testbenches, top_resets, reset_values,
       top_iteration
   * - R3
     - Testing dpd_channel where it stands would make its gate-level and
       power runs simulate four netlist copies, about 240,000 cells, more than
       one level fits.
     - high
     - a one-instance channel bench driven by the reference model's channel
       cases
     - the channel runs, dpd_channel sign-off (netlist and power)
   * - R4
     - NCO state not reset. After reset without a hop the phase is unknown,
       and a remainder that starts above the modulus (0xFFFF_FFF0 with a
       modulus of 1,000) carries every cycle for about 4.3 million cycles. A
       register write that lowers the running profile's modulus does the
       same.
     - medium
     - phase, remainder, profile select and running terms reset, only a hop
       or reset loads the loop, x forced to 0 while invalid
     - reset_values, top_hops, ch_nco
   * - R5
     - With banks in 256-word blocks, a read of word 305 at write pointer 300
       waits 212 cycles and the word is overwritten meanwhile. Overrun as
       first defined was set by every capture.
     - medium
     - banks interleaved on address bits [1:0], so a collision costs one
       cycle, a read that meets its own word's write returns the new word,
       overrun set by a write that finds the ring full
     - top_ring, top_overrun, ch_ring, ch_collision
   * - R6
     - A 64-word register read of a ring during an iteration stretches it to
       about 1,128 cycles. A re-arm lets capture writes preempt every read and
       the iteration never ends, and the fixed-latency read stream cannot
       stall.
     - medium
     - rings frozen through an iteration, arm held until the last estimator
       read, register reads of those rings wait with a stated longest wait
     - top_iteration, FIGURE lms_iteration_cycles of top_workload at most
       1,100
   * - R7
     - I = 32,767, Q = -32,768 at 45 degrees gives 46,340, which wraps to
       -19,196 in 16 bits and corrupts the DAC word, the reference ring and two
       samples of memory taps.
     - medium
     - mixer output saturated to 16 bits, guard bits in the corrector sum
       before the requantizer saturates
     - top_corners, ch_datapath
   * - R8
     - The error e = fb - x has no gain or delay term. A feedback gain of 0.9
       drives the cubic coefficient to add about -22 dBc of distortion, far
       above the images it should cancel (about -65 dBc).
     - medium
     - programmed 3-tap real alignment filter on x in the error path, in the
       model and in the estimator's size
     - the reference model's convergence study (specification, Convergence),
       top_workload, top_iteration
   * - R9
     - The IR split leaves a partition's sideways M6 drop unmeasured. With a
       partition fed along whole M6 straps and the top along whole M7 straps
       at 44 um, the M6 segment alone drops about 1.1%, 2.5% in total, while
       both checks pass.
     - medium
     - top M7 straps at 15 um pitch or less, partition runs fed at the M7
       crossings
     - sign-off IR at each level with those feed points, sum of the levels'
       drops

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - Rings armed one by one let the estimator pair unrelated samples. A
       channel ring armed at cycle 0 and the feedback ring at cycle 20, with a
       trigger at cycle 10, freezes only one of them. A trigger that comes
       before the rings are full makes the estimator read SRAM words left from
       an earlier capture.
     - high
     - one arm command in the estimator, forwarded to every channel's ring
       with the same port-time alignment as the trigger and held during an
       iteration, and a block limited to words captured since the arm
     - top_ring (re-arm against a trigger), top_iteration (arm during an
       iteration, smallest block, rings refilled for about 560 words over a
       full capture), model test of the partly refilled rings
   * - R11
     - A single cycle with fb_valid low stores four zeros in the feedback
       ring. Their error is full scale and outweighs the true error of the
       whole block, so the update is corrupted.
     - high
     - both rings written every armed cycle, the estimator counts the words
       written with fb_valid high since the last gap, freezes that count with
       the ring, and the block uses only those newest words
     - top_iteration (one-word gap, block of 400 words), model test of the
       partly refilled rings
   * - R12
     - With two guard bits the corrector sum wraps. At TAPS = 3, all six
       coefficients at 2047/2048 and x = 32,767, the sum is about 229,260 and
       overflows 18 bits.
     - medium
     - coefficient scale stated as 2^-11 (range -1 to 2047/2048) for the
       corrector, the estimator and the registers, and three guard bits (a
       19-bit sum)
     - top_corners (coefficients at their limits), ch_datapath (guard bits),
       model test that top_corners drives the sum past 18 bits
   * - R13
     - The LMS update diverges when the feedback path inverts (h = -1), and a
       filter centred on its middle tap index pairs tap m with sample m+1.
     - high
     - filter taps defined at -1, 0 and +1 samples around the basis sample,
       update sign reversed when the middle tap is negative
     - the reference model's convergence study (cases 4 and 5),
       top_iteration (inverted feedback gain), model tests of the update
       sign and of an error aligned one sample off the basis
   * - R14
     - When the channel pitch is not a whole multiple of the M7 supply pitch,
       the four channel instances get supply feed points at different places
       and their IR results differ.
     - medium
     - channel pitch a whole multiple of the M7 supply pitch
     - make check-floorplan (column pitch over strap pitch at alphecca_dpd,
       and its case with u_chan2 moved off the pitch)
   * - R15
     - The drop along the top's M7 straps is counted in no level's budget when
       the top is fed along whole straps.
     - medium
     - the top's IR run fed only at stated crossings with the chip's supply
       layer, with the partitions' currents included, and the largest
       crossing pitch given to the chip team
     - sign-off IR of alphecca_dpd, integration notes

Convergence study
-----------------

The reference model's convergence study, run as the fix of R8, showed one more
fault of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - One step exponent serves both orders. The cubic basis is about ten
       times smaller than the square, so at the step where the second-order
       loop is stable the third-order coefficients move about four times more
       slowly. With one step exponent of 5 the images reach -54.5 dBc after
       three blocks, against -62.5 dBc with exponents of 5 and 2.
     - medium
     - EST_STEP holds a second-order step in bits [3:0] and a third-order step
       in bits [7:4]
     - the reference model's convergence study, top_iteration

Review of revision 2
--------------------

The continuous-phase change was reviewed before its layout work, from the
requirements, the specification and the patch alone. Its cases were worked
cycle by cycle and run on a slice of the patched channel against the
reference model. Rows without a fault record what was worked through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - PROF_CTRL_p written and a hop to p at port times t+4 to t+7 after the
       write's acceptance at edge t. The bit reaches its flop at t+5 and the
       registered phase-load term sees it from t+6, as specified.
     - no fault
     - none
     - ch_prof_ctrl (hops at e to e+3 after the write reaches the channel,
       setting and clearing), top_continuous_workload (t+4 to t+7 on every
       channel)
   * - E2
     - Hops in consecutive cycles in every order of continuous and plain, to
       the same and to different profiles. The later hop starts from the
       state that the earlier loaded.
     - no fault
     - none
     - ch_continuous
   * - E3
     - Reset in mid-traffic with hops and a PROF_CTRL write during it. The
       bits and the phase-load term clear with the hop register.
     - no fault
     - none
     - ch_continuous_reset, reset_values, four-state reset check on the
       revision 2 netlists
   * - E4
     - hop_strobe and hop_profile now pass a 4:1 select and a gate before
       the phase-load register (about 104 ps at SS), while the interface
       stated that every partition input goes straight into a register.
     - low
     - the interface names the path and holds it to the hop budget
     - sign-off slack and port budgets of dpd_channel_eco
   * - E5
     - The channel-port timing table had no PROF_CTRL row, so a channel
       bench would read the profile rule of e+28 for it.
     - low
     - row added: hops at e+2 or later use the new bit
     - ch_prof_ctrl
   * - E6
     - The model's revision defaulted silently, so a case file did not say
       which revision it was made for. With revision 1 the model matched
       the unpatched model on five random seeds.
     - low
     - every generated case names the model's revision
     - case freshness check of the patched copy
   * - E7
     - A continuous hop to the running profile clears the remainder, so the
       phase afterwards lags the phase without the hop. The exact phase
       formula of the plan then counts from the hop word.
     - note
     - stated in the interface and the plan
     - ch_continuous (continuous hop to the running profile)
   * - E8
     - The model calls a continuous hop within 28 edges of a start-phase
       write unspecified, although the start phase is not used by such a
       hop.
     - note
     - none, the model stays on the safe side of the specification
     - not covered, cases avoid the window
   * - E9
     - Resynthesizing even a small slice moved over 250 cells, against the
       300 that an ECO may add or move.
     - high
     - the ECO is mapped by hand onto spare cells found by query, and the
       phase logic keeps its cells with only its select pins moved
     - frozen table (placement and base layers) and ECO size goals of
       dpd_channel_eco

Review of the power recovery change
-----------------------------------

The power recovery change of release 1.3 (each SRAM clock gated by its own
bank's chip enable) was reviewed before its layout work, from the requirements
and the specification's power recovery text. Four faults were shown, none
high, and each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A fallback that forms a gate's enable one cycle ahead cannot work: the
       first estimator read of an iteration is known only in the cycle it is
       used, so no register holds it a cycle earlier; the gate stays shut,
       the multiplexer returns a stale word and the first x of the block is
       wrong. Reading a cycle later changes port timing that the channel
       cases hold.
     - medium
     - The same-cycle enable is the design. The fallback, if its path had not
       closed, is a superset enable from registered terms, costed against the
       power target. The channel's ports are unchanged. In this design the
       channel registers the estimator's request before the ring reads it, so
       the gate's enable starts at registers; it closed at SS and the fallback
       is not used.
     - the clock-gating checks at SS in the sign-off of dpd_channel and
       dpd_estimator; the channel and top benches, unchanged and passing
   * - P2
     - Nothing sees whether a gate gates: an enable tied high (the behaviour
       of release 1.2) changes no port, so the benches and equivalence (the
       1.3 netlist against the 1.3 RTL) pass, and such a mutant survives.
     - medium
     - A simulation assertion in the capture ring: each bank's gated clock
       pulses exactly in the cycles where its chip enable is high, and in
       every cycle of reset or test enable. Every bench run checks it. The
       top's configurations hold the sustained power at 160 mW or less.
       Sameness with release 1.2 rests on the unchanged testbench and cases.
     - every bench run at every level; make sim-gate-mutant (every gate's
       enable tied high, ch_ring must fail on the assertion), run by make
       checks and make ci; the power goal of alphecca_dpd and
       alphecca_dpd_eco
   * - P3
     - The specification still said that SRAM clock pins are never gated, so
       a clock-plan check built from it would flag the 20 new gates.
     - low
     - The specification's sections Clock gating, SRAM power and Spare cells
       are reworded for release 1.3.
     - the specification's section Clock gating; the floorplan check's item
       SRAM clock gates (each SRAM clocked by a gate of its own within 10 um
       of its clock pin), which fails on the channel of release 1.2
   * - P4
     - The enable fractions were understated: about 275 writes and 250 reads
       per bank in channel 2 and the feedback ring give about 16%, not 5% to
       15%, and a register read streaming a ring during a capture can reach
       half the cycles (about 2.6 mW a macro, still under 3 mW).
     - low
     - The figures are corrected; the 3 mW floor for IR still holds, and the
       IR runs add power.macro_mw to reach it.
     - the sign-off power figures per level; the IR runs with the floor and
       their sum (make checks, make checks-eco)

Known weaknesses
----------------

The rows below were found after the reviews. W1 is settled in the interface
document and W2 is fixed in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The interface fixes the timing of a channel ring read, but not the
       edge at which the feedback ring writes a word, nor the edge at which
       an FB_RING or FB_STATUS read samples that ring. The reference model
       therefore takes the feedback ring's write delay as a choice of the
       design, from 1 to 6 cycles. An FB_RING read whose header is accepted
       at edge t may or may not see the words of port times t to t+4, so its
       value there is not checked.
     - low
     - settled in the interface document, section Partition transfers: the
       feedback ring's write edge and the estimator's ring read timing are
       given there, beside the channel's.
     - not covered by the testbench, whose model still takes the write delay
       as a choice and whose cases avoid the window
   * - W2
     - A late fix at the top that needs a register in the west or east strip.
       34 of the top's 100 spare flops lie beyond 26 um of a clock leaf buffer
       (up to 122 um), since the top's registers, and so its leaves, are in
       the north and south bands. Spare clock pins are tied, so such a flop
       needs a clock wire longer than the plan's reach.
     - low
     - fixed in release 1.3: placement puts each of the top's spare flops
       that lies farther than 8 um from every register beside the nearest
       register (40 of them), so that a leaf is near; the groups in the
       strips keep their gates. A fix there takes its flop from that band.
     - the report scripts/spare_leaves.tcl on the final layout: 0 of 102
       flops beyond 26 um, the farthest 14.0 um (release 1.3 layout)

Checked and found inside their limits
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Figure found
     - Limit
   * - LMS iteration, longest block
     - about 1,060 to 1,070 cycles
     - 1,100 cycles
   * - NCO loop
     - about 500 ps
     - 709 ps
   * - pass-through wire between the stages
     - about 50 to 120 ps
     - 833 ps
