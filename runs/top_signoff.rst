Sign-off of the top
===================

The whole sign-off command ran once on the top's layout of commit ea5f164
(448.304 x 280.190 um), built on the final views of both partitions of commit
b0a860b. It took 22 minutes with six cores. Timing, clocks, crossings,
routing, the grid, the bench, coverage, mutants, equivalence, the levels check
(both partitions' runs say PASS on their GDS and RTL) and the goal on the die
area passed; five checks failed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 108 s
    FAIL  lvs          1 of 3 items passed, 122 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  crossings    4 of 4 items passed, 153 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 189 s
    FAIL  electrical   7 of 13 items passed, 189 s
    PASS  slack        42 of 42 items passed, 189 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  power        4 of 4 items passed, 195 s
    PASS  grid         7 of 7 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 395 s
    PASS  constrained  19 of 19 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 395 s
    PASS  sdc          21 of 21 items passed, 401 s
    FAIL  gatesim      12 of 24 items passed, 418 s
    PASS  routing      6 of 6 items passed, 468 s
    PASS  macros       11 of 11 items passed, 497 s
    FAIL  ir           0 of 2 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 1172 s
    FAIL  drc          2 of 3 items passed, 1312 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=4 bench_latency_cycles=14 bench_lms_iteration_cycles=1055 synth_cells=5273 die_area_um2=1.2561e+05 core_area_um2=1.2394e+05 cell_area_um2=1746 wire_length_um=3.4635e+05 power_mw=213.4 period_ns=0.709 setup_slack_ns=0.01135 hold_slack_ns=0.009501 timed_endpoints=13170 exceptions=12 excepted_endpoints=32 max_delays_ns=11.542
    SIGNOFF FAIL alphecca_dpd (not signed off): 24 passed; failed: gatesim, ir, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Causes
------

LVS and DRC (gds/cells) found both partitions undrawn in the top's GDS. The
merge script gave the layout reader the partitions' LEF files by relative
paths, which the reader takes from the DEF's folder; it found none, warned
"Macro not found in LEF file", and left empty stand-ins. The script's own
check for undrawn cells did not stop it, because it raised SystemExit, which
the layout tool ends with status 0 and no message. Commit 3fe3ddd gives
absolute paths, fails on a block that arrives undrawn (seen on a run without
the partitions' views) and exits 1 with a message.

Slew was over the limit on ten pins, worst 0.80 ns at SS against 0.32 ns, on
a minimum inverter (_06667_) in the reset logic of the west strip that drives
two gates 87 um apart. The route stage repairs slew on extracted wires, but
this net was left; the ECO stage does not yet mend slew.

In the gate-level runs of the synthesized top (partitions as RTL), every
test failed from random start 3 on the estimator's assertion that a ring read
is followed by read data. The assertion is disabled only while the
estimator's reset input is 1, and at the first edges that input still holds
the random start value of the top's reset distribution register, so the check
is judged before the reset has acted. The RTL and the layouts are not at
fault; the assertion needs a guard until the first reset.

The top's IR drop was 0.89% on VDD and 0.82% on VSS against its 0.6% share,
worst on the M7 straps over u_chan1 midway between feed points, which stood
19.2 um apart along each strap. The drop between two feed points grows with
the square of their spacing, so the feed pitch is 9.6 um from the commit that
records this run on (the chip's M8 crossing every strap pitch), which the
integration notes now state. The top's whole run has not been repeated with it.

Flat timing (make check-flat-timing on the same layouts) read setup -1.2 ps
at the output port cfg_out_valid at SS, where the port budget counts from the
mean clock arrival over every register of the flat design, partitions
included; hold was +9.5 ps at FF and the shift mode passed.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - setup slack, SS
     - +11.4 ps
     - at least 0
   * - hold slack, FF
     - +9.5 ps
     - at least 0
   * - clock skew at the top's registers
     - 19.4 ps
     -
   * - static IR drop
     - 0.89%
     - 0.6% share
   * - power in the sustained workload
     - 213.4 mW, 201.2 mW of it in the partitions
     -
   * - cells as placed at the top
     - 12,356
     -

Second run
----------

The whole command ran again on the layout of commit 6fa61e3, with the merge
mended and the feed points 9.6 um apart, without recording. LVS and DRC now
pass, and the drop analysis read 0.54%, but the levels check failed: the
merge script's change had rewritten both partitions' GDS after their own
runs (same geometry, new header dates), so no partition run matched, the
partitions' power was left out (12.2 mW against 213.4 mW in the first run)
and with it their currents in the drop analysis. Slew and the gate-level runs
stand as before. The failing and open lines::

    FAIL  ir           2 of 3 items passed, 659 s
    FAIL  lvs          7 of 8 items passed, 744 s
    FAIL  drc          3 of 4 items passed, 1550 s
    FAIL  levels       0 of 2 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
    SIGNOFF FAIL alphecca_dpd (not signed off): 23 passed; failed: ir, drc, lvs, levels, record; open: gatesim, electrical; not applicable: frozen, antenna, rebuilt, faults

The partitions' whole runs must be repeated on their current GDS before the
top's IR share can be judged with their currents.

Third run
---------

The whole command ran on the layout of commit bb397e4, after both partitions'
runs had been repeated on their current GDS and with the fixes for slew, the
gate-level assertions and flat timing (runs/top_closure.rst). Levels, gate-level
runs, electrical checks, LVS and DRC passed, and only the IR share failed with
the partitions' currents included (the other failures were pending rows that
no longer failed)::

    OPEN  ir           0 of 2 items passed, 450 s
            fail drop/VDD: 0.73429 % (at most 0.6), 4.63 mV at u_chan0 (66.418, 141.138)
            fail drop/VSS: 0.69841 % (at most 0.6), 4.4 mV at u_chan0 (66.746, 135.826)
    SIGNOFF FAIL alphecca_dpd (not signed off): 26 passed; failed: gatesim, levels, record; open: ir

Fourth run
----------

With the supply pair over the middle of each partition, the chip's M8 assumed
every 4.8 um and the port buffers kept (commit 8b959b6), after both partitions'
whole runs on the same commit, the whole command passed and recorded its
figures in runs/signoff.csv. It took 21 minutes with eight cores::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  gatesim      24 of 24 items passed, 124 s
    PASS  ir           2 of 2 items passed, 506 s
    PASS  lvs          7 of 7 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... cell_area_um2=1884.3 wire_length_um=3.8445e+05 power_mw=214.7 period_ns=0.709 setup_slack_ns=0.006216 hold_slack_ns=0.009731 ...
    SIGNOFF PASS alphecca_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Main figures, first and fourth runs
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First run
     - Fourth run
     - Limit
   * - setup slack, SS
     - +11.4 ps
     - +6.2 ps
     - at least 0
   * - hold slack, FF
     - +9.5 ps
     - +9.7 ps
     - at least 0
   * - worst slew, SS
     - 0.80 ns
     - 0.223 ns
     - 0.32 ns
   * - static IR drop, VDD and VSS
     - 0.89%, 0.82%
     - 0.49%, 0.54%
     - 0.6% share
   * - power in the sustained workload
     - 213.4 mW
     - 214.7 mW
     -
   * - cells as placed at the top
     - 12,356
     - 14,144
     -

The DRC deck ran on 261 of the die's 1,305 windows, so most of the die was
not run through it, and 94,361 markers in 15 rules that stock blocks also
break were not judged. The SRAM views are typical only, so power and IR drop
are estimates.
