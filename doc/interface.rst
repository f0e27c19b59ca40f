Interface
=========

Alphecca-DPD drives the four DACs of a 4T4R transmitter. Each channel takes
four complex samples per clk_tx cycle and returns four 16-bit DAC samples per
cycle, and a shared estimator adapts each channel's predistortion from a
feedback capture. Software reaches the design through configuration packets,
which read and write the registers of the four channels, the estimator and the
top. This document gives what is seen at the ports and registers. The
arithmetic behind the DAC words and the coefficient updates is given in the
specification, in its sections on the channel and the estimator.

Two revisions are delivered. Revision 2 adds continuous-phase hops, and
differs from revision 1 only where this document says so (PROF_CTRL_p and the
hop rules).

Conventions
-----------

Edges are rising edges of clk_tx, counted in order, unless a clk_rx edge is
named. A value presented at edge e is stable before edge e and is captured by a
register at edge e. A value driven after edge e comes from a register loaded at
edge e.

The port time of a sample word is the edge at which it is presented at its
smp pins. The top has only buffers between those pins and the channel's input
register, so the port time is also the edge at which the channel captures the
word. The port time of a feedback word is, in the same way, the edge at which
it is presented at fb_data.

In every word that holds several samples, sample k is the k-th in time, with
sample 0 the earliest. Samples and signed register fields are two's
complement.

Top-level ports
---------------

Port names are fixed. Budgets are the largest input or output delay, counted
from the mean clock arrival at the registers, in functional mode. The smallest
is 0 ps for every port.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 8 12 10 33

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - smp0_data to smp3_data
     - in
     - 128
     - clk_tx
     - north
     - 285 ps
     - four complex samples per cycle, one port per channel
   * - smp0_valid to smp3_valid
     - in
     - 1
     - clk_tx
     - north
     - 285 ps
     - the sample word is valid
   * - hop0_strobe to hop3_strobe
     - in
     - 1
     - clk_tx
     - north
     - 320 ps
     - switch the channel to a hop profile
   * - hop0_profile to hop3_profile
     - in
     - 2
     - clk_tx
     - north
     - 320 ps
     - profile taken by the hop
   * - dac0_data to dac3_data
     - out
     - 64
     - clk_tx
     - south
     - 355 ps
     - four 16-bit DAC samples per cycle
   * - fb_data
     - in
     - 64
     - clk_tx
     - east
     - 320 ps
     - four real feedback samples per cycle
   * - fb_valid
     - in
     - 1
     - clk_tx
     - east
     - 320 ps
     - the feedback word is valid
   * - fb_trigger
     - in
     - 1
     - clk_tx
     - east
     - 320 ps
     - freeze every capture ring
   * - cfg_in_data, cfg_in_valid
     - in
     - 32, 1
     - clk_tx
     - north
     - 390 ps
     - packet words into the decoder
   * - cfg_in_ready
     - out
     - 1
     - clk_tx
     - north
     - 390 ps
     - the decoder accepts a word
   * - cfg_out_data, cfg_out_valid
     - out
     - 32, 1
     - clk_tx
     - north
     - 390 ps
     - status and read data
   * - cfg_out_ready
     - in
     - 1
     - clk_tx
     - north
     - 390 ps
     - the receiver accepts a word
   * - rxp_in_data, rxp_in_valid
     - in
     - 512, 1
     - clk_rx
     - south
     - 375 ps
     - receive bus into the pass-through
   * - rxp_out_data, rxp_out_valid
     - out
     - 512, 1
     - clk_rx
     - north
     - 375 ps
     - receive bus out of the pass-through
   * - clk_tx
     - in
     - 1
     -
     - north centre
     -
     - 1.41 GHz (709 ps), 100 MHz in shift
   * - clk_rx
     - in
     - 1
     -
     - south centre
     -
     - 1.2 GHz (833 ps), asynchronous to clk_tx, 100 MHz in shift
   * - rst_tx_n, rst_rx_n
     - in
     - 1
     - none
     - west
     - 709 ps, 833 ps
     - active-low resets, asserted asynchronously
   * - test_mode, scan_en
     - in
     - 1
     - none
     - west
     - static
     - scan controls, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 46
     - see text
     - west
     - 71 ps, 83 ps
     - scan chains 0 to 45

A reset input's budget is the largest delay from the pin to the two stages of
its synchronizer. Scan inputs and outputs of chains 0 to 43 are timed on clk_tx
and those of chains 44 and 45 on clk_rx, at a tenth of the period in functional
mode. In shift mode every port other than the clocks, the resets and the scan
controls is budgeted at 4.0 ns against the 10 ns period, and each reset pin is
bounded at one 10 ns period. test_mode and scan_en are static in both modes and
are not timed, so they may change only while clk_tx and clk_rx are stopped.

Sample and DAC words
--------------------

Sample k of a sample word holds I in bits [32k+15:32k] and Q in bits
[32k+31:32k+16]. Sample k of a DAC word, and of a feedback word, is in bits
[16k+15:16k].

Every channel takes one sample word per cycle. There is no back-pressure. A
word with its valid bit low enters the datapath as four zero samples. The DAC
word of the sample word with port time e is driven on the channel's dac port
after edge e+13, so it is sampled at edge e+14. This latency of 14 cycles is the
same on every channel and for every configuration. A DAC word is produced every
cycle, also for invalid sample words, because the corrector's memory taps still
hold earlier samples.

Hops
----

A hop strobe is presented with a sample word and applies to that word. If the
word at port time e carries a hop to profile p, its lane-0 phase is the start
phase of profile p exactly, its remainder is 0, and it and every later word use
the frequency word, remainder step and modulus of profile p until the next hop.
A hop is taken whether or not the word's valid bit is high. Only a hop or a
reset loads a profile's terms into the phase loop. A register write to the
running profile changes nothing until the next hop to that profile.

A hop to profile p with port time h uses every write to FREQ_LO_p to
PHASE_HI_p whose data word was accepted at cfg_in at edge h-32 or earlier, and
no such write accepted at h-4 or later. If one was accepted at an edge from
h-31 to h-5, the start phase and terms that the hop loads are not specified.
Writes to other profiles do not affect it.

Continuous-phase hops (revision 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 2, bit 0 of PROF_CTRL_p (C_p) selects how a hop to profile p
treats the phase. With C_p = 0 the hop is as above. With C_p = 1 the lane-0
phase of the hop's word is the one that the word would have had without the
hop: the previous word's lane-0 phase plus F_4 and the wrap carry of the
previous terms and remainder. Its remainder is 0, and its lanes 1 to 3 and
every later word follow the frequency word, remainder step and modulus of
profile p. The specification gives the update exactly.

C_p takes effect exactly, with no unspecified window. A PROF_CTRL_p write in a
packet whose data word is accepted at cfg_in at edge t is used by every hop to
p with port time t+6 or later. A hop to p with port time t+5 or earlier uses
the value from before the write, including a hop whose word is captured at the
edge at which the write reaches the channel. A PROF_CTRL_p write does not
restart the derivation of the profile's terms, so it never makes a hop's terms
unspecified.

Hops in consecutive words are each taken in full, in order. A hop in the word
after another hop starts from the phase, remainder and terms that the first
hop loaded. A clk_tx reset clears every C_p to 0. PROF_CTRL_p reads C_p in bit
0 and zeros above it.

A continuous-phase hop to the profile already running is not a null
operation. It reloads the same terms and clears the remainder, so the phase
afterwards lags the phase without the hop by the fraction that the remainder
held. After any continuous-phase hop, the phase of the n-th later sample is
the hop word's lane-0 phase advanced by n (F_p + A_p / B_p), exactly for A_p
below B_p, in place of the start phase of the plain hop.

Feedback and capture
--------------------

fb_data carries four real feedback samples per cycle and fb_valid qualifies
them. A feedback word with fb_valid low is stored as zero and ends the run of
gap-free words (register FB_VALID_WORDS).

Every capture ring (one in each channel, holding the channel's mixer output,
and the feedback ring in the estimator) is armed by one register write and
frozen by fb_trigger, and the design aligns both events on port time in every
ring.

* An EST_CTRL write with bit 1 set, whose data word is accepted at cfg_in at
  edge t, arms every ring. The first word written in each ring is the word with
  port time t+16.
* fb_trigger presented at edge t freezes every armed ring that is not yet
  frozen. The newest word in each ring is the word with port time t+8.

While armed and not frozen, a ring writes one word per cycle, whether or not
the words are valid, and wraps at 1,024 words. The captured block is therefore
made of the words with port times from t_arm+16, or from t_trigger+8-1023 if
that is later, up to t_trigger+8. A trigger that finds a ring not armed, or
already frozen, is ignored by that ring. A trigger whose newest-word port time
equals an arm's first-word port time is ignored, and the arm is taken.

Each ring's status gives its write pointer, the address of the next write,
which an arm sets so that the first word is written at address 0. The word of
age a (0 the newest) is at address (write pointer - 1 - a) mod 1024. count is
the number of words written since the arm, up to 1,024. overrun is set by a
capture write that finds the ring full, which advances the oldest-sample
pointer, and stays set until it is cleared by a register write. An arm leaves
overrun as it is. Overrun is therefore expected in a ring frozen after more
than 1,024 words, and it tells a reader of a running ring that words were
lost.

Configuration packets
---------------------

Packets travel on 32-bit valid/ready lanes. A word is accepted at an edge where
valid and ready are both high. cfg_out_valid and cfg_out_data hold until the
word is accepted.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [31:30]
     - op
     - 01 write, 10 read, 00 and 11 invalid
   * - [29:27]
     - target
     - 0 to 3 channel, 4 estimator, 5 top, 6 and 7 invalid
   * - [26:24]
     - reserved
     - must be 0
   * - [23:16]
     - count - 1
     - 0 to 255 (1 to 256 registers)
   * - [15:0]
     - address
     - first register address

A write packet is its header followed by count data words, written to the
address and the addresses after it in order. A read packet is its header alone
and reads count registers in the same order. Addresses wrap from 0xFFFF to 0.

Every packet is answered on cfg_out by one status word. A read with status ok
is followed by its count data words, in address order.

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [31:30]
     - op
     - as received
   * - [29:27]
     - target
     - as received
   * - [26:24]
     - 0
     -
   * - [23:16]
     - count - 1
     - as received
   * - [15:8]
     - 0
     -
   * - [7:0]
     - status
     - 0x00 ok, 0x01 invalid op, 0x02 invalid target, 0x03 reserved bits set

A header with several faults reports the first in the order op, target,
reserved bits. A header with an invalid op is consumed alone, and the next word
is taken as a new header. A header with a valid op and an invalid target or
reserved bits set is answered with its status. Its data words, for a write, are
consumed and dropped, and a read returns no data words. Unmapped addresses read
0 and ignore writes, as do write-only registers on a read and read-only
registers on a write.

The status word of a packet whose last word is accepted at edge t is presented
on cfg_out at edge t+2 when no word waits ahead of it. A status word waits from
edge t+1 until it is accepted. Outside reset, cfg_in_ready is high at edge e
unless a read holds the lanes at e or 2 or more words waited after edge e-1. A
read holds the lanes from the edge after its header is accepted to the edge at
which its last data word is accepted. A read answered by a fault status alone
does not hold them. With cfg_out_ready held high, write packets are therefore
accepted one word per cycle with no gap from the first edge at which fewer than
2 words wait. No word is lost or duplicated under any pattern of cfg_out_ready.
With cfg_out_ready held high, the last data word of a read of count registers
is presented on cfg_out within 16 + 32 x count cycles after the header is
accepted, to which a read of ring words during an iteration adds its wait.

Registers
---------

Registers are 32 bits wide and addressed by word. Fields not listed read 0.
Coefficient and alignment-filter fields are 12-bit two's complement and read
back sign-extended to 32 bits.

.. list-table:: Channel registers (targets 0 to 3)
   :header-rows: 1
   :widths: 15 17 7 11 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CH_ID
     - RO
     - 
     - 0x4450_4100 + TAPS
   * - 0x001
     - RING_STATUS
     - RO
     - 0
     - [0] armed, [1] frozen, [2] overrun, [14:4] count, [25:16] write pointer
   * - 0x002
     - RING_CLEAR
     - WO
     -
     - [0] = 1 clears overrun
   * - 0x010
     - COMMIT
     - WO
     -
     - any write copies the shadow set to the active set
   * - 0x020 + i
     - SHADOW_i
     - RW
     - 0
     - [11:0] shadow coefficient i
   * - 0x030 + i
     - ACTIVE_i
     - RO
     - 0
     - [11:0] active coefficient i
   * - 0x100 + 16p
     - FREQ_LO_p
     - RW
     - 0
     - frequency word F[31:0] of profile p
   * - 0x101 + 16p
     - FREQ_HI_p
     - RW
     - 0
     - [15:0] F[47:32]
   * - 0x102 + 16p
     - REM_STEP_p
     - RW
     - 0
     - remainder step A
   * - 0x103 + 16p
     - MODULUS_p
     - RW
     - 1
     - modulus B
   * - 0x104 + 16p
     - PHASE_LO_p
     - RW
     - 0
     - start phase S[31:0]
   * - 0x105 + 16p
     - PHASE_HI_p
     - RW
     - 0
     - [15:0] S[47:32]
   * - 0x106 + 16p
     - PROF_CTRL_p
     - RW
     - 0
     - [0] continuous phase. Revision 1: reserved, reads 0 and ignores
       writes. Revision 2: read/write, see Hops
   * - 0x800 + 2a + h
     - RING_a_h
     - RO
     -
     - capture ring word at address a (0 to 1023), h = 0 bits [31:0],
       h = 1 bits [63:32]

Coefficient i (0 to 2 x TAPS - 1) is the second-order coefficient of memory
tap i for i below TAPS, and the third-order coefficient of tap i - TAPS above
it. SHADOW and ACTIVE addresses for i of 2 x TAPS and more read 0 and ignore
writes. Profile registers take any value, and the specification defines the
NCO's result for every value. A ring word is read as two halves by two reads,
so the halves of a word in a ring that is still capturing can come from two
different captures.

.. list-table:: Estimator registers (target 4)
   :header-rows: 1
   :widths: 15 17 7 11 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - EST_ID
     - RO
     -
     - 0x4450_4200 + TAPS
   * - 0x001
     - EST_CTRL
     - WO
     -
     - [0] start an iteration, [1] arm every ring, [2] clear the feedback
       ring's overrun
   * - 0x002
     - EST_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [2] error, [26:16] cycles
   * - 0x003
     - EST_CHANNEL
     - RW
     - 0
     - [1:0] channel of the next iteration
   * - 0x004
     - EST_ALIGN
     - RW
     - 0
     - [9:0] word offset, [17:16] lane shift
   * - 0x005
     - EST_H_M1
     - RW
     - 0
     - [11:0] alignment-filter tap at -1, scale 2^-10
   * - 0x006
     - EST_H_0
     - RW
     - 0x400
     - [11:0] alignment-filter tap at 0, scale 2^-10 (reset value 1.0)
   * - 0x007
     - EST_H_P1
     - RW
     - 0
     - [11:0] alignment-filter tap at +1, scale 2^-10
   * - 0x008
     - EST_STEP
     - RW
     - 0
     - [3:0] step exponent of the second order, [7:4] of the third order
   * - 0x009
     - FB_STATUS
     - RO
     - 0
     - feedback ring, fields as RING_STATUS
   * - 0x00A
     - FB_VALID_WORDS
     - RO
     - 0
     - [10:0] gap-free word count, V while the ring is frozen
   * - 0x800 + 2a + h
     - FB_RING_a_h
     - RO
     -
     - feedback ring word at address a, halves as RING_a_h

busy is set by a start. It is cleared, and done is set, within 8 cycles after
the iteration's last shadow write. done is cleared by the next start. error is
set, together with done, when the start is refused, and is cleared by the next
start. cycles holds the count of the last finished iteration, and its value
while busy is not specified. The iteration takes its parameters, V and the
write pointer in the cycle after the start, so a register write during an
iteration applies to the next one.

Let s be the edge at which the start's data word reaches the estimator (t+4
for a word accepted at t) and N = V - wo. The est_op 1 read of coefficient i
reaches the channel at edge s+6+i, and the est_op 0 write of coefficient i at
edge s+N+53-2 x TAPS+i, so the last at s+N+52. A register write of SHADOW_i
that reaches the channel at the edge of the estimator's write of i or earlier
is overwritten by it, and a later one is kept.

A start is refused, and ends at once with cycles = 1, when the feedback ring is
not frozen (never armed included), when an arm is on its way to the rings, or
when the block is empty (V - wo below 3). fb_trigger presented at edge t
freezes the feedback ring at edge t+9, so a start whose data word is accepted
at t+5 or later finds it frozen. A start written while an iteration runs is
ignored. When one EST_CTRL write sets both start and arm, the start is taken
first. The arm then waits as an arm written during the iteration, or is issued
at once if the start was refused.

.. list-table:: Top registers (target 5)
   :header-rows: 1
   :widths: 15 17 7 11 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - TOP_ID
     - RO
     -
     - 0x4450_4400
   * - 0x001
     - SCRATCH
     - RW
     - 0
     - 32 bits

Register timing
---------------

A register write in a packet whose data word is accepted at cfg_in at edge t
reaches its target at edge t+4, for every target. From there the effects are
seen at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Write accepted at edge t
     - Effect
   * - COMMIT
     - applies to the DAC words of every sample word with port time t-4 or
       later, and to none earlier. Every term of one DAC sample comes from one
       set.
   * - FREQ_LO_p to PHASE_HI_p
     - used by every hop to the profile with port time t+32 or later, and by
       none with port time t+4 or earlier, unless another write to the
       profile falls between (see Hops)
   * - PROF_CTRL_p (revision 2)
     - used by hops with port time t+6 or later, and by none earlier
   * - EST_CTRL arm
     - first word in every ring has port time t+16
   * - RING_CLEAR, EST_CTRL clear
     - overrun reads 0 in the next status read, unless a word with port time
       t-2 or later (feedback ring: t+4 or later) is captured into the full
       ring

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - capture write and a read of the same ring bank in one cycle
     - The write is made and the read is made in the next cycle, when the
       capture has moved to the next bank. A read that meets a write to its own
       word returns the newly written word. A running capture delays a
       register read by one cycle at most, and an arm that restarts the capture
       meanwhile by one more.
   * - estimator read and register read of one ring
     - The estimator read goes first, and a register read waits in every cycle
       in which the estimator reads that ring. An iteration reads the channel
       ring and the feedback ring in one unbroken stream, so a register read
       of either waits until the iteration's last ring read. Its response is
       driven at most N + 3 cycles after the request reached the partition,
       with N = V - wo the words the iteration reads, so at most 1,027
       cycles.
   * - register write and estimator write to one shadow coefficient, at the
       same edge
     - The estimator's value is kept. Writes at different edges take effect in
       edge order.
   * - commit and estimator write to the shadow set, at the same edge
     - The commit copies the shadow value from before the estimator write. The
       estimator's value stays in the shadow set.
   * - hop and profile write
     - A hop with port time h uses the writes to its profile accepted at h-32
       or earlier and none accepted at h-4 or later. A write to its profile
       accepted in between leaves its start phase and terms not specified.
       Writes to other profiles do not affect it, and a running profile is
       never changed by a write.
   * - hop and PROF_CTRL_p write (revision 2)
     - A hop with port time t+5 or earlier uses the old bit, one with t+6 or
       later the new bit, for a write accepted at edge t. Both requests are
       taken.
   * - hops in consecutive cycles
     - Each is taken in full. The later hop starts from the state that the
       earlier one loaded.
   * - trigger and arm
     - A trigger whose newest word coincides with an arm's first word is
       ignored, and the arm is taken. An earlier trigger freezes the old
       capture, which the arm then restarts. A later trigger freezes the new
       capture.
   * - arm during an iteration
     - The arm is held until the iteration has issued its last ring read, and
       the first word in every ring has port time t+N+23, for a start whose
       data word is accepted at edge t. An arm accepted at t+N+8 or later
       is not held.
   * - trigger during an iteration
     - ignored, because the rings are frozen
   * - register read during an iteration
     - as estimator read and register read above. Reads of other registers
       answer at once.
   * - start during an iteration
     - ignored
   * - clear overrun and a capture that sets overrun, in one cycle
     - overrun stays set. Register timing gives the port times.
   * - register read and a write of the same register at the same edge
     - The order is free. A read sees every write that reached the partition
       at an earlier edge.
   * - read of the active set shortly after a commit
     - An ACTIVE_i read or an est_op 1 read that reaches the channel within 12
       cycles after a commit may return the set from before or after the
       commit.
   * - cfg_out back-pressure
     - Status and data words wait, cfg_in_ready falls as given above, and
       packets are answered in order.
   * - malformed header
     - answered by a status word as given above. The decoder returns to
       reading headers.

A register read packet of ring words issued during an iteration holds the
packet lanes for the whole wait, so a commit or another write sent after it is
accepted only when the read has finished.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer. rst_tx_n must be held low for at least 32 clk_tx
cycles and rst_rx_n for at least 4 clk_rx cycles. The derivation of these
lengths is given in the specification.

A clk_tx reset returns every clk_tx register to its reset value, the
configuration included. It aborts an iteration and a packet in progress. Ring
contents are not cleared, but every ring is left disarmed. If rst_tx_n is first
sampled low at edge ta during a capture, a channel ring holds the words up to
port time ta-6 and the feedback ring those up to port time ta, and later words
are not written. The pass-through keeps running. A clk_rx reset clears the
valid bits of the pass-through only, and the clk_tx domain keeps running.

If rst_tx_n is first sampled low at edge ta, the reset acts on every level at
edge ta+2, so cfg_in_ready is low from edge ta+2 and cfg_out_valid from edge
ta+3. If rst_tx_n is first sampled high again at edge t0, the reset acts up to
edge t0+3, and the first edge at which the design accepts a transfer is t0+4.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - During a clk_tx reset
     - After release at edge t0
   * - smp, hop
     - ignored, the words are taken as invalid and carry no hop
     - the word with port time t0+4 is the first processed, with profile 0
       (phase 0, frequency 0) until a hop
   * - dac
     - 0 once the reset has flushed the pipeline, within the minimum reset
       length
     - 0 up to the DAC word of port time t0+4, which is sampled at edge t0+18
   * - fb_data, fb_valid, fb_trigger
     - ignored
     - rings are disarmed until an arm
   * - cfg_in_ready
     - low at edges ta+2 to t0+3
     - high at edge t0+4, when the first word can be accepted
   * - cfg_out_valid
     - low at edges ta+3 to t0+3
     - low until a packet is answered

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - During a clk_rx reset
     - After release at clk_rx edge r0
   * - rxp_in
     - ignored
     - the word presented at clk_rx edge r0+2 is the first passed
   * - rxp_out_valid
     - low from the first clk_rx edge of the reset
     - high first after clk_rx edge r0+3

rxp_out_data is not reset and has no defined value while rxp_out_valid is low.

Receive pass-through
--------------------

A word presented at rxp_in at clk_rx edge e is driven on rxp_out after clk_rx
edge e+1. Bit i of rxp_out_data is bit i of rxp_in_data. The valid bit follows
the data with the same latency, and there is no back-pressure.

Scan and test
-------------

In functional mode test_mode and scan_en are 0. In shift mode both are 1,
clk_tx and clk_rx run at 100 MHz from their own ports, and each of the 46
chains shifts from scan_in[i] to scan_out[i] on the rising edge. test_mode
bypasses the reset synchronizers, so the reset pins drive the resets directly,
and holds every clock gate open. With test_mode high each reset is therefore
released two edges of its own clock earlier than in functional mode: the first
clk_tx transfer is accepted at edge t0+2, and the first clk_rx word passed is
the one presented at edge r0. Assertion is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 31
     - clk_tx
     - channel k holds chains 8k to 8k+7, its own scan_in[7:0]
   * - 32 to 39
     - clk_tx
     - estimator chains 0 to 7
   * - 40 to 43
     - clk_tx
     - clk_tx flops of the top
   * - 44, 45
     - clk_rx
     - clk_rx flops of the top (the pass-through)

Partition ports
---------------

Each partition has clk_tx as its clock and rst_n as its reset. Every output
comes straight from a register and every input goes straight into a register,
so a port's budget at the partition boundary covers only the wire, the port
buffers and the clock arrival difference in the top. Budgets count from the
mean clock arrival in the partition. Ports fed from a top pin take the top
pin's budget plus the top's share of the path. Ports between a partition
register and a top register take 0.4 of the period on the top's side, which
leaves the partition 404 ps.

In revision 2 one input path has logic ahead of its register. hop_strobe and
hop_profile also feed the register of the phase-load term (hop_strobe and not
C of the profile named), through a 4:1 select and a gate. The hop budget below
holds for that path too.

.. list-table:: dpd_channel (partition A)
   :header-rows: 1
   :widths: 20 6 7 10 12 45

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - smp_data, smp_valid
     - in
     - 128, 1
     - north
     - 350 ps
     - sample word (top pin 285 ps plus 65 ps)
   * - hop_strobe, hop_profile
     - in
     - 1, 2
     - north
     - 385 ps
     - hop (top pin 320 ps plus 65 ps)
   * - dac_data
     - out
     - 64
     - south
     - 385 ps
     - DAC word (top pin 355 ps plus 30 ps)
   * - rst_n
     - in
     - 1
     - north
     - 284 ps
     - active-low reset from the top's distribution register
   * - reg_req_valid
     - in
     - 1
     - north
     - 284 ps
     - this channel's request
   * - reg_req_write, reg_req_addr, reg_req_wdata
     - in
     - 1, 16, 32
     - north
     - 284 ps
     - request fields, broadcast to every target
   * - reg_rsp_valid, reg_rsp_data
     - out
     - 1, 32
     - north
     - 284 ps
     - read response
   * - est_valid
     - in
     - 1
     - north
     - 284 ps
     - this channel's estimator request
   * - est_op, est_addr, est_data
     - in
     - 2, 10, 12
     - north
     - 284 ps
     - estimator request fields, broadcast
   * - est_arm, est_trigger
     - in
     - 1, 1
     - north
     - 284 ps
     - ring arm and freeze, broadcast to every channel
   * - rb_valid, rb_data
     - out
     - 1, 64
     - north
     - 284 ps
     - readback to the estimator
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - north
     - 284 ps
     - scan chains 0 to 7
   * - scan_en, test_mode
     - in
     - 1, 1
     - north
     - static
     - scan controls

.. list-table:: dpd_estimator (partition B)
   :header-rows: 1
   :widths: 20 6 7 10 12 45

   * - Port
     - Dir
     - Width
     - Edge
     - Budget
     - Function
   * - fb_data, fb_valid, fb_trigger
     - in
     - 64, 1, 1
     - east
     - 385 ps
     - feedback (top pin 320 ps plus 65 ps)
   * - rst_n
     - in
     - 1
     - north
     - 284 ps
     - active-low reset from the top's distribution register
   * - reg_req_valid, reg_req_write, reg_req_addr, reg_req_wdata
     - in
     - 1, 1, 16, 32
     - north
     - 284 ps
     - register request
   * - reg_rsp_valid, reg_rsp_data
     - out
     - 1, 32
     - north
     - 284 ps
     - read response
   * - est_valid, est_channel
     - out
     - 1, 2
     - north
     - 284 ps
     - request to one channel
   * - est_op, est_addr, est_data
     - out
     - 2, 10, 12
     - north
     - 284 ps
     - request fields
   * - est_arm, est_trigger
     - out
     - 1, 1
     - north
     - 284 ps
     - ring arm and freeze for every channel
   * - rb_valid, rb_data
     - in
     - 1, 64
     - north
     - 284 ps
     - merged readback from the channels
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - north
     - 284 ps
     - scan chains 0 to 7
   * - scan_en, test_mode
     - in
     - 1, 1
     - north
     - static
     - scan controls

In shift mode every partition port other than the clock and the scan controls
is budgeted at 4.0 ns against the 10 ns period.

Partition transfers
~~~~~~~~~~~~~~~~~~~

The register bus, the est path and the rb path have fixed latencies between the
partition boundaries. A request captured by a partition's input register at
edge e is said to reach the partition at edge e.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Transfer
     - Timing
   * - register request
     - A data word accepted at cfg_in at edge t reaches its target at edge t+4.
       A read header accepted at edge t sends its first request, which reaches
       the target at edge t+4, so a read sees every write of the packets
       before it. A partition accepts a request every cycle, and the decoder
       keeps at most one read outstanding.
   * - register response
     - For a plain register reached at edge e, reg_rsp_valid and reg_rsp_data
       are driven after edge e+2. For a ring word, after edge e+3 at the
       earliest (see Where requests meet). Writes have no response.
   * - estimator to channel
     - A request driven by the estimator after edge c reaches the channel at
       edge c+4. est_valid reaches only channel est_channel. est_op, est_addr,
       est_data, est_arm and est_trigger reach every channel.
   * - channel to estimator
     - rb_valid and rb_data driven by a channel after edge c reach the
       estimator at edge c+4. The top merges the channels' readback as
       rb_valid = OR of every rb_valid and rb_data = OR of every rb_data whose
       rb_valid is high.
   * - reset
     - rst_n reaches every partition from a register of the top, on the same
       edge for every partition.

.. list-table:: Estimator requests at the channel
   :header-rows: 1
   :widths: 12 22 66

   * - est_op
     - Request
     - Outcome for a request that reaches the channel at edge e
   * - 0
     - shadow write
     - shadow coefficient est_addr takes est_data. Indices of 2 x TAPS and more
       are ignored.
   * - 1
     - coefficient read
     - rb_valid high after edge e+2, with rb_data = active coefficient
       est_addr, sign-extended to 64 bits, or 0 for indices of 2 x TAPS and
       more
   * - 2
     - ring read
     - rb_valid high after edge e+2, with rb_data = ring word est_addr. The
       estimator reads only frozen rings. A read that meets a capture write
       to its bank at the channel's ports is made one cycle later, so rb_valid
       is high after edge e+3.
   * - 3
     - reserved
     - ignored

est_arm reaching a channel at edge e arms its ring so that the first word
written is the mixer output of the sample word with port time e. est_trigger
reaching a channel at edge e freezes its ring so that the newest word is that of
the sample word with port time e. The estimator drives est_arm after edge t+12
for an arm accepted at cfg_in at edge t, and est_trigger after edge t+4 for
fb_trigger presented at edge t, and delays its own ring's arm and freeze to
match.

.. list-table:: Channel register timing at the partition ports
   :header-rows: 1
   :widths: 32 68

   * - Request reaching the channel at edge e
     - Effect
   * - COMMIT
     - applies to the DAC words of every sample word with port time e-8 or
       later, and to none earlier
   * - FREQ_LO_p to PHASE_HI_p write
     - used by every hop to the profile with port time e+28 or later, and by
       none with port time e or earlier, unless another write to the profile
       falls between
   * - PROF_CTRL_p write (revision 2)
     - used by hops with port time e+2 or later, and by none earlier
   * - RING_STATUS read
     - reports the ring's state after edge e, driven after edge e+2
   * - ring word read
     - reaches the SRAM at edge e+2, one edge later for each capture write to
       the same bank at that edge, and is driven after the edge that follows
       the SRAM access (after edge e+3 at the earliest). It returns the word as
       written by the captures of every sample word with port time up to e-6.
       Behind an estimator stream it reaches the SRAM in the cycle after the
       stream's last read.
   * - SHADOW_i write together with an est_op 0 write of index i
     - the estimator's value is kept

The mixer output of the sample word with port time p is presented to the ring
in cycle p+6 and written into the SRAM at edge p+8. The feedback word of port
time p is presented to its ring in the cycle after edge p and written into the
SRAM at edge p+2.

.. list-table:: Estimator register timing at the partition ports
   :header-rows: 1
   :widths: 32 68

   * - Request reaching the estimator at edge e
     - Effect
   * - FB_STATUS or FB_VALID_WORDS read
     - reports the feedback ring's state after edge e, which holds the words
       up to port time e-1, driven after edge e+2. For an arm accepted at
       cfg_in at t_a and a read header accepted at t_h, FB_STATUS gives count
       t_h - t_a - 12 (at most 1,024), and both read the state from before
       the arm up to t_h = t_a + 12.
   * - FB_RING read
     - returns the word as written by the captures of every feedback word with
       port time up to e
