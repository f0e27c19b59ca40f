Top level: crossing pitch, picture and the pass-through spacing rule
====================================================================

All figures below are from the top's signed-off layout (commit 8b959b6), which
none of these changes moved. The partitions were not rebuilt or rerun.

Crossing pitch of the chip's M8
-------------------------------

The specification now shares the 2% static drop as 1.2% in each partition and
0.8% in the top. The top had met its former 0.6% only with the chip's M8
crossing the M7 straps every 4.8 um, and the comment over the feed points in
signoff/alphecca_dpd.toml said 9.6 um while the points lay every 4.8 um. The
comment was typed by hand above the table that scripts/power_sources.py
writes, so nothing kept it true.

scripts/power_sources.py now keeps every n-th of the floorplan's points along
each strap for the crossing pitch that it holds for the top (the phase that
leaves the shortest unfed end of the strap), and writes the comment over the
table with the pitch it measures between the points it writes. It does the
same for the partitions, whose points are unchanged (every 9.6 um along each
M6 pin). ``--check`` fails when the comment or any point differs, as it did
on all three configurations before they were rewritten.

Each pitch was judged with ``signoff run ... --only ir -j 4`` on a copy of the
configuration with that pitch's points:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 30 26

   * - Crossing pitch
     - VDD
     - VSS
     - Worst node
     - Run
   * - 4.8 um
     - 0.495%
     - 0.543%
     - u_est, u_chan0
     - whole run of 8b959b6
   * - 9.6 um
     - 0.534%
     - 0.629%
     - u_est, u_chan0
     - build/signoff/h1_ir_9.6
   * - 14.4 um
     - 0.592%
     - 0.653%
     - u_est, u_chan0
     - build/signoff/h1_ir_14.4
   * - 19.2 um
     - 0.632%
     - 0.797%
     - u_est, u_chan2
     - build/signoff/h1_ir_19.2

19.2 um passes with no margin, so the top is fed every 14.4 um, the first
crossing 2.4 um above the south edge, and doc/integration.rst asks this of the
chip. scripts/ir_sum.py on the 14.4 um run and the partitions' whole runs::

    PASS rail VDD: 1.466 % (dpd_channel 0.874 % + alphecca_dpd 0.592 %, at most 2.0 %)
    PASS rail VSS: 1.448 % (dpd_channel 0.794 % + alphecca_dpd 0.653 %, at most 2.0 %)

The outlines frozen at RTL freeze now stand as die_area_um2 goals in the
locked limits, so the three configurations no longer carry their own, and
``signoff validate`` accepts all of them.

Picture of the top
------------------

runs/alphecca_dpd.png showed only the supply grid. scripts/layout_image.tcl
now draws a floorplan: no wires or straps, the partitions by instance name,
the SRAMs in red (copied from each partition's own DEF, since its abstract
hides them) and the level's own logic cells in cyan. It is drawn, 720 pixels
wide, with::

    QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/alphecca_dpd/final.def \
      IMAGE_LEFS="build/dpd_channel/views/dpd_channel.lef build/dpd_estimator/views/dpd_estimator.lef" \
      IMAGE_PNG=runs/alphecca_dpd.png openroad -gui -no_splash -exit scripts/layout_image.tcl

The partitions' pictures are drawn the same way from their own final.def, with
IMAGE_WIDTH=240 and no IMAGE_LEFS. No make target draws them.

Spacing rule on the pass-through bus
------------------------------------

The rule in flow/alphecca_dpd_route.tcl gives three times the M7 spacing to
every net whose pins span more than half the die. It matched 262 nets. Each
of the 513 bits runs from its south clk_rx stage to its north stage, and
placement repair had already put buffers on many of those runs before
routing. 260 runs were still one net across the die and got the rule. The
other 253 run on pieces between buffers whose pins lie at most 115 um apart
in height, so no piece matched. The two remaining matches are test_mode and
its inverted copy from _06667_, which also cross the die. The route stage
now prints both counts::

    route: 262 nets crossing the partitions get spaced wires, 260 of them in pass-through runs
    route: 513 pass-through runs between the clk_rx stages on 3672 nets, 260 of them on one net longer than half the die

The buffered pieces need no rule. At SS on the signed-off layout (the
layout tool's timing with final.spef), the 3,442 run nets without the rule
reach at most 191 ps of slew, and the 56 of them that span more than 100 um
at most 168 ps, against 180 ps on the spaced nets and the library's 320 ps.
The route stage, rerun with the new counts, wrote a routed.odb equal byte for
byte to the signed-off one, so the ECO and later stages did not run again.

A trial that gave the rule to every run net (3,412 more before routing)
spent 4.8 ps of the top's setup slack at sign-off, on the cfg_in port paths,
so the rule was left as it was:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Rule as it is
     - Every run net spaced
     - Run
   * - final stage: setup, hold
     - +10.0, +9.9 ps
     - +9.9, +9.9 ps
     - finish log, trial in a scratch folder
   * - SLVT share, final stage
     - 26.0%
     - 26.0%
     - same
   * - cells
     - 14,144
     - 14,179
     - same
   * - sign-off setup, hold, worst slew
     - +6.2, +9.7 ps, 0.223 ns
     - +1.4, +9.9 ps, 0.229 ns
     - whole run of 8b959b6, and build/signoff/h1_trial_all_runs for the trial

Not run
-------

No whole sign-off was run. The top's slack and electrical checks were not
rerun on the signed-off layout, since it did not change. The partitions' IR
figures are those of their whole runs against the former 1.4%.

The release 1.0 run (runs/release.rst) later judged the same layouts under
the new limits: the top at 0.592% and 0.653% against 0.8%, the partitions at
0.874% and 0.794% (channel) and 0.541% and 0.627% (estimator) against 1.2%,
with setup +6.2 ps and hold +9.7 ps at the top and an SLVT share of 26.0% as
before.
