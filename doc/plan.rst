Alphecca-DPD specification
==========================

Alphecca-DPD is the transmit back end of a 4T4R base-station transceiver in
ASAP7. Each of its four channels takes complex baseband at 5.64 GS/s, four
samples per clk_tx cycle at 1.41 GHz, mixes it to a real RF-sampled stream with
a programmable-modulus NCO, adds second- and third-order terms that cancel the
DAC's images, and requantizes the result to 16-bit DAC words. A shared
estimator captures the DAC output through a feedback receiver and adapts each
channel's coefficients by block LMS. A 512-bit receive bus crosses the block
on a clock of its own.

The ports, registers, packets and the outcome of every collision of requests
are given in the interface document. This document gives the function, the
arithmetic, the clocking and the floorplan.

Levels
------

The design has three levels. The two partitions are hardened with their own
layout, abstract and sign-off, and the top instantiates them with no parameter
override.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 10 10

   * - Level
     - Contents
     - Instances
     - Cells (estimate)
     - SRAMs
   * - dpd_channel (A)
     - one DAC channel: NCO, mixer, corrector, requantizer, reference capture
       ring, the channel's registers and readback
     - u_chan0 to u_chan3, one layout, all R0
     - 68,000
     - 4
   * - dpd_estimator (B)
     - feedback capture ring, block-LMS estimator, its registers
     - u_est
     - 49,000
     - 4
   * - alphecca_dpd (top)
     - packet decoder, register bus, A-B path, receive pass-through, reset and
       scan distribution, port buffers
     - 1
     - 17,000
     - none

The estimate comes to 4 x 68,000 + 49,000 + 17,000 = 338,000 cells, and the
design holds 20 fakeram_256x64 macros. The memory taps per order, TAPS in the
RTL package, size the design most. It is 3 and may be set from 1 to 3, and at
1 the total falls by about a third with the throughput unchanged. The estimator
figure includes the alignment filter's twelve 16 x 12 multipliers.

Number formats
--------------

Values are two's complement unless unsigned is stated. sat_N(v) clamps v to
[-2^(N-1), 2^(N-1)-1], and satS(v) clamps v to [-32767, 32767]. An arithmetic
right shift (>>>) rounds toward minus infinity, so (v + 2^(s-1)) >>> s rounds
half up. Results are kept to the stated width (mod 2^w) where no saturation is
stated.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Format
     - Range
   * - input sample I, Q
     - 16 bits
     - -32,768 to 32,767
   * - mixer output x
     - 16 bits
     - -32,767 to 32,767 (symmetric)
   * - DAC and feedback samples
     - 16 bits
     - -32,768 to 32,767
   * - corrector and LMS coefficient
     - 12 bits, scale 2^-11
     - -1 to 2047/2048
   * - alignment-filter tap
     - 12 bits, scale 2^-10
     - -2 to 2047/1024
   * - NCO phase P, frequency word F, start phase S
     - 48 bits unsigned, 2^-48 turn
     - 0 to 1 turn
   * - NCO remainder R, remainder step A, modulus B
     - 32 bits unsigned
     -

Channel
-------

Data flows from the north edge to the south edge of the partition. The sample
word and the hop controls enter an input register, the NCO forms four lane
phases, the sine and cosine pipeline converts them, the mixer forms the real
sample x of each lane, the corrector adds its terms, and the requantizer
saturates the sum into the output register at the south edge. x is also
written into the reference capture ring. The channel's register decoder, the
ring controller and the readback multiplexer serve the register bus and the
estimator.

Every channel has the same latency of 14 clk_tx cycles from the sample pins to
the DAC pins, for every configuration. The requirement allows 16, and the
latency must be equal on all channels because the radio aligns its
transmitters. It is equal because the four channels are one layout and the top
adds no register between the sample pins and a channel, nor between a channel
and its DAC pins.

NCO
~~~

Each of the four hop profiles p holds a frequency word F_p, a remainder step
A_p, a modulus B_p, a start phase S_p and a continuous-phase bit. For A_p below
B_p, the NCO produces the sample phase S_p + n (F_p + A_p / B_p) in units of
2^-48 turn, exactly, for the n-th sample after the hop. The integer part is the
48-bit phase P and the fraction is R / B_p, with the 32-bit remainder R always
below B_p.

For every profile the channel keeps, off the loop, the derived terms of k = 1
to 4 samples. They are computed by this algorithm, which defines the result for
every value of A and B:

.. code-block:: text

   t = k * A                      (34 bits, unsigned)
   q = 0
   repeat 3 times:
       if t >= B: t = t - B; q = q + 1
   F_k = (k * F + q) mod 2^48
   A_k = t mod 2^32
   D_k = A_k - B                  (33 bits, signed)

For A below B these give F_k = k F + floor(k A / B) and A_k = k A mod B. The
terms of a profile are recomputed after every write to its F, A or B, within
the settling time given in the interface document.

The phase loop is single-cycle. State is P, R and the current terms (F_1 to
F_4, A_4, D_1 to D_4). For the sample word with port time e, carrying hop
strobe h and profile p, the loop is updated at edge e+1:

.. code-block:: text

   if reset:   P = 0; R = 0; terms = reset terms
   elif h:     P = S_p; R = 0; terms = derived terms of profile p
   else:       s1 = R + A_4                      (33 bits)
               s2 = R + D_4                      (34 bits, signed)
               c  = (s2 >= 0)
               R  = c ? s2[31:0] : s1[31:0]
               P  = (P + F_4 + c) mod 2^48

After edge e+1, P and R are the lane-0 phase and remainder of that word. The
reset terms are those of the reset profile (F = 0, A = 0, B = 1), that is F_k =
0, A_4 = 0 and D_k = -1, so after reset the phase stays at 0 until the first
hop. The NCO advances every cycle, whether the word is valid or not.

A hop loads the start phase, clears the remainder and loads the profile's
terms. Only a hop or a reset loads the loop. A register write changes a
profile's stored values and its derived terms, never the running terms, so the
remainder always stays below the modulus in use. A hop applies to the word that
arrives with the strobe, whether or not that word is valid.

The loop must close at 709 ps in every channel instance without a register
inside it, because such a register would change every sample. The remainder
sums s1 and s2 are formed in parallel, P + F_4 and P + F_4 + 1 are formed in
parallel and selected by c, and the hop multiplexer comes last. The loop is
placed compactly next to the hop pins on the north edge.

The lane phases are formed off the loop from the word's P and R and the current
terms. Lane 0 is P. Lane k (1 to 3) is (P + F_k + c_k) mod 2^48, with c_k = 1
when R + D_k, as a 34-bit signed sum, is 0 or more.

The continuous-phase bit of each profile is reserved in revision 1. It reads
0, ignores writes and has no effect.

Revision 2: continuous-phase hops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision 2 is the same design with one change in the channel. The
continuous-phase bit C_p of each profile (PROF_CTRL_p[0]) is a read/write bit,
reset to 0. A hop to a profile with C_p = 0 behaves as in revision 1. A hop to
profile p with C_p = 1 switches the frequency word, remainder step and modulus
to those of profile p and clears the remainder, but keeps the running phase
instead of loading S_p. The loop update at edge e+1 becomes:

.. code-block:: text

   if reset:        P = 0; R = 0; terms = reset terms
   elif h and C:    s2 = R + D_4;  c = (s2 >= 0)      (old terms, old R)
                    P = (P + F_4 + c) mod 2^48
                    R = 0; terms = derived terms of profile p
   elif h:          P = S_p; R = 0; terms = derived terms of profile p
   else:            as in revision 1

C is the bit of profile p as the hop finds it, which the interface document
gives to the cycle. After a continuous-phase hop, lane 0 of the hop's own word
carries exactly the phase that it would have carried without the hop, the
previous word's lane-0 phase advanced by the old F_4 and the old carry. Lanes
1 to 3 of that word, and every later word, follow profile p from there with R =
0. The frequency therefore changes between lane 0 and lane 1 of the hop's word,
and the phase has no step. The old carry is taken because it belongs to the
fraction accumulated under the old modulus. The remainder is then cleared,
because a fraction of the old modulus has no meaning under the new one.

This choice also keeps the loop as it is. P + F_4 + c is the sum that the
carry-select adder already forms for a word without a hop, so a continuous-phase
hop only steers the last multiplexer. That multiplexer selects S_p on a
registered term L = h and not C_p, which the input register captures beside h
one cycle before the loop uses it. No gate is added ahead of the hop
multiplexer, and the remainder and terms still load on h.

Hops in consecutive words are each taken in full. A continuous-phase hop in the
word after another hop advances P with the terms that the first hop loaded and
R = 0. Only the bits, one flop each, and the registered L are added, so the
cell count changes by a few tens of cells.

Sine and cosine
~~~~~~~~~~~~~~~

Each lane phase is converted in a pipeline. theta is bits [47:32] of the phase,
qd is theta[15:14] and u is theta[13:0]. The quarter-wave table holds T[j] =
round(32767 sin(pi j / 512)) for j = 0 to 256, rounded half away from zero, so
T[256] = 32767.

.. code-block:: text

   sinQ(v), v in 0..16384:
       j = v >> 6;  f = v & 63
       sinQ = (j == 256) ? T[256] : T[j] + (((T[j+1] - T[j]) * f + 32) >> 6)
   su = sinQ(u);  cu = sinQ(16384 - u)

   qd      0     1     2     3
   sin     su    cu    -su   -cu
   cos     cu    -su   -cu   su

Mixer
~~~~~

For each lane, prod = I cos - Q sin as a 34-bit signed product sum, and x =
satS((prod + 2^14) >>> 15). A word with its valid bit low gives x = 0 on every
lane, so the corrector's memory taps only ever hold defined values.

The saturation is needed because a full-scale corner point (I = 32,767, Q =
-32,768 at 45 degrees) reaches 46,340, which would wrap to -19,196 in 16 bits.
It is symmetric, so that x, its square and its cube stay symmetric about zero.

Corrector
~~~~~~~~~

Samples are numbered n across lanes and words in time order, so sample n-1 of
lane 0 is lane 3 of the previous word. For every sample:

.. code-block:: text

   sq(n)  = (x(n) * x(n) + 2^14) >> 15               0 to 32,766
   cu(n)  = (sq(n) * x(n) + 2^14) >>> 15             -32,765 to 32,765
   acc(n) = sum over m = 0..TAPS-1 of c2[m] * sq(n-m) + c3[m] * cu(n-m)
   y(n)   = x(n) + ((acc(n) + 2^10) >>> 11)          19 bits, signed

acc is kept at full precision. c2[m] and c3[m] are the second- and third-order
coefficients of memory tap m from the active set. Coefficient index i holds
c2[i] for i below TAPS and c3[i - TAPS] above it.

The sum y has three guard bits above the 16-bit sample. With TAPS = 3, all six
coefficients at 2047/2048 and x = 32,767, y reaches about 229,260, which
overflows 18 bits (131,071) and fits in 19 (262,143). The most negative case,
x = -32,767 with c2 = -1 and c3 = 2047/2048, gives about -229,310.

The active set feeds the datapath. The shadow set is written by the register
bus and by the estimator. A commit copies every shadow coefficient to the
active set in one cycle, for all four lanes at once. Every term of one DAC
sample therefore comes from one set. Both sets are 0 after reset.

Requantizer
~~~~~~~~~~~

dac(n) = sat_16(y(n)), written into the output register at the south edge.
Sample k of the word is in bits [16k+15:16k]. A DAC word is produced every
cycle, also for invalid input words.

Capture rings
-------------

The channel's reference ring and the estimator's feedback ring are one module.
A ring holds 1,024 words of 64 bits in four fakeram_256x64 macros behind the
SRAM wrapper. The banks are interleaved on the address, with bank =
address[1:0] and row = address[9:2]. The channel ring stores x of the four
lanes in the DAC word format. The feedback ring stores fb_data, forced to zero
while fb_valid is low.

A ring keeps armed, frozen, a write pointer wp (the next address), a count of
words since the arm (0 to 1,024) and an overrun flag.

* An arm sets armed, clears frozen, and writes the arm cycle's word at address
  0, so that afterwards wp = 1 and count = 1. overrun is left as it is.
* While armed and not frozen, the ring writes one word every cycle at wp, wraps
  at 1,024, and counts up to 1,024. Once the ring is full, each write advances
  the oldest-sample pointer (wp - count) and sets overrun.
* A trigger while armed and not frozen writes that cycle's word as the newest
  and sets frozen. A trigger when not armed or already frozen is ignored. When
  an arm and a trigger meet in one cycle, the arm is taken and the trigger is
  ignored.
* overrun stays set until a register write clears it. A capture that sets it
  in the same cycle as the clear wins.

A ring is single-ported. A capture write wins over a read of the same bank in
the same cycle, and the read is made in the next cycle, when the capture has
moved to the next bank. A read that meets the write of its own word returns
the new word. Estimator reads go before register reads, and register reads
wait without loss. Because the estimator reads only frozen rings, its reads
keep a fixed latency.

Rings are armed only through the estimator. A write of EST_CTRL.arm arms the
feedback ring and, through est_arm, every channel's ring, so that the first
word in every ring has the same port time. The channel delays est_arm by the
depth of its pipeline up to x, and the estimator delays its own ring's arm to
match. fb_trigger enters the estimator, which forwards it to every channel as
est_trigger and delays its own freeze by the same amount, so every ring
freezes on the same port time. The port-time rules are given in the interface
document. An arm written during an iteration is held until the iteration's
last ring read has been issued, so the rings stay frozen while they are read.

The estimator also counts the gap-free words of the feedback ring. The count is
0 after an arm. Each write sets it to the smaller of count + 1 and 1,024 when
fb_valid is high and to 0 when fb_valid is low. It freezes with the ring, and
its frozen value is V. V is never more than the number of words written since
the arm, so every word of the block is one captured since arming and the block
holds no gap.

The read side of a ring is never gated. The ring's write-data register is
gated while the ring is not capturing, and from release 1.3 each SRAM's clock
by that bank's own chip enable (section Clock gating).

Estimator
---------

An iteration runs on one channel ch and adapts its coefficients from the frozen
rings. It reads the channel's active coefficients, reads both rings one word a
cycle in lock-step, forms the error against the feedback, correlates it with
every basis term over the block, and writes the updated coefficients into the
channel's shadow set. The commit is left to software.

The parameters are registers: the channel, the word offset wo (10 bits), the
lane shift ls (2 bits), the alignment-filter taps h_m1, h_0 and h_p1 (12 bits,
scale 2^-10), and the step exponents step2 of the second order and step3 of
the third order (4 bits each). They are taken, with V and the write pointer,
in the cycle after the start, so a write during an iteration applies to the
next one.

Alignment
~~~~~~~~~

The feedback is aligned to the reference by D = 4 wo + ls samples. Words are
indexed by age a, with 0 the newest. In the reference ring, sample k of the
word of age a has sample time n = -4a + k, and the reference sample at time n
is xr(n). ff(n) is the feedback sample at time n + D, so sample k + ls of the
feedback word of age a - wo, taken into the next younger word when k + ls
exceeds 3.

The alignment filter is a 3-tap real filter with taps at -1, 0 and +1 samples
around the basis sample. It carries the feedback path's gain and fractional
delay, which software measures and programs.

.. code-block:: text

   hx(n) = (h_m1 * xr(n-1) + h_0 * xr(n) + h_p1 * xr(n+1) + 2^9) >>> 10
   e(n)  = ff(n) - hx(n)

hx is 19 bits and e 20 bits, both signed, and the magnitude of hx stays below
196,610. The basis terms b_i(n) are sq(n-m) for i = m below TAPS and cu(n-m)
for i = TAPS + m, formed from xr with the corrector's formulas.

Block and update
~~~~~~~~~~~~~~~~

The block is made of the reference words of ages wo+1 to V-2, Lb = V - wo - 2
words, and all four lanes of each. The words of ages V-1 and wo only supply
the neighbours of the filter and the memory taps. If Lb is below 1, if the
feedback ring is not frozen, or if an arm is on its way to the rings, the
iteration reports an error, reads and writes nothing, and counts 1 cycle.

.. code-block:: text

   acc_i   = sum over the block of e(n) * b_i(n)        exact
   s_i     = 19 + step2    for i below TAPS
             19 + step3    for i of TAPS and more
   delta_i = (acc_i + 2^(s_i-1)) >>> s_i
   c_i     = sat_12(c_act_i - delta_i)    if h_0 >= 0
             sat_12(c_act_i + delta_i)    if h_0 < 0

c_act_i are the channel's active coefficients, read over the A-B path at the
start of the iteration. The sign of the update is reversed for a negative
middle tap because the gradient of the squared error carries the feedback
path's gain, and an inverting feedback path would otherwise drive the
coefficients away from the solution. The magnitude of acc stays below 2^46,
since that of e is below 2^18, that of a basis term below 2^15, and the block
holds at most 4,088 samples. A separate step for each order is needed because
the cubic basis is about ten times smaller than the square, so with one step
the third-order coefficients converge about four times more slowly. All
2 x TAPS results are written into channel ch's shadow set.

Reads and cycle count
~~~~~~~~~~~~~~~~~~~~~

The iteration reads the reference words of ages V-1 down to wo from channel ch
and the feedback words of ages V-1-wo down to 0 from its own ring, oldest
first, V - wo words from each. Age a is at address (wp - 1 - a) mod 1024, and
both rings hold the same wp because they were armed and frozen on the same port
times.

The cycle count runs from the edge at which the estimator captures the start
write, as cycle 0, to the edge at which it drives the last shadow write. It is
exactly (V - wo) + 48, and the estimator pads its pipeline to meet the 48. For
the longest block (V = 1,024, wo = 0) this gives 1,072 cycles against the limit
of 1,100. The fixed 48 cycles cover the coefficient reads, the A-B round trip
of 10 cycles, the pipeline and the shadow writes.

Convergence
~~~~~~~~~~~

The reference model's convergence study (``python3 -m model.convergence
--iterations 12 --second-step 5 --third-step 2``) runs the bit-exact corrector
and estimator with TAPS = 3 on a four-tone signal of about 21,000 peak. The DAC
model adds second-order images of 0.008, 0.002 and -0.001 of full scale on
memory taps 0 to 2, and third-order images of -0.016, 0.004 and 0.0015. The
feedback path has a gain of 0.9 or -0.9, a delay of 70 samples (word offset
17, lane shift 2) and a further 0.3 sample, and is quantized to 16 bits. The
0.3 sample is made either by linear interpolation, which three taps represent
exactly, or band-limited by a 16-tap windowed sinc. The alignment filter is the
least-squares 3-tap fit of the linear feedback path to x, programmed once.
Every iteration uses a block of 1,024 words and is committed before the next.
The residual is the power of the DAC output's images relative to that of x,
-47.8 dBc without correction. The rings are filled directly in the study, not
through the cycle model.

.. list-table::
   :header-rows: 1
   :widths: 7 9 14 24 12 11 11 12

   * - Case
     - Gain
     - 0.3-sample delay
     - Alignment filter (h_m1, h_0, h_p1)
     - Update sign
     - After 3 iterations
     - After 12
     - Coefficients after 12
   * - 1
     - 0.9
     - linear
     - fitted (276, 645, 0)
     - from h_0
     - -62.5 dBc
     - -63.7 dBc
     - -16, -5, 3, 29, -12, -3
   * - 2
     - 0.9
     - linear
     - none (0, 1024, 0)
     - from h_0
     - -12.4 dBc
     - -12.4 dBc
     - -11, -10, 4, 2047, -1553, -1736
   * - 3
     - 0.9
     - band-limited
     - fitted (226, 825, -128)
     - from h_0
     - -39.0 dBc
     - -39.2 dBc
     - -18, -2, 1, 61, -69, 157
   * - 4
     - -0.9
     - linear
     - fitted (-276, -645, 0)
     - from h_0
     - -62.5 dBc
     - -63.7 dBc
     - -16, -5, 3, 29, -12, -3
   * - 5
     - -0.9
     - linear
     - fitted (-276, -645, 0)
     - not reversed
     - -26.5 dBc
     - -0.5 dBc
     - every coefficient at a limit
   * - 6
     - 0.9
     - linear
     - fitted with the images (277, 643, 0)
     - from h_0
     - -53.3 dBc
     - -53.6 dBc
     - -16, -5, 3, 5, 1, 0

With the filter fitted to the linear path (case 1), the iteration converges in
three blocks and then alternates between -63.7 and -65.3 dBc, a limit cycle of
the rounded update. The coefficients end near the least-squares optimum
(-16.4, -4.1, 2.0 for the second order and 32.8, -8.2, -3.1 for the third). An
inverted feedback gain with the update sign taken from h_0 (case 4) gives
exactly the results of case 1, and without the sign reversal (case 5) every
coefficient runs to its limit. Without the alignment filter (case 2) the gain
and delay error correlates with the cubic basis, the third-order coefficients
run to their limits and the images rise to -12.4 dBc.

Three conditions follow for software. The filter must be fitted to the linear
path only, at a drive level where the images are negligible or with known
coefficients in the corrector, because a filter fitted to the full feedback
absorbs the linear part of the cubic image and stops the third order near
-53.6 dBc (case 6). The filter is sufficient only where the path's fractional
delay is close to linear interpolation at the carrier in use. With a
band-limited 0.3-sample delay the 3-tap fit matches the path only to -31.4 dBc
at fs/6, and the images stay near -39 dBc (case 3). The third-order step must
be set apart from the second-order one. With an exponent of 5 for both orders,
case 1 reaches only -54.5 dBc after three blocks and -60.5 dBc after twelve,
and a third-order exponent of 1 or 0 diverges.

Top
---

The packet decoder takes 32-bit valid/ready packets on cfg_in and answers on
cfg_out. It drives the register bus, whose request fields are broadcast along
the north band with one valid per target (four channels, the estimator, the
top) and whose responses are merged back. A register request reaches every
target 4 cycles after its data word is accepted, and the decoder keeps at most
one read outstanding.

The A-B path carries the estimator's coefficient writes, ring read requests,
arm and trigger to the channels, and the channels' readback to the estimator.
It is registered at both partition boundaries and has three register stages in
the north band, so a transfer takes 4 cycles in either direction and the same
to every channel. The top decodes est_channel into the four est_valid bits and
broadcasts the other fields. Readback is merged by OR, which is exact because
only the channel that was addressed drives rb_valid.

The sample and hop ports go straight from their pins to the channels through
port buffers, and the DAC words straight from the channels to their pins.

The receive pass-through has exactly two clk_rx register stages inside the
outline. Stage 1 stands in the south band beside rxp_in and stage 2 in the
north band beside rxp_out. Bit i enters and leaves at the same x, and the 512
wires between the stages run straight on M7 over the partitions. The wire
between the stages is estimated at 50 to 120 ps against the 833 ps period.
rst_rx_n clears the valid bits only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Clocks
   * - clk_tx
     - clk_tx
     - 709 ps (1.41 GHz)
     - channels, estimator, rings, registers, packet lanes, hop and feedback
   * - clk_rx
     - clk_rx
     - 833 ps (1.2 GHz)
     - the two stages of the receive pass-through and their reset synchronizer

The clocks are asynchronous, and no functional signal crosses between them.
clk_tx enters at the centre of the north edge, and the top's tree in the north
band feeds each partition's clock pin and the top's registers. The tree builder
balances a partition's pin against the longest insertion delay of its Liberty
view, which puts the top's registers at the partition's latest registers, some
20 to 45 ps after the mean of its registers at SS. Port budgets count from the
mean clock arrival at the registers, so the top's clock tree stage then puts
buffers in front of each partition's clock pin until the partition's registers,
at the mean arrival that its view set records, arrive with the top's own, and
its ECO stage sizes these buffers again on extracted wires. Inside a
partition, the SRAM clock pins hang on the register tree. clk_rx enters at the centre of
the south edge and climbs the channel between u_chan1 and u_chan2 to the north
band.

Setup uncertainty is 21 ps on clk_tx and 25 ps on clk_rx, hold uncertainty 8
ps, with 5% on-chip variation. Timing is closed at SS, 0.63 V, 100 C, and hold
also at FF. The SRAM has a typical view only, so its own delays are derated by
10%, and figures that rest on it are estimates.

Clock gating
~~~~~~~~~~~~

Clock gates are ICGx1_ASAP7_75t_R cells behind the clock_gate wrapper. They
are used where a register group is idle for long periods: a ring's write-data
register while the ring is not capturing, the estimator datapath between
iterations, and the coefficient and profile registers. Every gate's enable is
ORed with the reset of its domain, so that gated registers see clock edges
during reset. Every gate's test enable is scan_en OR test_mode, so that the
gates are open throughout shift and capture. A ring's read side (served flags,
read-bank select, read-data multiplexer) is never gated.

Up to release 1.2 the SRAM clock pins were not gated either. From release 1.3
each SRAM's clock pin is driven by a clock gate of its own, enabled by that
bank's chip enable of the same cycle (its capture write or its granted read),
ORed with the reset, with the test enable as for every gate. A macro whose
chip enable is low ignores a clock edge, so the ring's outputs are bit- and
cycle-identical to release 1.2's. Placement puts the gate beside the macro's
clock pin, and the clock tree stage clocks it from the branch that feeds the
nearest leaf buffer of the ungated tree, so that the macro is clocked as the
registers of that leaf are; the stage sizes it to ICGx5 (LVT), since the
macro's clock pin alone is 25 fF. The channel registers the estimator's
request (est_*) before the ring reads it, so each gate's enable starts at
registers, runs through the read select and the bank-conflict compare, and is
checked at the gate's clock pin. It closed at SS as the same-cycle enable, and
the fallback (a superset enable from registered terms, which would be costed
against the power target) is not used. The testbench cannot see whether a gate
gates, so the ring carries a simulation assertion: each bank's gated clock
pulses exactly in the cycles where its chip enable is high, and in every cycle
of reset or test enable. Every bench run checks it, and make sim-gate-mutant
shows it failing with every gate's enable tied high.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-stage synchronizer in the top. Below the synchronizer,
every register uses a synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The clk_tx reset goes from the synchronizer to one
distribution register for each partition, and from there to the partition's
rst_n port, where the partition registers it once more. The top's own logic
takes it through two registers as well, so every level sees the reset at the
same edges. If rst_tx_n is first sampled high at edge t0, the reset ends in
every partition and in the top after edge t0+3, and the first sample word and
the first packet word are taken at edge t0+4.

Control registers are reset: valid bits, state machines, pointers, flags,
configuration, the NCO phase, remainder and running terms, and the derived NCO
terms. Data pipelines are not reset. A data value is forced to zero while its
valid bit is low, at the corrector input too, so a reset that has run through
the pipeline leaves the DAC words at 0.

A clk_tx reset alone returns every clk_tx register to its reset value, the
configuration included, aborts an iteration and a packet in progress, and
leaves every ring disarmed. The ring SRAMs keep their contents. The
pass-through keeps running. A clk_rx reset alone clears the two valid bits of
the pass-through, and the clk_tx domain keeps running. Because no signal
crosses between the domains, the two resets may be applied in any order or
together.

While the logic behind a port is in reset, the port takes no transfer:
cfg_in_ready and cfg_out_valid are low, sample, hop and feedback words are
taken as invalid, fb_trigger finds no armed ring, and rxp_out_valid is low.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough to reach every register it clears and to flush
every pipeline whose registers are not reset.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part of the path
     - rst_tx_n
     - rst_rx_n
   * - synchronizer, two stages
     - 2 cycles
     - 2 cycles
   * - distribution register and partition input register
     - 2 cycles
     -
   * - deepest pipeline without reset (channel, sample to DAC)
     - 14 cycles
     -
   * - pass-through stages
     -
     - 2 cycles
   * - clock-gate latch, opened by the reset
     - 1 cycle
     -
   * - total
     - 19 cycles
     - 4 cycles
   * - specified minimum
     - 32 cycles (22.7 ns)
     - 4 cycles (3.3 ns)

The specified minimum of rst_tx_n leaves 13 cycles of margin over the path.
No handshake crosses between the domains, so neither reset depends on the other
clock. In shift mode test_mode bypasses both synchronizers.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - clk_tx 709 ps, clk_rx 833 ps
     - test_mode = 0, scan_en = 0
   * - shift
     - clk_tx and clk_rx at 10 ns (100 MHz), from the same ports
     - test_mode = 1, scan_en = 1

Capture at speed is timed by func. test_mode bypasses the reset synchronizers
and holds the clock gates open, and scan_en drives the scan multiplexers and
the clock gates' test enables. Full scan puts every flop on a chain except the
two stages of each reset synchronizer, four flops at the top. The kit has no
scan flop with an asynchronous clear, and test_mode takes the resets around
the synchronizers, so their outputs are unused in test. Chains never mix clk_tx
and clk_rx flops.

The chain counts are fixed, since the partition pins must not change at the
later revision. Partition chains go straight to top pins without
concatenation.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Level
     - Chains
     - Numbering
   * - dpd_channel
     - 8
     - scan_in[7:0] to scan_out[7:0]
   * - dpd_estimator
     - 8
     - scan_in[7:0] to scan_out[7:0]
   * - alphecca_dpd
     - 46
     - 0 to 31 the channels' chains in instance order (u_chanK chain j is
       8K+j), 32 to 39 the estimator's, 40 to 43 the top's clk_tx flops, 44
       and 45 the top's clk_rx flops

Scan ports are declared in the RTL at every level with their outputs tied low.
The chains are stitched by location in the layout flow.

Floorplan
---------

The outline is a 1.6:1 rectangle with its wide side north. The north band
holds the decoder, the register bus, the A-B path and stage 2 of the
pass-through. Below it the four channels stand in a row from west to east,
followed by the estimator. The south band holds stage 1 of the pass-through and
the DAC and rxp_in port buffers.

.. code-block:: text

    north edge: smp, hop, cfg, rxp_out, clk_tx
   +-----------------------------------------------------------+
   |  north band: decoder, register bus, A-B path, rxp stage 2 |
   +-------+--+-------+--+-------+--+-------+--+-------+-------+
   |  A0   |  |  A1   |  |  A2   |  |  A3   |  |   B   |  east |
   |       |  |       |  |       |  |       |  |       |  fb   |
   +-------+--+-------+--+-------+--+-------+--+-------+-------+
   |  south band: rxp stage 1, DAC and rxp_in port buffers     |
   +-----------------------------------------------------------+
    south edge: dac, rxp_in, clk_rx          west edge: resets, scan

The decoder's registers are held in a region of the north band beside the cfg
pins, three times their area and half the band's free height, since its input
ports leave under half the clk_tx period to the wire and the decode. The
decoder's gates and every other cell keep out of the region.

Channels between partitions are plain routing channels of at most 10 um. The
partitions keep their signal pins on the north and south edges (the estimator
also on its east edge for fb), never on an edge that faces a neighbour. Within
a channel the four SRAMs stand in a column on the east side with their pins
(left edge, M4) facing the logic. The NCO loop sits compactly near the hop pins
at the north edge, with a row of spare cells for the later revision beside it
(see Spare cells).

Signal routing uses M1 to M6 inside the partitions and M1 to M7 at the top. M7
is vertical, so the top crosses the partitions only from north to south, which
the pass-through and the top's supply straps use.

Sizes
~~~~~

A partition's area is S / U + M, where S is its standard-cell area after
synthesis, U its starting utilization (A 63%, B 62%) and M the area of its
SRAM column with the keep-out around it. Utilization counts the standard cells
over the core outside the SRAMs and their keep-outs. The outlines are held
since the RTL freeze. The floorplan check measures the starting figure as
cells, taps and SRAMs over the whole core, which the table gives, and holds
each partition within one point of its U. A fakeram_256x64 is 16.72
x 42.00 um, and the column of four with a 2.16 um keep-out is 21.04 x 185.28
um, so M is 3,898 um^2 in each partition. Both partitions have the same height
H, and each width is its area over H.

The top's M7 supply straps stand at a pitch of 9.6 um (150 M7 tracks), below
the 15 um that the IR budget allows. The column pitch of the channels, W_A + c
with c the channel between two partitions, must be a whole multiple of 9.6 um,
with c from 2 to 10 um, so that every channel instance meets the straps at the
same places relative to its origin and gets the same supply feed points. The
estimator stands four column pitches east of u_chan0 and meets the straps in
the same way. The floorplan check holds the placed design to this rule.

The die is 4 (W_A + c) + W_B wide, plus a 4.32 um strip east of the estimator
for the feedback port buffers and a core margin of 1.08 um on each side. It is
H + a 12 um south band + a north band of at least 18 um tall, plus the core
margins. The outline is then held at 1.6:1. Height that this adds goes to the
north band, and width is shared between the strips west and east of the row,
which keeps the row centred. H is chosen so that the column pitch is a whole
number of strap pitches with the channel inside its limits.

The first estimate takes 0.16 um^2 for each synthesized cell. The layout
column gives the outlines as built and signed off in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First estimate
     - Layout
   * - S_A, standard-cell area of A
     - 10,880 um^2
     - 6,522 um^2 by the cells' LEF sizes (54,465 cells synthesized)
   * - core of A outside its SRAM column
     - 21,170 um^2 at 63%
     - 62.7% of 15,921 um^2 of core at the floorplan
   * - S_B, standard-cell area of B
     - 7,840 um^2
     - 7,043 um^2 by the cells' LEF sizes (59,749 cells synthesized)
   * - core of B outside its SRAM column
     - 16,540 um^2 at 62%
     - 61.7% of 16,983 um^2 of core at the floorplan
   * - partition height H
     - 252.0 um
     - 247.86 um
   * - width of A, W_A
     - 84.0 um
     - 66.96 um
   * - channel c
     - 2.4 um (2 to 10 um)
     - 9.84 um
   * - column pitch W_A + c
     - 86.4 um, 9 strap pitches
     - 76.8 um, 8 strap pitches
   * - width of B, W_B
     - 65.6 um
     - 71.28 um
   * - die
     - 448.3 x 280.2 um
     - 448.304 x 280.190 um
   * - south band, north band
     - 8.0 um, 18.0 um
     - 12.17 um, 18.00 um
   * - west strip, east strip
     - 0, 34.9 um
     - 31.56 um, 36.10 um
   * - total cells as placed
     - 338,000
     - 4 x 60,483 + 63,704 + 13,436 = 319,072 after routing (revision 2:
       4 x 60,554 + 63,704 + 13,436 = 319,356)

The size target is the requirements' estimate of about 340,000 cells as
placed (A about 68,000, B about 49,000, the top about 17,000), and the last
row of the table measures it. The planned sizes in the sign-off limits (cells
= 136,000, 98,000 and 34,000) are a different figure, a ceiling on each level's
synthesized netlist at twice its estimate. Synthesis settings alone move the
count by about half (register policy, adder mapping, Vt mix), so the ceiling
leaves room for them, and the sign-off size check admits up to 1.5 times the
ceiling. The measured synthesized counts (54,465 and 59,749) lie well inside
it.

A channel's north edge west of its SRAM column is shared out by interface:
samples 45%, hop, reset, clock and scan 8%, the register bus 23%, and the
estimator's and read-back ports 24%. The NCO loop's region stands under the
hop pins at 49% of that edge.

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a late fix can be made in
metal. A fix is allowed about 100 ps at SS, one seventh of the clock period:
one spare gate (about 25 ps) and its wire out and back. At SS an RVT gate of
x0.5 to x1 drive loses about 2.9 ps for each micron of such a detour (measured
in the timer on a BUFx2, NAND2xp5 and INVx1 chain with 0.173 fF/um of wire),
so a group must lie within 26 um, Manhattan, of every cell it serves.

Groups are planned on the placement as setup repair leaves it, legalized, and
must reach every logic cell within 23 um: 26 um less 3 um for the cells that
the tree and the later repairs move. The partitions' core is cut into tiles of
at most 24 um on a side (21.6 to 23.0 x 22.3 um as the outlines divide), whose
corners then lie within 23 um of the tile's middle, and each tile that holds
logic gets a group at its middle, or beside the keep-out that covers the
middle. The top's logic lies in the margins between the partitions' row and
the core's edge: the south band (11.1 um tall), the north band (16.7 um) and
the west and east strips (30.5 and 35.0 um wide). Each margin is cut into
lanes across it and tiles along it, so that a tile's half width and half
height add up to 23 um at most, with the fewest tiles: 34.3 x 11.1 um in the
south band, 27.9 x 16.7 um in the north band and two lanes of 15.2 and
17.5 um by 27.8 um in the strips, 65 tiles in all. Every top tile that holds
logic gets a group. Logic still beyond 23 um gets further groups at the median
of the cells out of reach. Placement then checks that every logic cell lies
within 26 um of a group, and fails otherwise.

The share of cells follows from the reach. In the partitions a group of 20
cells in every tile is about 1% of the logic (0.9 to 1.5%, the channel's NCO
row included). The top's 11,600 logic cells are spread thin over about
31,000 um^2 of margins, a quarter of the partitions' density, so the reach
alone asks for about 50 groups, and even its smaller group of 9 cells comes
to about 3.4% of the top's cells. The reach is kept there rather than the
share, since a late fix at the top (a port, the register bus, a reset) is as
likely as anywhere else.

The partitions' group follows their logic, which is arithmetic: two inverters,
a buffer, two NAND2, two NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2,
XNOR2, an inverting majority gate, a full adder and two scan flops (SDFHx1,
the only flop type there), with a tie cell, about 1% of the cells. The top's
group holds an inverter, a buffer, NAND2, NOR2, AND2, a scan flop and an
asynchronous-reset flop (DFFASRHQNx1, as in its reset synchronizers), with a
low and a high tie cell. The channel keeps its row of 20 groups below the NCO
loop for the loop's own fixes.

Spare flops have their clock pin tied with their other inputs, so they load no
clock leaf and draw no clock power. On a leaf from the start each would cost
about 1.7 uW at 1.41 GHz (clock pin and internal energy of an SDFHx1 at TT),
about 0.2 mW in each channel. A fix puts a spare flop on the nearest leaf and
into the nearest chain link of that leaf. In the partitions every spare flop
has a leaf buffer within 26 um (at most 14.3 um in the channel of release
1.3). Up to release 1.2, 34 of the top's 100 spare flops, in the west and east
strips where the top has no registers, lay beyond 26 um of a leaf buffer (up
to 122 um). From release 1.3 placement puts each of the top's spare flops that
lies farther than 8 um from every register beside the nearest register, where
the tree puts a leaf: 40 flops move, and none lies beyond 26 um of a leaf
buffer (at most 14.0 um). The groups in the strips keep their gates, and a fix
there that needs a register takes one from the nearest band. Spares are found by what they are (every input on a tie cell,
no output loaded), carry dont_touch, are locked once legalized, and each later
stage compares them with the list written at placement.

A metal-only change maps its logic onto the functions of the mix and takes
each cell from a spare by that query, so it keeps the base layers: no cell is
added, removed, moved or resized, fillers included. A function can stand on
more than one spare cell. An AND2 is also an AO21 with B on its tie cell, a
NAND2 an AOI21, OAI21 or MAJI with one input tied, an OR2 or NOR2 an AO21 or
AOI21 with A1 and A2 joined, a buffer an AND2 or OR2 with its inputs joined
or an XOR2 with one input tied, an inverter also an XNOR2 with one input tied,
and a multiplexer with its output inverted is an AOI22 or an OAI22 with the
select's polarities swapped. Each cell first goes
to the nearest spare of its function in the middle of the nets it joins, the
path with the least margin first, and moves and swaps that shorten the new
wiring follow. Every path of the change then has its budget from those places
and the spares' drive, read on placement estimates before routing. A spare
takes its new function under its own name, since a new instance name counts
in the frozen check as a cell removed and one added. Registers are spare flops
whose clock pin joins the nearest leaf of their clock and whose scan pins are
stitched into the nearest chain link on that leaf. Logic that a change no
longer needs stays placed: its outputs are disconnected and its inputs tied to
the group's tie cell in metal, and the same query then finds it as a spare.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - north
     - smp 4 x 129, hop 4 x 3, cfg 68, rxp_out 513, clk_tx
     - 1,110
     - 0.40 um
   * - south
     - dac 4 x 64, rxp_in 513, clk_rx
     - 770
     - 0.58 um
   * - east
     - fb 66
     - 66
     - 4.2 um
   * - west
     - rst_tx_n, rst_rx_n, test_mode, scan_en, scan 2 x 46
     - 96
     - 2.9 um

The mean pitches are for the estimated die and lie far above the 0.048 um
pitch of M5 and the 0.064 um pitch of M7. A channel carries 327 pins on its
north edge, the clock included, and 64 on its south edge. Each smp, hop and
dac pin of the top stands on the track of the channel pin it serves, and bit i
of rxp_in and rxp_out share one M7 track, which the supply straps leave free.
These tracks lie in the wide gaps between supply pairs that stand wholly over
a partition, 17 bits to a gap and four tracks apart. Over a partition the wire
between the two pass-through stages can only take M7. In a channel between
partitions the router took M5, and the resistance of that wire put the slew at
its far end at 0.39 ns against the library's 0.32 ns. Placement repair still
puts some runs' buffers in the bands above and below a channel, and the router
then drew their wire up M5 in the channel where M7 over the partitions was
crowded (322 ps on one bit in the first layouts of release 1.3). The top's
route stage therefore blocks M3 and M5, the vertical layers below M7, over each
channel's whole height: no partition pin faces a channel, so only crossings
use them, and every crossing now takes M7. Nets that span more than
half the die get three times the M7 spacing, since a neighbour on the next
track for the whole 250 um added about 30 fF and the same slew miss.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition's port budgets are derived from the top's, and the interface
document lists them. A port fed from a top pin through port buffers takes the
pin's budget plus the top's share of the path. The share is 65 ps for the
north-edge and east-edge inputs, which cross the north band or the east strip
through a port buffer and a repeater, and 30 ps for the DAC outputs, which
cross only the 8 um south band behind a port buffer.
A port between a partition register and a top register leaves 0.4 of the
period (284 ps) to the top's side. The partition then has 709 - 21 - 284 = 404
ps for the rest of the path.

.. list-table::
   :header-rows: 1
   :widths: 25 18 18 39

   * - Path
     - Top pin
     - Partition pin
     - Left inside the partition
   * - smp to A
     - 285 ps
     - 350 ps
     - 338 ps to the input register
   * - hop to A
     - 320 ps
     - 385 ps
     - 303 ps to the input register
   * - fb to B
     - 320 ps
     - 385 ps
     - 303 ps to the input register
   * - A to dac
     - 355 ps
     - 385 ps
     - 303 ps from the output register
   * - register to register
     -
     - 284 ps
     - 404 ps

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each partition has the kit's followpin rails on M1 and M2 and straps on M5 and
M6. Its M6 straps span the partition's full width, VDD and VSS alternating
every 5.4 um, and are its only power pins. The core is 45.5 of these steps
tall, so one rail must end 8.1 um from an edge, and in this pattern that rail
is VDD at the south edge, where the channel's DAC output stage stands. One
more VDD strap, 1.89 um above the partition's origin, therefore feeds the
bottom rows, and the top's M7 straps cross it as they cross the others. The
M5 pattern likewise puts VDD's first strap 4.05 um in from the west core edge,
so one more VDD M5 strap stands 0.54 um inside that edge. The partitions have
no M7. The
top's M7 straps are 0.544 um wide, the widest the rules allow, with one VDD and
one VSS strap in every 9.6 um pitch, at 4.896 um and 5.696 um from each
partition's origin. They drop onto the partitions' M6 pins wherever they cross
and are the top's own power pins, which the chip's supply layer (M8) crosses.

The two straps of each pitch stand as a pair, and the pair is placed over the
middle of each channel copy (33.48 um from its origin) and 1.1 to 2.0 um from
that of the estimator, with 0.8 um or more between any strap and a
partition's side edge. The top's drop analysis draws each partition's current
at the middle of its M6 pins. With the straps 2.3 and 2.5 um from the middle
and feed points 9.6 um apart, the top read 0.73% on VDD and 0.70% on VSS
(sign-off run of the layout of commit bb397e4), most of it along the 0.288 um
M6 pins between the straps and the middle, and along M7 between feed points.

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add. Each level's run measures its own share at SS with 3 mW or
more for each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 56

   * - Level
     - Share
     - At 0.63 V
     - Fed at
   * - dpd_channel, dpd_estimator
     - 1.2%
     - 7.6 mV
     - the points where the top's M7 straps cross the partition's M6 pins
       (x = 4.896 + 9.6k um on each VDD strap, 5.696 + 9.6k um on each VSS
       strap), so the drop along M6 is counted here
   * - alphecca_dpd
     - 0.8%
     - 5.0 mV
     - the crossings of the chip's M8 supply with the top's M7 straps, at the
       pitch given in the integration notes, with the partitions' currents
       drawn at their M7 crossings, so the drop along M7 is counted here
   * - sum
     - 2.0%
     - 12.6 mV
     -

A run fed along whole straps would leave the drop along those straps out of
every budget, which is why no level is fed that way.

SRAM power
~~~~~~~~~~

The SRAM's Liberty charges 1.345 pJ on each clock edge, 2 x 1.345 = 2.69 pJ a
cycle, whether or not the macro is enabled, about 3.8 mW at 1.41 GHz. Up to
release 1.2 the SRAM clock pins were not gated, and the 20 macros drew about
79 mW of the block's 215.3 mW (3.94 to 3.97 mW each). From release 1.3 each
SRAM's clock is gated by that bank's chip enable (section Clock gating), so a
macro draws in proportion to the cycles in which its bank is enabled. A ring
touches at most one bank a cycle for its capture and one for a read, so while
it captures or is read each bank is enabled in at most a quarter of the
cycles, and while it is frozen and not read in none. In the top's workload
(3,300 cycles, one capture of about 1,100 cycles, one iteration of 1,055
cycles on channel 2) a bank is enabled in about 8% of the cycles in channels
0, 1 and 3, and about 16% in channel 2 and the feedback ring (about 275 writes
and 250 reads per bank). A register read that streams a ring during a capture
can raise a bank to half the cycles, about 2.6 mW a macro, still under 3 mW.

The IR limit assumes at least 3 mW for each SRAM. Where the workload leaves a
macro below that, the IR runs add power.macro_mw to reach it; the power figure
that meets the target is the workload's own, with nothing added. power.macro_mw
adds to the power figure too, so the two come from separate configurations
(make checks writes the IR ones, scripts/ir_config.py). The Liberty is typical
only, so these figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.4
   * - one SRAM, the partition's own workload
     - 3.94 to 3.97 mW
     - 0.773 to 0.781 mW
   * - dpd_channel total
     - 43.7 mW, 15.8 mW of it in the SRAMs
     - 31.4 mW
   * - dpd_estimator total
     - 27.9 mW, 15.8 mW of it in the SRAMs
     - 15.2 mW
   * - alphecca_dpd total, sustained workload at SS
     - 215.3 mW
     - 153.35 mW (target: at most 160 mW, and no more than release 1.3's 153.7 mW)

The figures of release 1.4 come from the sign-off runs recorded in
runs/signoff.csv (runs/release_1_4.rst, section Power); the top counts each
partition with the power of its own run.

RTL freeze
----------

The RTL is frozen at commit 3b4ca87. After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The outlines
that the starting utilization gave are 66.96 x 247.86 um for dpd_channel,
71.28 x 247.86 um for dpd_estimator and 448.304 x 280.190 um for the top, and
each level's sign-off configuration holds its die area to them as a goal.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Design
     - Limit
     - Margin
   * - sample-to-DAC latency
     - 14 cycles
     - 16 cycles
     - 2 cycles
   * - LMS iteration, longest block
     - 1,072 cycles
     - 1,100 cycles
     - 28 cycles
   * - corrector sum, worst case
     - 229,310
     - 262,144 (19 bits)
     - 12%
   * - alignment filter, worst case
     - 196,610
     - 262,144 (19 bits)
     - 25%
   * - channel between partitions
     - 9.84 um
     - 10 um
     - 0.16 um
   * - M7 supply pitch
     - 9.6 um
     - 15 um
     - 5.4 um
   * - SLVT share of cells, each level
     - A 22.0%, B 14.9%, top 23.8% after routing
     - 28%
     - 4.2 points
   * - IR drop, partition plus top
     - 1.49% (VDD, dpd_channel plus top)
     - 2.0%
     - 0.51%

The channel, SLVT and IR rows give release 1.4 (commit 5af95f9): its layout,
the flow reports of its sign-off layouts and the IR sums of ``make checks`` on
them, recorded in the run record Release 1.4, sections Checks and Before and
after.
