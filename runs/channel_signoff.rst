Sign-off of dpd_channel
=======================

The whole sign-off command ran on the channel's layout of commit dd90559
(45.9% starting utilization, 90.72 x 247.86 um), first without recording
(every check passed but record, which had no row yet), then with
``--record``, which wrote runs/signoff.csv. The second run ended in
SIGNOFF PASS. It took 36 minutes with six cores. The route stage changed afterwards
(commit 087b612) only in how it treats a route that keeps violations; a
rebuild of the channel from its clock-tree database on commit c0db3ba, at
four threads, gave the same stage figures (-1.2 ps, TNS -4.0 ps, hold
+10.6 ps, 66,613 cells, 0 router violations); sign-off was not rerun on it.

Lines of the report::

    signoff 1.6d: dpd_channel (block, asap7); logs in /var/cache/alphecca/build/signoff/dpd_channel
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 73 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 147 s
    PASS  bench        11 of 11 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  crossings    2 of 2 items passed, 494 s
    PASS  macros       7 of 7 items passed, 598 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 611 s
    PASS  slack        36 of 36 items passed, 614 s
    PASS  corners      11 of 11 items passed, 618 s
    PASS  power        3 of 3 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 1529 s
    PASS  exceptions   3 of 3 items passed, 1563 s
    PASS  constrained  19 of 19 items passed, 1563 s
    PASS  clocks       10 of 10 items passed, 1564 s
    PASS  sdc          20 of 20 items passed, 1565 s
    PASS  routing      6 of 6 items passed, 1606 s
    PASS  gatesim      16 of 16 items passed, 1607 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  mutants      2 of 2 items passed, 1975 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=55051 die_area_um2=22486 core_area_um2=21759 cell_area_um2=7941.6 wire_length_um=7.4486e+05 power_mw=52.405 period_ns=0.709 setup_slack_ns=0.0067 hold_slack_ns=0.009757 timed_endpoints=32388 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS dpd_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Main figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Limit
   * - setup slack, func SS
     - +6.7 ps
     - 0
   * - hold slack, func FF
     - +9.8 ps
     - 0
   * - setup slack, shift SS
     - +4,765 ps
     - 0
   * - clock latency, skew, port skew
     - 273 ps, 27 ps, 12 ps
     - port registers within 30 ps of the mean
   * - clock slew at TT
     - 29.4 ps
     - 60 ps
   * - static IR drop, worst rail
     - 0.93% (5.9 mV)
     - 1.4%
   * - power on the workload (SRAMs 15.8 mW of it)
     - 52.4 mW
     -
   * - router violations, DRC markers judged
     - 0, 0
     - 0
   * - cells placed, synthesized
     - 66,613, 55,051
     - 204,000 (1.5 x the locked 136,000)
   * - utilization at the end of the flow
     - 49.9%
     -
   * - coverage, lines and branches
     - 99.7%, 99.8%
     - 90%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 26 and 14

The power and IR figures rest on the SRAM's typical-only Liberty, so they
are estimates. The IR run is fed at the 230 VDD and 207 VSS points where
the top's M7 straps cross the partition's M6 pins. The DRC deck ran on 50 of
the die's 250 windows, as the command draws them.
