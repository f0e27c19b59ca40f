Integration notes
=================

Alphecca-DPD is delivered as one hard block, alphecca_dpd, in ASAP7, for a
4T4R transceiver. It drives four DACs at 5.64 GS/s each from four complex
baseband streams, adapts its predistortion from one feedback receiver, and
carries the receive path's 512-bit bus from its south edge to its north edge.
Two revisions are delivered, the base revision and the revision with
continuous-phase hops, with the same outline, pins and views.

Outline and pins
----------------

The outline is a 1.6:1 rectangle with its wide side north, about 448 x 280 um
in the first estimate. Its final size is not yet measured. The block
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

The chip needs no relation between the clocks. The resets are asserted
asynchronously, released through synchronizers inside the block, and may be
applied alone, together or in either order. The clock insertion delay of each
clock, from the pin to the registers, is stated in the block's Liberty, and
the chip's tree must balance against it.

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
   * - power in the sustained workload
     - not yet measured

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

The chain lengths are written with the scan definition of each revision.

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
