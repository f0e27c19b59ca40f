Release 1.1
===========

Release 1.1 is commit ee1ea61: spare cells over every level, both revisions
rebuilt on the new base and signed off again.

Sign-off figures
----------------

Whole sign-off runs with ``--record`` in the working build of commit 61f0a47
(the layouts of commit 48ed307, whose flow files are the release's), one level
at a time from 15:25 to 17:22 UTC on 2026-12-24, ended in SIGNOFF PASS at all
five levels, and ``make checks`` and ``make checks-eco`` passed after them.
Their figures are in runs/signoff.csv::

    SIGNOFF PASS dpd_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alphecca_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alphecca_dpd_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release run
-----------

``make release`` ran once from a fresh clone of commit ee1ea61 with an empty
build folder, from 17:23:00 to 19:20:48 UTC on 2026-12-24 (7,068 s), and
exited 0. The clone was laid out as the project's own checkout, with the
specification's locked folder beside it, so the lock check was judged. It
built every level of both revisions from synthesis, ran the sign-off command
with ``--release`` on each, one whole run at a time, and then ``make checks``
and ``make checks-eco``, at the thread counts that the Makefile pins::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check's items were "0 of 5 locked files are missing or changed" and
"0 locked limits files of this name are not included", at every level. The
record check compared each level's figures with runs/signoff.csv and passed.

Every layout that the clone rebuilt equals the working build's byte for byte
(SHA-256 of synth.v, final.def and final.gds of dpd_channel, dpd_estimator
and alphecca_dpd, and of synth.v, patched.v, final.def and final.gds of
dpd_channel_eco), and every figure of the run equals the recorded one. The
project's checks in the same run::

    PASS rail VDD: 1.517 % (dpd_channel 0.926 % + alphecca_dpd 0.591 %, at most 2.0 %)
    PASS rail VSS: 1.464 % (dpd_channel 0.804 % + alphecca_dpd 0.660 %, at most 2.0 %)
    PASS rail VDD: 1.517 % (dpd_channel_eco 0.926 % + alphecca_dpd_eco 0.591 %, at most 2.0 %)
    PASS rail VSS: 1.467 % (dpd_channel_eco 0.807 % + alphecca_dpd_eco 0.660 %, at most 2.0 %)
    PASS eqcheck dpd_channel: equivalent, golden_x dont_care, 23 s
    PASS eqcheck dpd_estimator: equivalent, golden_x dont_care, 12 s
    PASS eqcheck alphecca_dpd: equivalent, golden_x free, 1 s
    PASS eqcheck dpd_channel_eco: equivalent, golden_x dont_care, 24 s
    PASS eqcheck alphecca_dpd_eco: equivalent, golden_x free, 2 s

The scan shift through every chain and the four-state reset check passed at
every level of both revisions, and flat timing gave the figures of the table
below.

Not run in the release: the sign-off command's antenna check (not applicable
on ASAP7) and the rebuilt check (no committed views). The DRC deck judges only
its sampled windows (36 of 175 in a channel, 40 of 200 in the estimator, 261
of 1,305 at the top) and leaves 15,449, 13,103 and 94,108 markers (revision 2:
15,492 and 94,211) in rules that stock blocks break too unjudged, which no
project check replaces.

Before and after
----------------

Release 1.0 figures are those of runs/release.rst (commit 79ad644). Release
1.1 figures are from the sign-off runs above and their ``make checks`` and
``make checks-eco``, except where a row names the flow's stage reports of the
same layouts. A and B are dpd_channel and dpd_estimator; revision 2's A is
dpd_channel_eco.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0
     - Release 1.1
     - Source of 1.1
   * - setup slack at SS, A / B / top
     - +28.3 / +29.8 / +6.2 ps
     - +30.9 / +32.3 / +16.2 ps
     - sign-off slack
   * - hold slack at FF, A / B / top
     - +9.3 / +9.7 / +9.7 ps
     - +6.9 / +10.1 / +10.2 ps
     - sign-off slack
   * - revision 2: setup, hold of A, top
     - +13.8, +9.3 ps; +6.2, +9.7 ps
     - +25.1, +7.1 ps; +16.2, +10.2 ps
     - sign-off slack
   * - NCO loop, worst setup path at SS, revision 1 / 2
     - +40.9 / +40.5 ps
     - +35.1 / +35.4 ps
     - the ECO's loop reports (base layout, and after the ECO)
   * - flat timing, func, setup SS / hold SS / hold FF, revision 1
     - +10.3 / +14.0 / +9.5 ps
     - +7.3 / +20.8 / +9.6 ps
     - make checks
   * - flat timing, revision 2
     - +7.6 / +14.1 / +9.5 ps
     - +7.2 / +20.8 / +9.6 ps
     - make checks-eco
   * - IR drop VDD, VSS: A / B / top
     - 0.874, 0.794 / 0.541, 0.627 / 0.592, 0.653%
     - 0.926, 0.804 / 0.522, 0.598 / 0.591, 0.660%
     - sign-off ir
   * - IR drop, A plus top, per rail (at most 2.0%)
     - VDD 1.466%, VSS 1.448%
     - VDD 1.517%, VSS 1.464% (revision 2: 1.517%, 1.467%)
     - make checks, make checks-eco
   * - SLVT share, A / B / top (at most 28%)
     - 21.2 / 16.5 / 26.0%
     - 21.5 / 16.7 / 24.9% (revision 2's A: 21.5%)
     - flow, final stage
   * - cells, logic and spares: A / B / top
     - 61,000 (the NCO row's 320 spares among them) / 64,109 / 14,144
     - 61,042 + 920 / 64,085 + 680 / 13,324 + 450
     - flow, final stage
   * - cells of the die, logic and spares, revision 1
     - 322,253
     - 321,577 + 4,810 (1.5%)
     - 4 A + B + top
   * - cells of the die, revision 2
     - 322,573
     - 321,889 + 4,658
     - 4 A + B + top
   * - spare share of the level's cells: A / B / top
     - 0.5% (the NCO row) / none / none
     - 1.5% / 1.1% / 3.4%
     - flow, final stage
   * - starting utilization, A / B, before and after spares
     - 62.6 / 61.9% (the NCO row's 320 spares came at placement)
     - 62.6 / 61.9% before, 63.2 / 62.4% after
     - floorplan check
   * - top: cells over the core outside the partitions
     - not given
     - 4.34% before spares, 4.5% after
     - floorplan check
   * - power in the sustained workload: A / B / all
     - 43.3 / 28.0 / 214.7 mW
     - 43.7 / 27.9 / 215.3 mW
     - sign-off power
   * - revision 2: power of A / all
     - 43.3 / 214.8 mW
     - 43.7 / 215.4 mW
     - sign-off power
   * - ECO cells added plus moved (at most 300)
     - 107
     - 72
     - sign-off frozen, dpd_channel_eco
   * - ECO cells resized, removed, nets rerouted
     - 4, 27, 351
     - 9, 29, 346
     - sign-off frozen, dpd_channel_eco
   * - ECO cells from spares, new
     - 5 spares, 85 new
     - 38 spares, 59 new
     - the patch's report
   * - ECO keeps the base layers
     - no
     - no: 59 cells are new
     - the patch's report

The top's setup margin went from +6.2 to +16.2 ps, and its SLVT share from
26.0 to 24.9%, both gains: the decoder's registers now stand beside the cfg
pins (runs/spares.rst, section Top setup and the decoder).

Losses:

- Hold at FF in the channel, +9.3 to +6.9 ps (revision 2: +7.1 ps). The flow
  repairs hold to a 10 ps margin at its own fast corner, and sign-off's read
  of the new layout is 2.4 ps below the 1.0 layout's; the path was not read.
- The NCO loop, +40.9 to +35.1 ps. The loop is placed in its own region as
  before; the base layout around it is new. The path was not compared with
  1.0's.
- Flat setup across the hierarchy, +10.3 to +7.3 ps. The flat check reports
  slack only, and the path was not read.
- IR drop of the channel's VDD, 0.874 to 0.926% (limit 1.2%), its worst point
  at g_lane[1].u_power.cube_high[0]. Spares switch nothing, so the rise is the
  new placement's; the sum over levels stays within 2.0%.
- Power, +0.4 mW a channel and +0.6 mW in all. The channel's cell area rose
  by 115 um^2 (7,565 to 7,680 um^2), 102.5 um^2 of it spares. Spares switch
  nothing; their leakage is about 0.02 mW a channel at the channel's mean
  leakage per cell, so most of the rise is the new placement's, which was not
  read further.

The revision-2 ECO takes 38 of its cells from spares, by query, against 5 in
release 1.0, but 59 are still new: the patch needs cells of functions, or
more of one function, than the spare groups within 12 um of their places
hold. The frozen check counts 72 cells added or moved in all, within the
limit of 300. The change therefore cannot keep the base layers, and no
base_layers entry is added to its frozen table.

Findings from reading release 1.0
---------------------------------

1. The lock check of the release run. Fixed: the release run of 1.1 was made
   from a fresh clone laid out as the project's own checkout, with the
   specification's locked folder beside it, and its lock check was judged and
   passed at every level (see the release run above).
2. A read one edge after a write in the reference model. Fixed in commit
   3c8dd69: the model holds the channel ring's responses to the interface's
   exact edge, and top_ring now reads in the write window. The feedback
   ring's read window, which the interface leaves open, is listed as known
   weakness W1 in the design review.
3. Plain hops to profile 3 in revision 2. Fixed in commit 3c8dd69: revision
   2's ch_nco case clears PROF_CTRL_3 after its continuous hops and takes
   plain hops to profile 3 again, so every profile keeps a plain hop there.
4. The top of revision 2 frozen on its netlist only. Kept, and the README
   says so for 1.1 in its section What is open.

Continuous integration
----------------------

A run of .ci/run from a fresh clone of commit ee1ea61, with an empty HOME,
held to 7 of the 15 cores at a lower priority beside the release run, exited
0 in 985 s.
