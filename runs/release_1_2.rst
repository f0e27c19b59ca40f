Release 1.2
===========

Release 1.2 makes revision 2 of dpd_channel a metal-only change on the base
layers of release 1.1. Revision 1 is unchanged: its layouts are release 1.1's,
byte for byte. The continuous-phase bit can then wait for the customer's
approval while the base masks are ordered.

The change
----------

eco/metal_patch.py reads the signed-off channel (final.v and final.def) and
writes the edits that eco/patch.tcl applies to its database. Existing signals
are found by their simulated signature (16,384 random register states, with
the request address held in the profile space at field 6 in about a quarter of
them), spares by what they are, and no net name of the base is written in the
script. The logic is mapped by hand onto the functions of the spare mix
(specification, section Spare cells).

.. list-table:: The change, as built on the base of release 1.1
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Cells
   * - continuous bit of profile p
     - a spare SDFHx1 on a leaf of profile p's gated clock; its next state
       from a NAND2, an inverter, a multiplexer (AOI22 or OAI22) and an AND2,
       on the write select that the base already decodes (found by
       signature), field 6 and request_data[0]; a spare buffer beside it
       drives the long branch to hop_plain's multiplexers
   * - field 6 decode
     - two NAND2 and a NOR2 on the request address bits, and a spare buffer,
       since the decode reaches five gates over some 45 um
   * - read-back bit 0
     - three multiplexers, a NAND2 (an AOI21 with B tied), a NOR2 and an OR2
       in front of plain_data[0], whose D pin is the only pin of the read
       path that moves
   * - hop_plain
     - a spare SDFHx1 on a clk_tx leaf, after three multiplexers on the
       hop_profile ports, with two inverters for their complements
   * - phase select
     - an AO21, a NOR2, an OAI21 and an AO21 make the load and advance
       selects of both polarities from hop's own select roots and hop_plain,
       and 12 spare buffers drive them; 98 select pins of the phase logic
       move from hop's two buffer trees to these nets

The RTL patch registers ``!continuous[hop_profile]`` as hop_plain beside hop,
and load_start is ``hop && hop_plain``. In release 1.1 load_start itself was
the register, with ``hop_strobe && !continuous[hop_profile]`` as its input.
Both give the same load_start in every cycle. The first form put an inverter,
two multiplexers and an AND2 between the hop_profile ports and a register,
and on spare cells that path read -120.5 ps before routing (trials below). A
register keeps the port path to an inverter and two multiplexers, and the AND
with hop moves behind the register, where the phase selects have 130 ps to
spare.

The patch takes 57 spares (5 flops and 52 gates) and rewires 76 base cells at
104 pins (98 select pins, plain_data[0]'s D pin and 5 scan links), 133 cells
against the limit of 300. No cell is added, removed, moved or resized, and
the fillers stay. The five registers keep their spare names, since the frozen
check counts a renamed cell as one removed and one added (trials below):
spare_t19_18, spare_t22_18, spare_t21_18 and spare_t25_17 hold the continuous
bits of profiles 0 to 3, and spare_0_13 holds hop_plain. Their clock pins join
the nearest leaf of their clock, 1.0 to 9.2 um from the nearest sink on it,
and each breaks one scan link of that leaf. No base logic falls out of use:
every buffer of hop's trees keeps loads of the hop-loaded terms.

eco/patch.tcl fails when any cell of the base, fillers included, differs in
name, master, place or orientation after the edits. The patch's simulation
check (netlist_patch.py --verify, the spares taken as the registers they
are) found 0 of 8,345 endpoints different from the synthesis of the patched
RTL.

Path budgets
------------

Each path that the change makes was read on placement estimates before
routing, from the spares' places and drive, and again on the routed and
extracted ECO (eco/path_report.tcl, patch_paths.rpt and eco_paths.rpt). Slack
in ps from the flow's timer, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - Budget, setup
     - Routed, setup
     - Budget, hold
     - Routed, hold
   * - hop_profile ports to hop_plain
     - +66.8
     - +42.6
     - +3.8
     - +14.9
   * - hop_plain and the selects to the phase registers
     - +129.0
     - +137.4
     - +90.0
     - +93.7
   * - continuous bits, next state (worst of four)
     - +41.4
     - +38.3
     - +51.0
     - +52.0
   * - continuous bits to read-back and hop_plain (worst of four)
     - +160.3
     - +147.0
     - +30.8
     - +31.4
   * - read-back into plain_data[0]
     - +80.6
     - +62.9
     - +42.3
     - +42.4

Trials
------

Every trial ran on the base of release 1.1, and each was read on placement
estimates unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result, and what followed
   * - load_start registered as in release 1.1
     - hop_profile[0] to load_start -120.5 ps, through a NOR2xp33 standing in
       for an inverter (113 ps) and three multiplexers; the RTL patch moved
       the AND with hop behind a register (hop_plain)
   * - hop_plain beside the hop register
     - -23.0 ps, with the multiplexers 15 um from the register; the register
       now sits beside the third multiplexer from the port buffer
   * - spares taken first come, first served
     - continuous bits' next state -52.6 ps and read-back -44.2 ps, after
       other parts took the nearest AOI22 and AND2; moves and swaps that
       shorten the new wiring were added
   * - one NOR2xp33 driving field 6 to five gates
     - -51.0 ps, a 457 ps slew over 45 um; a spare buffer was added
   * - a spare flop driving 75 to 91 um to hop_plain's multiplexers
     - routed: all paths met, but one slew of 325 ps against 320 ps; a spare
       buffer beside each continuous flop now takes that branch
   * - a renamed spare register, frozen check with base_layers
     - cells_added 1 and cells_removed 1, although cell and place were kept;
       the spares keep their names
   * - incremental route of the patched nets (release 1.1's method)
     - 0 violations, but the router's repair moved 24 other nets, one clock
       leaf among them (48 violations after its first pass)
   * - every other net held as special wire
     - 3 violations left on M2 at spare_t22_10, an OAI21 taken as a NAND2
       with A2 on its tie net: held wires took two of the three tracks that
       reach its B and A2 pins; forms that leave a pin tied now cost 10 um in
       the spare choice, and the next run routed clean with 0 other nets moved

Routing and masks
-----------------

eco/route.tcl routes only the nets whose pins changed. Inside an incremental
global route it reconnects their pins and destroys their wires. Every other
routed net is then made special for the detailed route, with its shapes
copied as special wire and its own wire set aside, since the router moves any
regular wire in its repair passes whatever its wire type or dont_touch. Clock
nets keep their rule's extra spacing as blockages around their wires for the
route. Afterwards every held net gets its own wire back, and a session of its
own, eco/route_check.tcl, checks the saved layout with the router (0
violations). The router's closing count in the routing session (290) takes
the held wires against the clock rule blockages, which overlap them by design.

In the committed run the router reported 63, 23, 10, 6, 2 and 0 violations by
iteration. eco/rerouted.py, comparing the routed ECO's DEF with the base's,
found new wiring on the 130 nets that the patch rewired and on no other net.

The new select wires run through the loop's region and add 0.1 to 0.2 fF of
coupling to five nets of its worst path (AO331x2 output 5.7 to 5.9 fF), so the
loop's worst setup path in the flow's timer went from +35.1 to +33.5 ps, the
same path with the same cells.

scripts/gds_layers.py (make eco-masks) compared the base and revision-2 GDS of
dpd_channel layer by layer, once, on the files of the recorded run::

    placements in dpd_channel: 825866 in the base, 826647 in the revision
      VIA_VIA12: 287 placements removed, 343 added, on M2 drawing, M1 drawing, V1 drawing
      VIA_VIA23: 667 placements removed, 903 added, on M3 drawing, M2 drawing, V2 drawing
      VIA_VIA34: 195 placements removed, 481 added, on M4 drawing, M3 drawing, V3 drawing
      VIA_VIA45: 41 placements removed, 184 added, on M5 drawing, M4 drawing, V4 drawing
      VIA_VIA56: 18 placements removed, 78 added, on M5 drawing, M6 drawing, V5 drawing
    layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing,
      V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing

Every library cell and every cell placement is the same. The well, fin, gate,
gate cut, active, select, LIG, LISD, V0 and threshold layers are unchanged,
and so are the pin and label layers. Revision 2 changes 11 masks: M1 to M6
and V1 to V5. M1 changes only by the landing pads of the new V1 vias, since
the router's layers are M2 to M6.

Sign-off
--------

Whole sign-off runs with ``--record`` on commit 87eb8ee (the committed flow,
layouts as built in the working build) ended in SIGNOFF PASS at both levels
of revision 2, and their figures are in runs/signoff.csv::

    SIGNOFF PASS dpd_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alphecca_dpd_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.030897 hold_slack_ns=0.006856 ... eco_cells_added=0
      eco_cells_removed=0 eco_cells_moved=0 eco_cells_resized=0 eco_nets_rerouted=130

The frozen check passed all 8 items with placement and base_layers kept, and
noted that frozen.except allows 5 changes, the five spare flops that joined
clock leaves. Revision 1 was not run again: its layouts are release 1.1's.

.. list-table:: Revision 2, release 1.1 against release 1.2 (A is dpd_channel_eco)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells from spares, new, removed, resized, moved
     - 38, 59, 29, 9, 13
     - 57, 0, 0, 0, 0
   * - base gates rewired
     - 74 in place, 99 pins
     - 76 cells, 104 pins
   * - nets rerouted (frozen check), of them not patched
     - 346, not counted
     - 130, none
   * - setup and hold of A
     - +25.1, +7.1 ps
     - +30.9, +6.9 ps
   * - setup and hold of the top, revision 2
     - +16.2, +10.2 ps
     - +16.2, +10.2 ps
   * - NCO loop, worst setup path at SS (flow's timer)
     - +35.4 ps
     - +33.5 ps
   * - IR drop of A, VDD and VSS
     - 0.926, 0.807%
     - 0.926, 0.804%
   * - IR drop, A plus top, per rail (at most 2.0%)
     - VDD 1.517%, VSS 1.467%
     - VDD 1.517%, VSS 1.464%
   * - power in the sustained workload, A and all
     - 43.7, 215.4 mW
     - 43.7, 215.4 mW
   * - masks that revision 2 changes
     - all
     - M1 to M6, V1 to V5

Losses of release 1.1, read again
---------------------------------

Release 1.1 lost 5.8 ps on the NCO loop (+40.9 to +35.1 ps) and 2.4 ps of
channel hold at FF (+9.3 to +6.9 ps) against 1.0. scripts/compare_paths.tcl
read the worst loop path and the worst hold path of both layouts, and each
layout's path again in the other. Neither loss comes from a spare or its
dont_touch.

.. list-table:: NCO loop, worst setup path, slow corner, the flow's timer
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 worst
     - 1.1 worst
     - 1.0, the path of 1.1
   * - path
     - phase[2] to phase[32]
     - phase[0] to phase[42]
     - phase[0] to phase[42]
   * - slack
     - +40.9 ps
     - +35.1 ps
     - +63.2 ps
   * - stages, routed wire
     - 23, 63.7 um
     - 19, 78.7 um
     - 19, 68.2 um
   * - launch and capture latency
     - 245.9, 212.1 ps
     - 265.5, 224.5 ps
     - 246.7, 209.9 ps
   * - level-4 clock branches
     - both clkbuf_4_2__f
     - clkbuf_4_3__f, clkbuf_4_1__f
     - both clkbuf_4_2__f
   * - reconvergence credit
     - 28.3 ps
     - 21.2 ps
     - 28.3 ps

The loop lost its margin in the clock tree. In 1.0, 79 of the 80 phase and
remainder registers hang under one level-4 branch. In 1.1 the tree splits
them 62 and 18, so the worst path crosses branches: it loses 7.1 ps of
reconvergence credit, and its launch arrives 19.6 ps later. The loop's 2,027
cells all stay inside their region, and its routed wire fell from 5,036 to
4,515 um. No spare lies on either path, spare clock pins are tied, and
dont_touch covers only the spares and their tie nets. Why the tree split the
registers was not traced. The fix would keep the loop's registers under one
branch in the tree, not change the spare plan, and it was not tried, since
it would rebuild revision 1.

.. list-table:: Worst hold path at sign-off's FF corner, reg_req_wdata[19] to request_data[19]
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - input buffer, hold buffer
     - HB1xp67 16.3 ps, HB3xp67 32.3 ps
     - BUFx2 14.1 ps, HB2xp67 21.4 ps
   * - port reference latency, capture latency
     - 134.5 ps, 156.9 ps
     - 137.4 ps, 157.2 ps
   * - slack, sign-off and the flow's timer
     - +18.2 ps, +19.2 ps
     - +6.9 ps, +12.8 ps

In 1.0 the channel's worst hold was a scan path at +9.3 ps, and this port
path had +18.2 ps. In 1.1 hold repair fitted a hold buffer one size smaller
(-10.9 ps) and the input buffer came out a BUFx2 (-2.2 ps). Input-port hold is
timed against the register clock pin nearest the mean clock arrival. The flow
picks that pin over both of its corners with its own parasitics, and on the
1.1 layout it picked one 5.9 ps later than sign-off's pick at FF (1.0 ps in
1.0), so repair stopped early. The buffers, the flop and the capture leaf sit
within 0.6 um of their 1.0 places and none is dont_touch. The fix would time
input-port hold in the flow as sign-off does, and it was not tried, since it
too would rebuild revision 1.

Not run for these two findings: no layout was rebuilt and no fix was tried.

Release run
-----------

``make release`` ran once from a fresh clone of commit 2836816 with an empty
build folder, laid out as the project's own checkout with the specification's
locked folder beside it, from 00:41 UTC on 2026-12-25. It built every level of
both revisions from synthesis and ran the sign-off command with ``--release``
on each, one whole run at a time, at the thread counts that the Makefile
pins::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS dpd_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check's items were "0 of 5 locked files are missing or changed" and
"0 locked limits files of this name are not included". The record check
compared the figures with runs/signoff.csv and passed, the frozen check of
dpd_channel_eco kept placement and base layers with 0 changes, and every
layout that the clone rebuilt equals the working build's byte for byte
(SHA-256 of synth.v, final.def and final.gds of dpd_channel, dpd_estimator
and alphecca_dpd, and of synth.v, patched.v, final.def and final.gds of
dpd_channel_eco). The alphecca_dpd_eco GDS, which merges the channel's, is the same too.
``make checks`` and ``make checks-eco`` then passed in the same run (flat
timing of revision 2 setup +7.2 ps, hold +20.8 and +9.6 ps; IR sums VDD
1.517% and VSS 1.464%; both revisions' equivalence proofs, scan shift and
reset checks), and the run exited 0 at 03:11 UTC, after 8,951 s.

A run of .ci/run from a fresh clone of the same commit, with an empty HOME,
held to 7 of the 15 cores beside the release run, exited 0 in 1,194 s.
