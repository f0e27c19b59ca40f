Spare cells over every level
============================

Runs of the placement stage in the working build on 2026-12-24 while the
spare grid was brought up, and ``make views`` runs of every level on commits
6e3a79a (first grid) and 48ed307 (the grid of release 1.1). Figures are the
flow's own log lines. The plan is in the specification, section Spare cells.

First grid (commit 6e3a79a)
---------------------------

The reach check after placement was seen to fail on the first trials, which is
its bad input. With tiles of 32.4 x 24.6 um (an integer division in the tile
count), 20 grid groups in the channel left 392 cells beyond 26 um, the
farthest at 36.3 um, and the estimator 762 cells, the farthest at 31.8 um::

    spares: 40 groups, farthest logic cell 36.3 um from a group, reach 26 um
    Error: place.tcl, 49 spares: 392 cells beyond 26 um of a group

Groups at the median of each tile's cells still left tile corners uncovered
(96 cells in the channel, 185 in the estimator). Groups at the tile's middle,
with further groups beside the keep-outs, then covered every cell.

At the top the same square tiles of 34 um, planned on the placement before
legalization, gave 224 groups and 2,016 cells (14.6% of the top's cells).

Top: 224 groups down to 50
--------------------------

Three causes, each read from the planning step's own list of the cells out of
reach:

- Repair buffers that the timer had left over the partitions, before
  legalization, counted as logic there. Most of the 265 cells out of reach lay
  inside the partitions' outlines. Groups are now planned after a
  legalization.
- Square tiles of 31.9 x 30.9 um cut across the bands: a group at a tile's
  middle, pushed out of the partition's keep-out to the band's edge, left the
  tile's far corners 26 um or more away. The top's margins (south and north
  bands, west and east strips) are now tiled band by band, with a tile's half
  width and half height adding up to the planned reach of 23 um: 65 tiles.
- Planning before setup repair let a cell that the repair and its
  legalization moved end 29.8 um from a group, and a tie cell of the logic
  was left out of the planning but not of the check (35.2 um). Groups are now
  planned on the placement as setup repair leaves it, legalized, and on the
  same cells that the check takes.

With these::

    spares: 450 cells in 50 grid groups of 65 tiles ({15.2 x 27.8} {17.5 x 27.8} {27.9 x 16.7} {34.3 x 11.1} um), 11600 logic cells
    spares: 450 cells in 50 grid groups and 0 groups beside keep-outs, 0 cells out of reach
    spares: 50 groups, farthest logic cell 22.9 um from a group, reach 26 um

Top setup and the decoder
-------------------------

The first run with the band tiles ended the top at -2.1 ps in the flow. The
path ran from the cfg_out_ready port through five buffers to
u_decoder.queue[2][1]: the decoder's 128 queue registers stood at x 6 to
40 um, 160 um west of the cfg pins (x 178 to 185 um), where release 1.0 had
them at x 113 to 198 um. A trace of the placement stage showed them there
after the first, wirelength-only global placement, before any spare existed.
The decoder's 276 registers are now held in a region of 44.1 x 6.8 um under
the cfg pins (specification, section Floorplan). The top then went from
+24.6 ps at placement to +11.8 ps at its final stage.

Stage reports of commit 48ed307
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 24 12 14 16 16

   * - Level
     - Groups: grid, beside keep-outs, NCO row
     - Spare cells
     - Farthest logic cell
     - Logic cells at the final stage
     - Final setup, hold (ps)
   * - dpd_channel
     - 29, 1, 20
     - 920
     - 22.7 um
     - 61,042
     - +26.2, +9.6
   * - dpd_estimator
     - 33, 1, none
     - 680
     - 23.3 um
     - 64,085
     - +24.9, +10.5
   * - alphecca_dpd
     - 50, 0, none
     - 450
     - 22.9 um
     - 13,324
     - +11.8, +10.3
   * - dpd_channel_eco
     - 38 spares used, 59 new cells
     - 882 left
     -
     - 61,120
     - +6.6, +9.6

The floorplan check gives the starting utilization with and without spares::

    PASS utilization: 62.6% at the floorplan against 63%, 63.2% with 920 spare cells, 65.3% once placed
    PASS utilization: 61.9% at the floorplan against 62%, 62.4% with 680 spare cells, 63.5% once placed
    PASS utilization: 4.5% of the core outside the partitions and their keep-outs (4.34% without 450 spare cells, 69.3% with the partitions), at most 70%

The ECO channel's route stage read -248.8 ps before its repair. The path runs
from the hop_profile[1] port through a new INVxp33, spare_t28_12 (an
OAI22xp5 that the patch took from the grid) and a new AOI211 to load_start.
The new inverter drove the wire to the spare with a 299 ps slew; the repair
sized it to INVx3 and the path met at +6.6 ps in the flow. The spare's own
wire to the next gate (5.2 fF) stays, since a spare keeps its place. Sign-off
timing of the same layout reads +25.1 ps (below).

``signoff run --only slack,electrical`` on these layouts, one level after
another, each passed both groups::

    dpd_channel      setup_slack_ns=0.030897 hold_slack_ns=0.006854
    dpd_estimator    setup_slack_ns=0.032286 hold_slack_ns=0.010124
    alphecca_dpd     setup_slack_ns=0.01616  hold_slack_ns=0.010234
    dpd_channel_eco  setup_slack_ns=0.025092 hold_slack_ns=0.007113
    alphecca_dpd_eco setup_slack_ns=0.01616  hold_slack_ns=0.010234

The pictures runs/dpd_channel.png, runs/dpd_estimator.png and
runs/alphecca_dpd.png (``make pictures``, from the same layouts) draw the
spare cells in yellow with a cross on each group.

The floorplan check's spare figure was seen to fail on bad inputs: a placed
DEF copied to a folder without the spare record, and a record that names a
cell the placement lacks::

    FAIL utilization: could not run: FileNotFoundError: [Errno 2] No such file or directory: '/tmp/sp/nospares/spares.txt'
    FAIL utilization: could not run: ValueError: 1 spares of /tmp/sp/nospares/spares.txt not in the placement
