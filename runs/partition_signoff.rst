Sign-off of the partitions on the narrow outlines
=================================================

Both partitions were signed off on the layouts of commit b0a860b, at the
specified starting utilization: dpd_channel at 66.96 x 247.86 um (62.6% at the
floorplan) and dpd_estimator at 71.28 x 247.86 um (61.9%). Each whole run took
14 to 23 minutes with five or six cores, one at a time.

dpd_channel
-----------

The first run, on the layout of commit 3a00913, failed one DRC rule::

    FAIL  drc          3 of 4 items passed, 900 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (10.56, 206.95) in dpd_channel; stock blocks have none

The marker sat on the horizontal M1 stub of pin A2 of an AOI21xp5, across
which the router had laid an M1 jog between two M2 wires of the same net, so
the V0 under the stub met M1 in two directions. The detailed router had been
allowed to start at M1. Commit b0a860b starts it at M2, the lowest layer of the
routing range, so M1 serves pin access only. The channel routed again with 0
violations, and the second run ended in SIGNOFF PASS::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 42 s
    PASS  crossings    2 of 2 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 251 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  routing      6 of 6 items passed, 328 s
    PASS  bench        11 of 11 items passed, 359 s
    PASS  macros       7 of 7 items passed, 364 s
    PASS  constrained  19 of 19 items passed, 526 s
    PASS  exceptions   3 of 3 items passed, 526 s
    PASS  clocks       10 of 10 items passed, 526 s
    PASS  sdc          20 of 20 items passed, 527 s
    PASS  gatesim      16 of 16 items passed, 598 s
    PASS  power        3 of 3 items passed, 686 s
    PASS  rtl          7 of 7 items passed, 709 s
    PASS  drc          3 of 3 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 793 s
    PASS  ir           2 of 2 items passed, 818 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=55051 die_area_um2=16597 core_area_um2=15921 cell_area_um2=7565 wire_length_um=3.2769e+05 power_mw=43.322 period_ns=0.709 setup_slack_ns=0.028296 hold_slack_ns=0.009303 timed_endpoints=32388 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dpd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

dpd_estimator
-------------

The first run on the same layout failed only structure::

    FAIL  structure    6 of 7 items passed, 45 s
            fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_req_wdata[12], reg_req_wdata[13], reg_req_wdata[14], reg_req_wdata[15], reg_req_wdata[18] and 13 more

The estimator's widest register fields end at bit 11 (taps) and bit 17 (lane
shift), so write-data bits 12 to 15 and 18 to 31 are reserved. Commit a743759
lists them under [[allow]] with that reason, and the second run ended in
SIGNOFF PASS::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  crossings    2 of 2 items passed, 135 s
    PASS  macros       7 of 7 items passed, 155 s
    PASS  routing      6 of 6 items passed, 319 s
    PASS  parasitics   3 of 3 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 349 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  corners      11 of 11 items passed, 351 s
    PASS  coverage     3 of 3 items passed, 500 s
    PASS  bench        15 of 15 items passed, 534 s
    PASS  power        3 of 3 items passed, 550 s
    PASS  drc          3 of 3 items passed, 582 s
    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  ir           2 of 2 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 702 s
    PASS  constrained  19 of 19 items passed, 702 s
    PASS  clocks       10 of 10 items passed, 702 s
    PASS  sdc          20 of 20 items passed, 703 s
    PASS  mutants      2 of 2 items passed, 726 s
    PASS  rtl          7 of 7 items passed, 903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=4 bench_latency_cycles=14 bench_lms_iteration_cycles=1055 synth_cells=60343 die_area_um2=17667 core_area_um2=16983 cell_area_um2=7968.9 wire_length_um=2.8727e+05 power_mw=27.958 period_ns=0.709 setup_slack_ns=0.029814 hold_slack_ns=0.009738 timed_endpoints=30370 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dpd_estimator: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - dpd_channel
     - dpd_estimator
     - Limit
   * - setup slack, SS
     - +28.3 ps
     - +29.8 ps
     - at least 0
   * - hold slack, FF
     - +9.3 ps
     - +9.7 ps
     - at least 0
   * - static IR drop
     - 0.90%
     - 0.59%
     - 1.4% share
   * - power in the sustained workload
     - 43.3 mW (15.8 mW in 4 SRAMs)
     - 28.0 mW (15.8 mW in 4 SRAMs)
     -
   * - clock skew, latency
     - 22.6 ps, 234 ps
     - 25.6 ps, 286 ps
     -
   * - cells as placed
     - 61,000
     - 64,109
     -
   * - die area
     - 16,597 um^2
     - 17,667 um^2
     - goal 16,597 and 17,668 um^2

The DRC check draws 36 of the channel's 175 windows and 40 of the estimator's
200, so the rest of each die was not run through the deck. The SRAM views are typical only, so power, IR drop
and the paths that touch the SRAMs are estimates.

Runs repeated on the final files
--------------------------------

The merge script once rewrote both partitions' GDS with new header dates after
these runs, so the top's levels check found no run that had judged them. The
merge now writes no dates, and both partitions were rebuilt from a clean build
folder with the same layouts. Their whole runs were repeated twice on these
files: once at commit 203468f and once at commit 8b959b6, after the top's
M7 straps moved and with them the partitions' feed points. Both ended in
SIGNOFF PASS with the timing, power and cell figures above. With the new feed
points the drop reads 0.87% (VDD) and 0.79% (VSS) in dpd_channel and 0.54% and
0.63% in dpd_estimator.
