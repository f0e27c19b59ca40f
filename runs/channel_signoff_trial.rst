Sign-off trial of the first routed channel
==========================================

A whole ``signoff run`` was made on the first routed layout of dpd_channel
(45% starting utilization, 90.72 x 247.86 um), to find the sign-off
command's objections before the final layouts. The layout was built from
the RTL before commit 1bccdda, so the RTL has since changed the commit
timing, and the netlist itself stood in for the synthesized one. The run is
a trial and was not recorded. It took 34 minutes with four cores.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - passed
     - lock, design, placement, size, structure, grid, equiv, macros, lvs,
       crossings, coverage (99.7% lines, 99.8% branches), parasitics, slack
       (36 items), corners, bench, routing (0 router violations), exceptions,
       constrained, clocks, sdc, mutants (28 of 30, 19 of 20)
   * - electrical
     - four pins over the 0.32 ns slew limit at SS, worst
       ``u_corrector.cube_digits[104]$_DFF_P_/SI`` at 0.4065 ns and a hold
       buffer at 0.3671 ns
   * - drc
     - one marker of V0.M1.AUX.3 at (51.60, 233.41)
   * - gatesim, rtl, power, ir
     - fail because the netlist predates the RTL's commit timing: DAC words
       after a commit differ (``ch_workload`` edge 194), and 454 of 5,902
       registers' next states differ from the RTL
   * - record
     - no row yet in runs/signoff.csv

Figures: setup slack +25.8 ps (func SS), hold slack +9.9 ps (func FF),
clock latency 235 ps, clock skew 31 ps, port skew 20 ps, clock slew 55.7 ps,
62,997 cells, utilisation_pct 49.7 at the end of the flow, 660,609 um of
wire.

Fix
---

The final routing stage now runs a slew and capacitance repair with a
margin after its last hold repair, which covers the long scan hop and the
hold buffer. The DRC marker is left to a scripted ECO on the routed
database if it recurs.
