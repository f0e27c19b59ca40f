Integration notes
=================

Alphecca-DPD is delivered as one hard block, alphecca_dpd, in ASAP7, for a
4T4R transceiver. It drives four DACs at 5.64 GS/s each from four complex
baseband streams, adapts its predistortion from one feedback receiver, and
carries the receive path's 512-bit bus from its south edge to its north edge.
Two revisions are delivered, revision 1 (the base) and revision 2, which adds
continuous-phase hops. Both have the same outline, pins, supply straps and
views, and the chip can take either without other change.

Revisions
---------

Revision 2 changes only the channel partition, by a functional ECO on its
signed-off layout. Each channel gains the continuous-phase bit of its four hop
profiles (PROF_CTRL_p[0], read/write) and one register that selects the phase
load of a hop. The estimator and the top's own layout are those of revision 1,
and the four channel copies remain one layout. The ECO is a metal-only change:
its cells are spares of the base, so the channel's base layers (every layer up
to V0, the threshold layers included) are those of revision 1, and only M1 to
M6 and V1 to V5 differ. It keeps the channel's ports, pins, outline, placement
and clock tree, and its new registers join existing clock leaves and scan
chains, so the scan chain count and pins are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision 1
     - Revision 2
   * - PROF_CTRL_p[0]
     - reserved, reads 0
     - continuous phase, read/write, reset to 0
   * - dpd_channel GDS, Liberty, netlist, SPEF
     - build/dpd_channel/
     - build/dpd_channel_eco/ (new metal and vias, new timing)
   * - dpd_channel LEF
     - build/dpd_channel/views/
     - equal in outline, pins and obstructions
   * - alphecca_dpd GDS
     - build/alphecca_dpd/views/
     - build/alphecca_dpd_eco/views/ (the ECO channel merged in)
   * - alphecca_dpd Liberty
     - build/alphecca_dpd/views/
     - build/alphecca_dpd_eco/views/ (timed with the ECO channel)
   * - alphecca_dpd LEF, netlist, SPEF, SDC
     - build/alphecca_dpd/views/
     - the same files
   * - dpd_estimator views
     - build/dpd_estimator/views/
     - the same files
   * - scan chain lengths
     - as traced in revision 1's netlists
     - five more flops on the channel's chains in each copy
   * - names of the new registers in the channel netlist
     - spare flops, unused
     - the spare names kept, listed with their registers in
       build/dpd_channel_eco/aliases.txt

What the chip must provide
--------------------------

* clk_tx at 1.41 GHz and clk_rx at 1.2 GHz, asynchronous to each other, both
  at 100 MHz in scan shift, balanced against the insertion delays that the
  Liberty views state.
* rst_tx_n and rst_rx_n low for at least 32 clk_tx and 4 clk_rx cycles.
* test_mode and scan_en held at 0 in functional mode.
* M8 crossings of every M7 supply strap, with a via at each crossing, at a
  pitch of 14.4 um or less along each strap, the first within 2.4 um of the
  south edge.
* A supply whose own drop above M7 leaves the block its 2% per rail. The
  block takes 1.2% in a partition plus 0.8% in the top.
* Port timing as in the top's constraints below, with each pin driven and
  loaded as a BUFx2_ASAP7_75t_R with 5 fF.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with its wide side north, 448.304 x 280.190
um. The block
routes on M1 to M7, with its supply pins on M7, and leaves M8 and above to the
chip.

.. list-table::
   :header-rows: 1
   :widths: 12 43 15 30

   * - Edge
     - Ports
     - Layer
     - Placement
   * - north
     - smp0 to smp3, hop0 to hop3
     - M5
     - each pin directly above the channel pin it feeds
   * - north
     - cfg_in, cfg_out
     - M5
     - above the channel between u_chan1 and u_chan2
   * - north
     - rxp_out_data, rxp_out_valid
     - M7
     - bit i at the same x as bit i of rxp_in
   * - north
     - clk_tx
     - M5
     - centre
   * - south
     - dac0 to dac3
     - M5
     - each pin directly below the channel pin that drives it
   * - south
     - rxp_in_data, rxp_in_valid
     - M7
     - bit i at the same x as bit i of rxp_out
   * - south
     - clk_rx
     - M5
     - centre
   * - east
     - fb_data, fb_valid, fb_trigger
     - M4
     - level with the estimator's pins
   * - west
     - rst_tx_n, test_mode, scan_en, scan chains 0 to 43 and 45
     - M4
     - beside the north band
   * - west
     - rst_rx_n, scan chain 44
     - M4
     - beside the south band

The receive bus passes straight through. The chip should route rxp_in and
rxp_out vertically at the pins' x so that the bus crosses the block without a
jog.

The port names, widths, formats and budgets are given in the interface
document. Budgets count from the mean arrival of the block's own clock at its
registers. The pins are driven and loaded as a BUFx2_ASAP7_75t_R with 5 fF.

Port budgets
------------

The top's constraints give the chip's share of each path at the top pins.
Each partition was closed against the budgets at its own pins below, which
add the top's port buffers and wires to the top pin's figure, or give the top
0.4 of the period where a partition port meets a register of the top. Both
revisions use the same budgets. Times are maximum delays in ps, counted from
the mean clock arrival at the registers, and every minimum is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Top pin
     - Partition pin
     - Path at the top
   * - smp_data, smp_valid (A)
     - in 285
     - in 350
     - port buffer and north-band wire, 65 ps
   * - hop_strobe, hop_profile (A)
     - in 320
     - in 385
     - port buffer and north-band wire, 65 ps
   * - dac_data (A)
     - out 355
     - out 385
     - port buffer and south-band wire, 30 ps
   * - fb_data, fb_valid, fb_trigger (B)
     - in 320
     - in 385
     - port buffer and east-strip wire, 65 ps
   * - cfg_in, cfg_out (top only)
     - in 390, out 390
     -
     - the packet decoder's registers
   * - rxp_in, rxp_out (top only)
     - in 375, out 375 (clk_rx)
     -
     - the pass-through's two stages
   * - reg_req, est, rb, reg_rsp, rst_n (A, B)
     -
     - in or out 283.6
     - a register of the top, which takes 0.4 of the period
   * - scan_in, scan_out in functional mode (A, B)
     - 71 (clk_tx), 83 (clk_rx)
     - 283.6
     - the chains run straight from the top pins
   * - test_mode, scan_en (A, B)
     - static, not timed
     - static, not timed
     - held by case analysis in both modes
   * - rst_tx_n, rst_rx_n in scan shift
     - 10,000
     -
     - the pins drive the reset registers directly
   * - every other port in scan shift
     - 4,000
     - 4,000
     - 0.4 of the 100 MHz period

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Frequency
     - Notes
   * - clk_tx
     - 1.41 GHz, 100 MHz in shift
     - every port but the receive bus and chains 44 and 45
   * - clk_rx
     - 1.2 GHz, 100 MHz in shift
     - asynchronous to clk_tx, receive bus and chains 44 and 45
   * - rst_tx_n
     - asynchronous
     - low for at least 32 clk_tx cycles
   * - rst_rx_n
     - asynchronous
     - low for at least 4 clk_rx cycles

The chip needs no relation between the clocks. Either clock may stop low
between two of its edges and start again. Its domain then pauses, and the
other runs on. The resets are asserted
asynchronously, released through synchronizers inside the block, and may be
applied alone, together or in either order. The clock insertion delay of each
clock, from the pin to the registers, is stated in the block's Liberty, and
the chip's tree must balance against it.

Clock gates inside the block: from release 1.3 each of the 20 SRAMs is clocked
through a clock gate of its own (ICGx5_ASAP7_75t_L), besides the gates of
release 1.2 on register groups, all on clk_tx and all inside the partitions.
The chip sees none of them at a pin: its tree ends at clk_tx, and the
insertion delays in the Liberty views include the gated branches. Every gate is
held open while test_mode or scan_en is 1 and during a clk_tx reset, so scan
shift and capture and the reset see every edge, as before. A gate's enable is
that bank's chip enable of the same cycle; the SRAMs' contents, ports and
timing at the block's pins are those of release 1.2.

Power
-----

The block has one supply and one ground, VDD and VSS, at 0.7 V nominal and
0.63 V at the slow corner. Its power pins are M7 straps over the whole die,
0.544 um wide, one VDD and one VSS strap in every 9.6 um. Counted from the west
edge of u_chan0, VDD straps stand at 4.896 um and VSS straps at 5.696 um modulo
9.6 um. The chip's supply layer (M8, horizontal) must cross every strap, with
a via at each crossing, at a vertical pitch no larger than the one the block's
IR figure assumes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - M7 strap pitch, each net
     - 9.6 um
   * - largest pitch of the chip's M8 crossings along each strap
     - 14.4 um, the first within 2.4 um of the south edge
   * - static IR drop inside the block, fed at those crossings
     - 2.0% of the supply at most (1.2% in a partition plus 0.8% in the top)
   * - power in the sustained workload at SS
     - 153.35 mW (release 1.4, revision 1 sign-off run; 153.7 mW in release
       1.3, 215.3 mW in release 1.2), an estimate because the SRAM views are
       typical only. The 20
       SRAMs' clocks are gated by their banks' chip enables, so the figure
       follows how often the rings are written and read: a register read
       streaming a ring during a capture can bring a macro to about 2.6 mW,
       and the IR figure assumes 3 mW for every SRAM

The block's IR figure covers the drop from the crossings to every cell. The
drop in the chip's own grid above M7 comes on top of it.

Scan
----

The block has 46 scan chains with scan_in[45:0] and scan_out[45:0] on the
west edge. Shift runs at 100 MHz with test_mode and scan_en held at 1. Chains 0
to 43 shift on clk_tx and chains 44 and 45 on clk_rx, both at 100 MHz. In
functional mode test_mode and scan_en must be held at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 31
     - clk_tx
     - u_chanK holds chains 8K to 8K+7
   * - 32 to 39
     - clk_tx
     - estimator
   * - 40 to 43
     - clk_tx
     - top clk_tx flops
   * - 44, 45
     - clk_rx
     - top clk_rx flops

No scan definition file is delivered. The chains are traced from each
revision's netlists, as the scan shift check of ``make checks`` and ``make
checks-eco`` does, and the order within a chain follows placement.

Hand-off views
--------------

Every level is delivered with the views below, for both revisions. The
partitions' views are the abstracts that the top was built and timed with.
LEVEL is dpd_channel, dpd_estimator or alphecca_dpd, and every path is under
build/LEVEL of a checkout.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - File
     - Contents
   * - GDS
     - views/LEVEL.gds
     - the layout, with the SRAMs, and at the top the partitions, merged in
   * - LEF
     - views/LEVEL.lef
     - the abstract: outline, pins and obstructions
   * - Liberty
     - views/LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - timing views at the slow, typical and fast corners
   * - netlist
     - final.v
     - the final Verilog netlist
   * - SPEF
     - final.spef
     - parasitics extracted with the kit's extraction rules
   * - SDC
     - constraints/LEVEL_func.sdc, constraints/LEVEL_shift.sdc in the
       repository
     - constraints of the functional and shift modes

``make views-LEVEL`` builds a level's GDS, LEF and Liberty views, and with
them the netlist and SPEF, from a clean checkout and the installed tools.
``make all`` builds the views of every level. The stages can also be run one
at a time as synth-LEVEL, floorplan-LEVEL, place-LEVEL, cts-LEVEL,
route-LEVEL, finish-LEVEL and gds-LEVEL. The top needs the partitions' views,
so they are built first. The SRAM views are the kit's fakeram_256x64, whose
Liberty is typical only, so timing and power figures that rest on it are
estimates.

Each Liberty view is written in a session of its own with only its corner's
libraries loaded, so that the fast view carries fast clock-to-output times;
its corner's figures differ as expected (the channel's first clock-to-output
entry reads 399 ps at SS, 284 ps at TT and 221 ps at FF). The view is written
from the level's functional constraints without their input driving cells,
since the top drives the pins itself and a driving cell on the clock pin
would count into every arc. Before that was so, the views were written with
the BUFx2 driving cell in place (set_drive could not take it off); a make
views with the driving cells left out, on the layouts of release 1.1,
rewrote every level's views byte for byte the same, so this router's model
writer had not counted the driver into the views of either release.
