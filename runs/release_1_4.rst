Release 1.4
===========

Release 1.4 recovers area and margin that release 1.3 had given up, each at
its cause. The channel starts at 62.7% in its held outline again, against
64.4% in release 1.3, the top's registers and the partitions' registers see
the clock together, so the top repairs hold to 10 ps again, the channel's
static IR drop is back under 1.0% on each rail, and the top's surviving
mutant is proved equivalent. Every level of both revisions was rebuilt and
signed off. The testbench (tb/ as a whole) and the model's cases
(tests/cases/channel and tests/cases/top) are the locked ones, unchanged, and
no RTL file changed. Releases 1.0 to 1.3 stay buildable from their own
commits.

Channel area
------------

The only RTL change of release 1.3 was the four clock gates of the capture
ring. Synthesis of the same script grew the channel from 55,051 to 58,386
cells and the estimator from 60,343 to 61,339. ``scripts/unit_area.py``
splits a flat netlist by unit: a register belongs to the unit in its instance
path, and a gate to the units of the registers that its output reaches
through gates alone (shared evenly where it reaches several). Each netlist was
synthesized from its own commit with the synthesis script of that commit,
which did not change between 1.2 and 1.3. Cell areas are the cells' LEF sizes
and include the four SRAMs (2,809 um^2) in the ring.

.. list-table:: dpd_channel by unit, cells and um^2
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - 1.2 cells
     - 1.2 area
     - 1.3 cells
     - 1.3 area
     - 1.4 cells
     - 1.4 area
   * - u_corrector
     - 16,667
     - 1,935.1
     - 19,335
     - 2,168.7
     - 17,644
     - 2,051.5
   * - u_profiles (with step derivation)
     - 8,147
     - 1,218.8
     - 8,293
     - 1,224.4
     - 8,050
     - 1,213.2
   * - u_mixer (four lanes)
     - 8,242
     - 890.7
     - 8,438
     - 905.8
     - 7,834
     - 859.3
   * - u_power (four lanes)
     - 6,366
     - 726.4
     - 6,506
     - 744.3
     - 6,002
     - 701.8
   * - u_sine_cosine (four lanes)
     - 6,495
     - 597.9
     - 6,555
     - 604.9
     - 6,158
     - 587.1
   * - u_loop
     - 3,062
     - 338.0
     - 3,122
     - 341.0
     - 3,024
     - 337.1
   * - u_lanes
     - 1,448
     - 122.0
     - 1,496
     - 124.4
     - 1,246
     - 108.5
   * - u_coefficients
     - 1,072
     - 195.1
     - 1,083
     - 195.5
     - 1,063
     - 194.6
   * - u_ring (with its SRAMs)
     - 336
     - 2,860.2
     - 362
     - 2,863.1
     - 341
     - 2,861.3
   * - u_registers, u_readback, u_requantizer
     - 2,033
     - 240.3
     - 2,011
     - 238.9
     - 1,917
     - 233.5
   * - own registers and port logic
     - 1,184
     - 182.7
     - 1,185
     - 182.7
     - 1,185
     - 182.6
   * - total
     - 55,051
     - 9,307.1
     - 58,386
     - 9,593.7
     - 54,465
     - 9,330.7

.. list-table:: dpd_estimator by unit, cells and um^2
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - 1.2 cells
     - 1.2 area
     - 1.3 cells
     - 1.3 area
     - 1.4 cells
     - 1.4 area
   * - u_datapath
     - 57,028
     - 6,657.1
     - 57,980
     - 6,752.0
     - 56,578
     - 6,619.9
   * - u_sequencer
     - 1,144
     - 132.6
     - 1,154
     - 133.4
     - 1,075
     - 131.4
   * - u_update
     - 865
     - 104.3
     - 870
     - 103.8
     - 816
     - 102.0
   * - u_registers, u_ring_control
     - 654
     - 91.5
     - 662
     - 91.8
     - 629
     - 89.9
   * - u_fb_ring (with its SRAMs)
     - 330
     - 2,859.6
     - 343
     - 2,861.3
     - 340
     - 2,861.0
   * - own registers, port logic, datapath gate
     - 322
     - 48.4
     - 332
     - 48.8
     - 312
     - 48.0
   * - total
     - 60,343
     - 9,893.6
     - 61,339
     - 9,991.0
     - 59,749
     - 9,852.2

In the channel, 2,668 of the 3,335 added cells are in the corrector, and the
ring's own change is 26 cells. The corrector's twelve product registers of
each kind show where (cells, 1.2 / 1.3 / 1.4): the cube products grew from
3,327 and 3,334 to 4,286 and 4,290 (cube_high, cube_low), the square
products from 3,190 and 3,351 to 3,543 and 3,522, and the sums by 228 cells.
The netlists' cell mix gives the form: 1.3 has 635 more XNOR2, 491 more XOR2,
761 more AND2, 418 more MAJI and 243 more full adders, and 344 fewer AOI222,
278 fewer AOI322 and 405 fewer OAI22. In 1.3 more of the 7 x 16 and 6 x 16
products were built as rows of AND gates summed in adder trees, where 1.2 had
radix-4 digits whose selection is the AOI222 and AOI322 cells. Synthesis
picks one form or the other for each product by which rates better at the
clock, and its report of operators lists 16 x 6 products in AND rows in 1.3
only. The latest path of the 1.3 netlist runs through a square product
(square_late to square_high), where 1.2's ran through the mixer.

The RTL of the corrector did not change. The synthesis tool builds the flat
channel as one draw, in which any change of the text draws the cells anew,
by some 2% either way and up to 10% on small blocks, by its own documentation.
The capture ring's gates were such a change. Four draws of the 1.3 text at
the medium effort of release 1.3 rated between 0 and 10.3% apart, and the
best of them still had 56,567 cells, so the growth is the spread of single
draws, not a cost of the gates. The estimator's 996 cells are the same
effect, nearly all in the datapath (+952), whose medium draws rated up to
2.4% apart.

The synthesis script (tools/synth.tcl) now builds every level at high
effort, which builds medium and high and keeps the better, and the channel as
the best of four draws. Four high-effort draws of the channel's text rate
within 0.5% of each other, and the estimator's within 1.3%, where medium
draws spread by 10.3% and 2.4%. The setting narrows the chance, but it does
not stop an edit in one unit from drawing another unit's cells anew: the
synthesis stays flat, and under the new setting the 1.2 text gives the
corrector 16,457 cells against 17,644 for the 1.4 text. Keeping units apart
was tried and dropped (see Failed runs). The channel takes four draws and the
estimator one. The channel's single high-effort draw has 46 um^2 more cells
than its best of four, which by the core's 15,921 um^2 would start it at
63.03% (computed, not laid out), over its 63%. The estimator's best of four
was laid out and started at 60.97%, under its check's 61%. Both are a matter
of about 0.03 points, so the choice by level follows the specification's
targets, and the script says so.

At the floorplan the channel starts at 62.7% (1.2: 62.6%, 1.3: 64.4%) and the
estimator at 61.7% (1.2: 61.9%, 1.3: 62.5%), both measured by
scripts/check_floorplan.py as cells, taps and SRAMs over the core. The check
holds the channel to the specification's 63% again, with its tolerance of one
point unchanged (it had been moved to the 64.4% of release 1.3).

The top's clock arrival
-----------------------

``scripts/clock_groups.tcl`` gives the clock arrival of each register group on
clk_tx at SS, midway between the earliest and latest rise, on the routed top
with its extracted parasitics. Through the views, a partition's registers
stand between its clock pin's arrival plus the view's shortest and longest
insertion (min_clock_tree_path and max_clock_tree_path). Flat, with every
partition's netlist and parasitics, the mean over its registers is measured.

.. list-table:: Clock arrival of clk_tx at SS, ps
   :header-rows: 1
   :widths: 34 33 33

   * - Register group
     - Release 1.3
     - Release 1.4
   * - the top's port registers (171)
     - 404.8
     - 410.7
   * - the top's other registers (1,148)
     - 401.8
     - 405.2
   * - channel's clock pin, at the top
     - 164.3 to 167.5
     - 188.1 to 189.3 (behind one or two buffers)
   * - channel's registers by its view, shortest to longest
     - 357.8 to 413.9
     - 389.3 to 443.1
   * - channel's registers, flat mean
     - 383.5 to 388.8
     - 409.3 to 412.3
   * - estimator's clock pin, at the top
     - 113.6
     - 170.6 (behind two buffers)
   * - estimator's registers by its view, shortest to longest
     - 336.0 to 431.5
     - 392.7 to 474.5
   * - estimator's registers, flat mean
     - 359.6
     - 412.5
   * - every register, flat mean (the flat port reference)
     - 381.9
     - 410.8
   * - the top's port registers after that mean
     - +22.9
     - -0.1

The top's registers came 13 to 19 ps after the channels' registers and 43 ps
after the estimator's (flat means). The 76 ps that release 1.3's settings
named was not found in this measure. The cause is in the tree builder: it
balances a block's clock pin against the longest insertion delay of its view,
and the top's registers stood where the partitions' latest registers stand
(1.3: channel pin 166 + 246 = 412 ps, estimator 114 + 318 = 432 ps, against
the top's 402 ps). A partition's registers spread over 50 to 95 ps inside it,
and their mean lies 20 to 45 ps before its latest. Port budgets count from the
mean clock arrival at the registers (interface document, Top-level ports),
which in flat timing is the mean over every register of the block and lies in
the partitions, so flat timing read the top's input ports 23 ps earlier, and
their hold 23 ps worse, than the top's own run, whose reference is the mean
over the top's own registers. The tree is mended where the offset arises:

- each partition's view set records the mean clock arrival of its registers
  from its own layout (flow/views.tcl, ``_SS.arrival``);
- after the tree is built, the top's clock tree stage puts a buffer in front
  of a partition's clock pin, of the cell that comes nearest, until the
  partition's registers at that mean arrive within 5 ps of the mean of the
  top's registers, by placement estimates (flow/alphecca_dpd_cts.tcl);
- the ECO stage times every combination of cells over each partition's chain
  on extracted wires and keeps the nearest (flow/alphecca_dpd_eco.tcl),
  because placement estimates put the top's long clock wires 10 to 15 ps
  slower than the router's wires. In the final layout it left the channels
  at -0.3 to +0.8 ps from the top's registers and the estimator at +0.4 ps,
  by the views' means.

Nine buffers stand in front of the five clock pins (two at each of u_chan0 to
u_chan2 and u_est, one at u_chan3). The flat means of the partitions come
4 to 6 ps after their views' means, because the clock reaches a partition's
pin at the top's slew, and the flat reference lies 0.1 ps before the top's
port registers. The top then repairs hold to 10 ps again (flow/alphecca_dpd.tcl),
as before release 1.3.

With the tree mended, flat timing still read the top's cfg input ports 27 ps
worse than the top's own run (setup -4.0 ps at SS into u_decoder.queue). The
interface document counts a port's budget from the mean clock arrival at the
registers (Top-level ports: "Budgets are the largest input or output delay,
counted from the mean clock arrival at the registers, in functional mode").
The constraints take as reference pin the register nearest that mean. Flat,
that register lay in the estimator behind a clock gate (u_datapath.basis5),
whose derated late clock path reached 441 ps against the mean's 411 ps and
shares only the root with the top's registers, so the script counted the
budgets from 30 ps after the mean. scripts/flat_timing.tcl now takes the mean
itself: a virtual clock for each clock, with the mean arrival of every
register as its latency and the clock's own uncertainty. Run by hand on the
channel's 600 ps case (tests/cases/checks), the changed script fails it
(setup -85.9 ps at SS), and it passes the channel at its period (+23.1 ps). The top's own run and
sign-off keep the reference pin, as the command's helper gives it.

.. list-table:: Paths between the top and the partitions, SS, through the views
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3
     - Release 1.4
   * - top to partitions, worst setup / hold
     - +103.9 / +193.5 ps
     - +70.0 / +138.3 ps
   * - partitions to top, worst setup / hold
     - +6.4 / +175.0 ps
     - +31.8 / +160.4 ps
   * - hold buffers inserted at the top (clock tree, route, ECO stages)
     - 1,324 + 1,012 + 1 = 2,337 at a margin of 20 ps
     - 1,175 + 323 + 5 = 1,503 at a margin of 10 ps
   * - the top's cells as placed, spares apart
     - 14,418
     - 13,436

Channel IR
----------

In release 1.3 the channel's static VDD drop rose from 0.93% to 1.19% (VSS
0.76%) while its power fell from 43.7 to 31.3 mW. The worst cell,
u_corrector.sample_delay[167] at (1.92, 1.89) um, stood 7.9 um from the
nearest VDD feed point at (4.896, 9.18). The grid did not change between 1.2
and 1.3 (the power nets of both DEF files are the same). The core is 45.5
steps of the 5.4 um strap pattern tall, so one rail ends 8.1 um from an edge,
and that rail is VDD at the south edge: its lowest M6 strap stands at y =
9.18 um against VSS's at 3.78 um, and the bottom rows hang on 0.12 um M5 straps
below it. VDD's first M5 strap also stands 4.05 um in from the west core edge
(VSS's 2.43 um), so the row ends draw their current along the M1 and M2 rails.
What changed is what stands there. After the 1.3 synthesis the pin placer put
the 64 DAC word pins at x = 3.3 to 9.3 um (1.2: 22.3 to 28.3 um), and the DAC
port buffers, output register and the corrector's last stage followed them.
The window x = 1.08 to 10.53, y = 1.08 to 9.18 um drew 292 uW in 1.3 against
130 uW in 1.2. The drop was 1.4 mV at the y = 9.18 strap and 6.8 mV at the
bottom row beside x = 5 um, 5.4 mV of it down 7.3 um of M5, and 0.7 mV more
along the rails to x = 1.1 um. Release 1.2 had the same weakness at another place on the south strip
(0.926%, at (56.57, 2.97) um).

The grid script (flow/partition_grid.tcl) now lays one more VDD strap on M6
over the bottom rows, 1.89 um above the partition's origin, which the top's
M7 VDD straps cross as they cross the others (seven feed points in each
partition's configuration, written by scripts/power_sources.py), and one more
VDD strap on M5 0.54 um inside the west core edge. Both partitions share the
script. On release 1.3's netlist the channel's own power and IR run then read
VDD 0.837% and VSS 0.776% (the M6 strap alone: 0.936%, with the west edge then
the worst). On the release 1.4 layout the south strip is no longer the worst
place: sign-off reads VDD 0.999% at clkbuf_leaf_303_clk_tx at (63.15, 122.85)
um and VSS 0.822%. That cell stands in the 5.5 um row gap between the SRAMs of
banks 1 and 2, whose rows are fed along some 17 um of M1 and M2 rails from the
logic west of the SRAM column. Revision 1's channel meets its 1.0% by 0.001 points, and revision 2's
channel, which draws 0.01 mW more, reads 1.0002% at the same cell, over the
1.0% by 0.0002 points. That miss stands in signoff/pending. The SRAM gaps are
the next place to strengthen, and were not changed in this release.

The surviving mutant
--------------------

The one survivor of the top's mutant draw since release 1.2 (the value that
the non-reset branches give retry_valid in u_est.u_fb_ring, held at 0) is
equivalent to the design after a reset of the specified 32 clk_tx cycles.
The estimator reads the feedback ring only in an iteration, which starts only
when the ring is frozen and no write is pending, so retry_valid never rises
in the design either. ``make check-retry-proof`` proves it by k-induction on
a miter of the estimator's ring control and sequencer with both rings, and
sees the same proof fail on a mutant that leaves reset with retry_valid at 1.
It runs in ``make checks`` and in CI. The proof, its assumptions and what it
leaves out are in the mutant record (runs/mutants.rst, section The top's
survivor of releases 1.2 and 1.3). The testbench stays locked, so no case was
added.

The NCO loop
------------

All 80 phase and remainder registers of the loop hang under one branch of the
channel's clock tree (scripts/loop_clock.tcl in ``make checks``). The loop's
worst setup path at SS on the base is +40.4 ps by the flow's timer (u_loop.phase[0]
to u_loop.phase[47], the phase carry), against +43.5 ps in release 1.3 and
+40.9 ps in release 1.0, so it misses 1.0's figure by 0.5 ps. The loop was
synthesized anew by the four-draw build (3,024 cells against 3,122) and placed
anew. Against 1.3's worst path (phase[15] to phase[47]) the data path from the
clock pin is 6.7 ps longer (607.2 ps against 600.5 ps, the carry now running
through full adders and majority gates), and the launch and capture leaves
share less of their path, so the common-path credit falls from 31.3 to 28.1
ps, while the launch clock comes 4.5 ps earlier. The miss stands in
signoff/pending, and the loop was not changed in this release. After revision 2's
patch the loop reads +41.8 ps.

Revision 2 on the new base
--------------------------

Revision 2 was made again on the release 1.4 base with the scripts of release
1.3. The first runs on the new base stopped or missed, and each change to eco/
follows from one of them:

- The patch stopped at profile 2's write select, which the new synthesis holds
  only as its complement. Such a select now comes through a spare inverter.
- The continuous-phase registers took the reset from the reset register's own
  output (three long branches), and the coefficient writes that share that
  net missed setup by 30.8 ps. The reset now reaches them through one spare
  buffer beside the net's driver.
- The register hop_plain joined the leaf of its nearest register, which came
  37.7 ps before the mean clock arrival from which the hop_profile port's
  budget counts, and the port's path to it missed setup by 21.7 ps. The patch
  now reads the base's clock arrival of every register (eco/leaf_arrival.tcl)
  and puts hop_plain on the leaf within reach nearest the mean. A run that
  took the latest leaf instead left hold at FF at -10.1 ps.
- Both polarities of hop_profile[1] pass two spare gates before the second
  level, since with the complement from one inverter hold at FF was +3.5 ps
  at sign-off and -0.3 ps by the flow's timer.
- The first-level multiplexer that stands beside the register got select
  drivers of its own by the port buffer, which took the 10 um wire off the
  other's (setup on the hop_profile[0] path +1.4 ps at sign-off before).

Two changes outside eco/ serve the same path. The channel's hop ports get
plain port buffers (flow/place.tcl, plain_port_buffers), since buffer_ports
takes a hold delay cell by default and one stayed on hop_profile[0] (80 ps).
The top's ECO stage makes hold delay cells on the nets from the hop ports to
the channels plain buffers where hold keeps 10 ps (seven of them), since with
the partitions clocked with the top's registers the top's hold repair put
them there and revision 2's path read -25.1 ps in flat timing.

Failed runs
-----------

- Synthesis with every unit kept in place (set_keep_hierarchy -in_place on the
  channel's eleven and the estimator's six units) missed the clock by 107 to
  133 ps in the channel and 26 to 28 ps in the estimator by its estimate, and
  with the capture ring alone kept in place the 1.2 and 1.4 texts still gave
  53,627 and 54,493 channel cells at medium effort (missing the clock by 66
  and 42 ps). Keeping units apart does not hold the flat draw still, and was
  dropped.
- Four medium draws (best kept) left the channel at 56,567 cells (63.5%,
  computed from its cell area). One high-effort draw left it at 55,446 cells (63.03%, computed).
  Four high-effort draws of the estimator started it at 60.97% at the
  floorplan, under its check. Maximum effort gave the channel the same build
  as high effort.
- A copy of the cube and square terms in the corrector for each tap that reads
  them (one register for six products before), synthesized at medium effort,
  added 155 registers and left the corrector's products nearly as large (cube
  products 3,828 and 3,833 cells against 4,286 and 4,290), so the RTL was not
  changed.
- The first alignment of the partitions' clocks took each partition at the
  middle of its view's shortest and longest insertion. The estimator's
  registers then came 23 ps before the top's in flat timing, since few of its
  registers are late. Timing the alignment on global routes in the clock tree
  stage put the top's registers at 458 ps, against 436 ps by placement
  estimates and 403 ps on extracted wires, and that run was stopped. The ECO stage's sizing on extracted wires and the
  views' own mean arrival replaced both.
- With the partitions aligned, flat timing failed setup at SS: the top's cfg
  input ports at -4.0 ps, and revision 2's hop_profile path at -55.1 ps. The
  first came from the flat reference register's derated clock path (see The
  top's clock arrival), the second from that and from a hold delay cell at
  the top on the hop nets, both mended above.
- Plain port buffers on every input and output of every level
  (buffer_ports -buffer_cell) made the channels' inputs fast, the top padded
  them for hold, and flat timing read a register-bus input of u_chan3 at -6.9
  ps. Only the channel's hop ports keep plain buffers.
- Revision 2's patch on the first bases: it stopped at profile 2's write
  select, then the coefficient writes missed by 30.8 ps through the reset net,
  then the hop_profile path missed by 21.7, 26.9 and 57.5 ps (nearest leaf,
  another spare on it, and the register by the port buffer with the second
  level left 10 um away), and five more runs read its setup from -6.2 to
  +8.7 ps and hold at FF from -10.1 to +2.7 ps by the flow's timer, before the
  changes listed above.
- The channel's base after the grid change first left its hop_profile[0]
  port buffer as a hold delay cell (80 ps), and revision 2's ECO route then
  stopped on one slew violation.

Power
-----

The sustained workload at SS (top_workload), from the sign-off power check of
each level, with each partition counted in the top with the power of its own
run. The SRAM views are typical only, so these are estimates.

.. list-table:: Power per level at SS, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.3
     - Release 1.4
     - Change
   * - dpd_channel, each of four
     - 31.32
     - 31.41
     - +0.09
   * - dpd_estimator
     - 15.12
     - 15.16
     - +0.04
   * - the top's own cells
     - 13.25
     - 12.56
     - -0.69
   * - alphecca_dpd, whole block
     - 153.65
     - 153.35
     - -0.30
   * - revision 2: dpd_channel_eco, each of four
     - 31.33
     - 31.42
     - +0.09
   * - revision 2: alphecca_dpd_eco, whole block
     - 153.75
     - 153.46
     - -0.29

The whole block stays under the top's goal of 160 mW and under release 1.3's
153.7 mW. The top's own cells draw 0.69 mW less, with 982 fewer cells, most of
them hold buffers (834 fewer). The channel draws 0.09 mW more with 3,740 fewer
cells as placed. Its wires are 2.5% longer (331,810 um against 323,682 um),
with the two straps added to its grid; the split of its power was not traced
further.

Sign-off
--------

Whole runs with ``--record``, one at a time, on the layouts of commit
78b67c6, the last change to a flow script (the partitions with five jobs,
the tops with ten):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Level
     - Verdict
     - Setup at SS
     - Hold
     - Power at SS
     - IR drop, VDD and VSS
   * - dpd_channel
     - SIGNOFF PASS
     - +33.9 ps
     - +9.8 ps
     - 31.41 mW
     - 0.999%, 0.822%
   * - dpd_estimator
     - SIGNOFF PASS
     - +30.9 ps
     - +9.9 ps
     - 15.16 mW
     - 0.521%, 0.609%
   * - alphecca_dpd
     - SIGNOFF PASS
     - +6.2 ps
     - +10.4 ps
     - 153.35 mW
     - 0.419%, 0.474%
   * - dpd_channel_eco
     - SIGNOFF PASS
     - +11.9 ps
     - +9.8 ps
     - 31.42 mW
     - 1.0002%, 0.825%
   * - alphecca_dpd_eco
     - SIGNOFF PASS
     - +6.2 ps
     - +10.4 ps
     - 153.46 mW
     - 0.419%, 0.474%

The top's least setup slack is on the cfg_out_ready input port into the
decoder's queue (+6.2 ps, against +16.2 ps in release 1.3), whose budget
counts from the mean arrival of the top's registers, now 3.7 ps later than in
1.3. Revision 2's channel is limited by the hop_profile[0] path into
hop_plain. The mutant draws leave the known survivors: the channel's three
(runs/mutants.rst), the estimator's two partial-product bits and, in the
control class, retry_valid stuck at 0 in its feedback ring, and the top's
survivor 96, which ``make check-retry-proof`` proves equivalent. The worst
slew at the top is 190 ps at SS (rebuffer1586/A).

Checks
------

``make -k -j3 checks checks-eco`` on the same layouts passed: scan shift
through all 46 chains of the top and the 8 of each partition, the four-state
reset check at every level, equivalence of every level's last netlist with
its RTL (both revisions), flat timing at SS and FF on both revisions, the NCO
loop's 80 registers under one branch (clknet_4_11__f_clk_tx) in both
revisions, the SRAM gates' assertion seen failing on sources whose gates never
close, and the proof of the top's surviving mutant with its check mutant
seen failing. The IR runs with at least 3 mW for each SRAM sum to VDD 1.486%
and VSS 1.441% in revision 1 (channel 0.999% + top 0.487%, channel 0.832% +
top 0.608%) and VDD 1.488% and VSS 1.441% (channel 1.000% + top 0.487%, channel 0.832% + top 0.609%) in revision 2, against 2.0% per rail. The IR
check of revision 2's top first stopped because it ran while the channel's
own sign-off run was emptying its folder, and was run again after it.

Flat timing, one corner a session, with the port reference at the mean clock
arrival: revision 1 setup +23.0 ps and hold +21.9 ps at SS, hold +10.0 ps at
FF; revision 2 setup +14.8 ps, hold +21.9 ps at SS and +10.0 ps at FF.

Release run
-----------

Release 1.4 is commit 5af95f9. One ``make release SIGNOFF_JOBS=10`` from a fresh
clone of it, laid out as the project's own checkout with the locked folder
beside it and an empty build folder, ended with status 0 in 5,167 s: SIGNOFF
PASS at dpd_channel (+33.9 / +9.8 ps), dpd_estimator (+30.9 / +9.9 ps),
alphecca_dpd (+6.2 / +10.4 ps, 153.35 mW), dpd_channel_eco (+11.9 / +9.8 ps)
and alphecca_dpd_eco (+6.2 / +10.4 ps, 153.46 mW) under the release bars, with
the lock and record checks judged, and ``make checks`` and ``make checks-eco``
passed in the same run. All five rebuilt GDS files equal the working tree's
signed-off ones (SHA-256). The ten sign-off jobs are a setting of the run, not
of the design: layouts are built at the thread counts that the Makefile pins.
A run of .ci/run from a fresh clone of 5af95f9 with only the system directories on
PATH and an empty HOME passed in 1,159 s beside the release run.

Before and after
----------------

.. list-table:: Release 1.3 against release 1.4
   :header-rows: 1
   :widths: 18 14 17 17 17 17

   * - Target
     - Specification
     - 1.3, revision 1
     - 1.4, revision 1
     - 1.4, revision 2
     - Run of 1.4
   * - sustained power at SS, whole block
     - at most 160 mW, and no more than release 1.3 (release 1.4)
     - 153.7 mW
     - 153.35 mW
     - 153.46 mW
     - sign-off power check, goal of the top's configurations
   * - power per level: A / B / top's own
     - none given
     - 31.3 / 15.1 / 13.3 mW
     - 31.4 / 15.2 / 12.56 mW
     - 31.42 / B as revision 1 / as revision 1
     - sign-off; SRAM views typical only, so estimates
   * - sustained samples per cycle per channel
     - 4
     - 4.0
     - 4.0
     - 4.0, with continuous hops
     - sign-off bench: top_workload, top_continuous_workload
   * - sample-to-DAC latency
     - at most 16 cycles, equal on every channel
     - 14 on every channel
     - 14 on every channel
     - 14 on every channel
     - same runs
   * - estimator iteration, longest block
     - at most 1,100 cycles
     - 1,055 in the workload
     - 1,055 in the workload
     - 1,055 in the workload
     - sign-off bench
   * - starting utilization at the floorplan, A / B
     - 63% / 62%, each within one point
     - 64.4% / 62.5%
     - 62.7% / 61.7%
     - as revision 1 (metal only)
     - scripts/check_floorplan.py: cells, taps and SRAMs over the core
   * - setup slack at SS, A / B / top
     - at least 0
     - +32.0 / +30.8 / +16.2 ps
     - +33.9 / +30.9 / +6.2 ps
     - +11.9 / B as revision 1 / +6.2 ps
     - sign-off
   * - hold slack, A / B / top
     - at least 0
     - +9.9 / +10.4 / +12.9 ps
     - +9.8 / +9.9 / +10.4 ps
     - +9.8 / B as revision 1 / +10.4 ps
     - sign-off
   * - the top's hold repair margin, hold buffers it inserted
     - none given
     - 20 ps, 2,337
     - 10 ps, 1,503
     - as revision 1
     - flow settings and stage logs
   * - the top's registers against the block's mean clock arrival at SS
     - none given (port budgets count from the mean)
     - +22.9 ps (partitions' registers 13 to 43 ps earlier)
     - -0.1 ps
     - as revision 1
     - scripts/clock_groups.tcl, flat
   * - electrical (slew, load)
     - within the library's limits
     - met (top: worst slew 185.7 ps at SS)
     - met (top: worst slew 190 ps at SS)
     - met
     - sign-off
   * - NCO loop, worst setup path at SS
     - at least 0, no register in the loop; at least release 1.0's +40.9 ps (release 1.4)
     - +43.5 ps, all 80 registers under one branch
     - +40.4 ps, all 80 registers under one branch (not met, in signoff/pending)
     - +41.8 ps after the patch
     - the ECO's loop reports (flow's timer); scripts/loop_clock.tcl
   * - static IR drop, A / B / top (VDD, VSS), workload's own power
     - 1.2% / 1.2% / 0.8%; A at most 1.0% (release 1.4)
     - 1.19, 0.76% / 0.58, 0.63% / 0.39, 0.47%
     - 0.999, 0.82% / 0.52, 0.61% / 0.42, 0.47%
     - A 1.0002, 0.83% (over the 1.0% asked, in signoff/pending) / B as revision 1 / top 0.42, 0.47%
     - sign-off
   * - static IR drop, partition plus top, 3 mW or more per SRAM
     - 2.0% per rail
     - VDD 1.70%, VSS 1.36%
     - VDD 1.49%, VSS 1.44% (A 0.999 + top 0.487, A 0.832 + top 0.608)
     - VDD 1.49%, VSS 1.44% (A 1.000 + top 0.487, A 0.832 + top 0.609)
     - make checks and checks-eco (IR runs with the SRAM floor)
   * - flat timing across the hierarchy, one corner a session
     - no negative slack
     - setup +6.8 ps (SS), hold +5.8 (SS), +9.7 (FF), from the register nearest the mean
     - setup +23.0 ps (SS), hold +21.9 (SS), +10.0 (FF), from the mean itself
     - setup +14.8 ps (SS), hold +21.9 (SS), +10.0 (FF)
     - same checks
   * - SLVT share per level
     - at most 28%
     - A 20.0%, B 15.2%, top 25.6%
     - A 22.0%, B 14.9%, top 23.8%
     - A 21.9%, top as revision 1
     - flow reports
   * - cells as placed, logic (spares apart)
     - about 340,000
     - 4 x 64,223 + 64,402 + 14,418 = 335,712
     - 4 x 60,483 + 63,704 + 13,436 = 319,072
     - 4 x 60,554 + 63,704 + 13,436 = 319,356
     - flow reports
   * - spare cells
     - about 1% of each level's cells
     - 4 x 920 + 660 + 450 = 4,790
     - 4 x 920 + 680 + 459 = 4,819
     - 4 x 849 + 680 + 459 = 4,535
     - flow reports
   * - ECO in each channel
     - at most 300 cells from spares or rewired
     - 67 from spares and 80 rewired; 137 nets rerouted (1.3, revision 2)
     -
     - 70 from spares and 75 rewired; 0 added, removed, moved or resized; 134 nets rerouted, no other
     - frozen check of dpd_channel_eco, the patch's report
   * - masks that revision 2 changes
     - none given
     - M1 to M6, V1 to V5 (1.3, revision 2)
     -
     - M1 to M6, V1 to V5
     - make eco-masks
   * - spare flops beyond 26 um of a clock leaf, top
     - none (design review, W2)
     - 0 of 102, at most 14.0 um
     - 0 of 102, at most 15.7 um
     - as revision 1
     - make spare-leaves
   * - equivalence with the RTL
     - proved
     - every level
     - every level
     - the ECO channel and the top with it, with the patched RTL
     - sign-off equiv and rtl, make checks and checks-eco
   * - die
     - 1.6:1
     - 448.304 x 280.190 um
     - the same outline
     - the same outline
     - top floorplan
   * - mutants caught, every level
     - 26 of 30, 14 of 20
     - A 28 and 19, B 28 and 19, top 30 and 19
     - A 28 and 19, B 28 and 19, top 30 and 19 (the survivor proved equivalent)
     - A 28 and 19, top 30 and 19
     - sign-off; the top's survivor proved equivalent (make check-retry-proof)
   * - line and branch coverage
     - 90%
     - A 99.7% and 99.8%, B 99.1% and 98.2%, top 99.7% and 99.5%
     - A 99.7% and 99.8%, B 99.1% and 98.2%, top 99.7% and 99.5%
     - A 99.7% and 99.8%, top 99.7% and 99.5%
     - sign-off
