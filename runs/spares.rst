Spare cells over every level
============================

Runs of the placement stage in the working build on 2026-12-24, while the
spare grid was brought up, and one ``make views`` run of every level on commit
6e3a79a. Figures are the flow's own log lines.

The reach check after placement was seen to fail on the first trials, which is
its bad input. With tiles of 32.4 x 24.6 um (an integer division in the tile
count), 20 grid groups in the channel left 392 cells beyond 26 um, the
farthest at 36.3 um, and the estimator 762 cells, the farthest at 31.8 um::

    spares: 40 groups, farthest logic cell 36.3 um from a group, reach 26 um
    Error: place.tcl, 49 spares: 392 cells beyond 26 um of a group

Groups at the median of each tile's cells still left tile corners uncovered
(96 cells in the channel, 185 in the estimator). Groups at the tile's middle,
with further groups beside the keep-outs, then covered every cell.

At the top, groups were first planned on the cells of the first placement,
before the port buffers existed, and 963 cells of the south band were left
beyond reach. The groups are now planned after port buffering and electrical
repair. That covers every cell, but cuts the bands into many pieces, each
with a group of its own: 224 groups and 2,016 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Grid groups, beside keep-outs
     - Spare cells
     - Farthest logic cell
     - Final setup, hold (ps)
   * - dpd_channel
     - 29, 2, and 20 below the NCO loop
     - 940
     - 22.6 um
     - +30.1, +9.4
   * - dpd_estimator
     - 33, 2
     - 700
     - 23.4 um
     - +27.2, +10.7
   * - alphecca_dpd
     - 62, 162
     - 2,016
     - 24.3 um
     - +14.0, +9.8
   * - dpd_channel_eco
     - 36 spares used, 61 new cells
     - 904 left
     -
     - +2.4, +9.3, NCO loop +40.2

The ECO's route stage read -336.7 ps before its repair and +2.4 ps after it;
the path was not read before landing. No sign-off run was made on these
layouts.
