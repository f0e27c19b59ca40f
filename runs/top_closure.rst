Closing the top: slew, flat timing, IR share and port buffers
=============================================================

The partitions' layouts stayed as signed off (commit b0a860b; their GDS files
were rebuilt byte for byte once the merge wrote no header dates). Every change
below is in the top's own layout, checked between layouts with the sign-off
command's slack, electrical and ir checks, and with the project's flat timing,
floorplan and flow checks.

Slew on the test_mode fanout
----------------------------

The first whole run (commit ea5f164) found a minimum inverter (_06667_) driving
two gates 87 um apart, 0.80 ns of slew at SS against 0.32 ns. Its input is
test_mode, which the layout's timing holds at 0 in the functional mode, so no
stage ever judged the slew on that net. The ECO stage now counts slew and
load with test_mode free and runs repair_design when anything is over::

    eco: 3 slew and 0 capacitance violations
    _08079_/A1    320.000  808.810 -488.810 (VIOLATED)
    eco: 0 slew and 0 capacitance violations left

Slew on the pass-through wires
------------------------------

The other seven misses (0.34 to 0.39 ns at SS, nearly the same at FF) were the
wires between the two pass-through stages, 250 um each. Two ran down a channel
between partitions on M5 (4.9 kohm, against 3.4 kohm on M7). Sign-off's
parasitics showed the rest with 31 to 40 fF of their 45 fF coupled to one
other bus net on the next track for the whole length. The layout's own timing
read these slews at 0.25 ns, so no repair acted on them. The bus now takes
only the gaps between supply straps that lie wholly over a partition, and
nets that span more than half the die get three times the M7 spacing
(flow/alphecca_dpd_route.tcl). The worst slew then read 0.312 ns, and 0.223 ns
in the signed-off layout (commit 8b959b6).

A rule of double width was tried first. The router drew every segment of
those nets at the default width, and more of them took the channels, so the
worst resistance rose to 6.3 kohm. That attempt was dropped.

Flat timing at the DAC ports
----------------------------

Flat timing read -9.2 ps (TNS -197 ps) at the DAC word ports at SS. The top's
hold repair had put one or two delay cells on 235 of the 256 DAC ports. The
top's port budgets count from the mean clock arrival over its own registers,
while flat timing counts from the mean over every register of the design,
which lies about 57 ps before the channels' DAC registers, and there the same
ports had 74 ps or more of hold slack. The ECO stage now takes such delay cells
off the ports that eco_unpad_ports names, while the top's hold slack stays at
40 ps or more, and keeps one buffer on each port (a delay cell left alone is
swapped for a BUFx2). Flat timing then passed (setup +3.0 ps at SS).

IR share of the top
-------------------

The third whole run (commit bb397e4), the first with both partitions' runs
matching their GDS, read 0.73% on VDD and 0.70% on VSS against the top's
0.6%, at u_chan0's node in the drop analysis::

    fail drop/VDD: 0.73429 % (at most 0.6), 4.63 mV at u_chan0 (66.418, 141.138)
    fail drop/VSS: 0.69841 % (at most 0.6), 4.4 mV at u_chan0 (66.746, 135.826)

The analysis draws each partition's current at the middle of its M6 pins. The
largest currents ran along the 0.288 um M6 pins from the nearest straps, 2.28
um (VDD) and 2.52 um (VSS) from the middle, and along M7 between feed points
9.6 um apart. Halving the feed pitch alone had taken the first run's 0.89% to
0.73%, so both parts counted. VDD and VSS now stand as a pair 0.8 um apart in
every 9.6 um, placed over the middle of each channel copy (0.22 and 1.02 um
from it) and 1.1 to 2.0 um from the estimator's, with the chip's M8 assumed to
cross every 4.8 um (doc/integration.rst). The partitions' feed points moved
with the straps and their layouts did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Straps and feed pitch
     - VDD
     - VSS
     - Run
   * - 2.4 / 7.2 um, fed every 9.6 um
     - 0.73%
     - 0.70%
     - whole run of bb397e4
   * - 4.896 / 6.096 um, fed every 9.6 um
     - below 0.6%
     - 0.67%
     - ir check of the layout before 8b959b6
   * - 4.896 / 6.096 um, fed every 4.8 um
     - 0.49%
     - 0.59%
     - same
   * - 4.896 / 5.696 um, fed every 4.8 um
     - 0.49%
     - 0.54%
     - ir check of 8b959b6

Port buffers
------------

The layout with the new straps lost the buffers of five input ports
(cfg_in_valid, rxp_in_valid and three cfg_in_data bits) to setup repair, and
sign-off's port_buffers item failed on rst_tx_n in the one before. The top now
repairs setup with buffer removal off (keep_buffers), and the ECO stage puts a
BUFx4f on any port left without a buffer, ports held constant by the mode
aside. The top's SLVT share rose to 26.0% of its cells and its sign-off setup
slack to +6.2 ps.
