Scan order and the partitions' utilization
==========================================

The estimator did not route at 45% and the first top on final views kept 19
router violations. Both came from the order in which the scan chains were
stitched, and with that fixed both partitions route at the specified starting
utilization.

Estimator at 45% and 37.5%
--------------------------

At 97.2 x 247.86 um (45% at the floorplan) detailed routing of dpd_estimator
fell from 44,203 violations to 13,910 in five iterations and then slowly, as
in the earlier session, which ended near 950. The violations lay in a block of
about 40 x 44 um in the middle of the datapath that holds the products, the
error terms and the accumulators. An even global-route adjustment of 0.25 on
M2 to M6 made it worse (16,818 after the first iteration, setup -319.5 ps at
global route), and the router warned that 47% of the die asked for more tracks
than detailed routing could fill.

At 116.64 um (37.5%) the router ended with one M1 corner-spacing marker among
the feedback port buffers, which a 30.24 um feedback band packed two deep at
the east edge. With a 43.2 um band that layout routed clean (commit 5623ac3):
setup -0.1 ps, mended to +2.9 ps by the ECO stage, and hold +10.8 ps.

The top on final views
----------------------

On those views the top (507.2 x 317.0 um) ended detailed routing with 19
violations, ten of them M7 shorts that ran the full height of a partition::

    Short  net:net536 net:net2865  (216.768, 13.109) - (216.800, 261.227) on M7
    Short  net:net572 net:net2990  (239.424, 13.109) - (239.456, 261.227) on M7

net536 is a repair buffer on the scan link from rxp_out_data[188] (north band)
to the scan input of south_data[182] (south band). Every clk_rx scan link ran
between the two pass-through stages, and the partitions' chains ran up and
down their whole height in the same way.

Cause and fix
-------------

The location order sorted the flops by their position along a band first and
by band only among equal positions (a stable sort applied in the wrong order),
so a chain visited the flops column by column across every band. Commit
279729c sorts by band first. The order now follows the rows, as the scan
section of the specification states.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Level, outline
     - Scan order
     - Global-route setup (ps)
     - Router violations
     - Setup after routing (ps)
     - Hold after routing (ps)
   * - B, 97.2 um (45%)
     - by column
     - -298.0
     - 13,910 after 5 iterations (stopped)
     - not reached
     - not reached
   * - B, 116.64 um (37.5%)
     - by column
     - -57.8
     - 0
     - -1.7 (+2.9 after ECO)
     - +10.8
   * - B, 116.64 um (37.5%)
     - by row
     - -24.1
     - 0
     - +20.0
     - +3.4
   * - B, 71.28 um (61.9%)
     - by row
     - -0.1
     - 0
     - +23.8
     - +10.0
   * - A, 66.96 um (62.6%)
     - by row
     - -10.8
     - 0
     - +25.5
     - +9.6

The first three rows are runs in this tree and the last two trials in scratch
copies of it whose layout inputs equal those of commit 3a00913, which took
their databases over. The slacks are the flow's
own, in its extraction. With the column pitch at 76.8 um the channel's north
edge west of its SRAM column had 86 pin slots for 92 est_ and rb_ pins, which
stopped the first narrow floorplan (PPL-0111), so commit 3a00913 also shares
out that edge again.
