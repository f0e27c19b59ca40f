Partition utilization against routability
=========================================

The specification starts partition A at 63% and B at 62% utilization
(standard cells, taps and macros over the core, the sign-off figure's
definition). Both partitions were floorplanned there first, and neither
routed. The logic is dominated by split multipliers (mixer, squares, cubes
and 24 coefficient products in A, 36 products and the alignment filter in
B), whose partial products are short but many, and signal routing is
limited to M2 to M6 inside a partition.

Runs
----

All runs are of the RTL at or after commit 1bccdda, 709 ps, SS corner, with
scan flops and clock gates, on 2026-12-23. Slack figures are the flow's own
stage reports (5% derates, uncertainty).

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 14 14 30

   * - Level
     - Utilization
     - Global route
     - WNS after global route
     - Router violations
     - Outcome
   * - A
     - 62%
     - 71% of the die over capacity, up to 152%
     - -381.8 ps (TNS -204,854)
     - 18,975
     - not routable; repair could not recover the detours
   * - B
     - 62%
     - overflow
     - -384.5 ps (TNS -151,988)
     - not routed
     - as A
   * - A
     - 55%
     - 50% of the die over capacity, up to 147%
     - -295.6 ps
     - 45,323 after three passes
     - not routable
   * - A
     - 50%
     - overflow of 8,563 left to the incremental router
     - -135.9 ps, 0.5 ps after repair
     - 0
     - routed clean, setup +17.8 ps, hold +9.7 ps (trial settings, not committed)
   * - A
     - 45%
     - no overflow
     - met
     - 9, then 0
     - routed clean; the sign-off trial below was made on it

Lines from the 62% run of A::

    [WARNING GRT-9012] 71% of the die asks for more than detailed routing can fill,
      up to 152% near (58.1, 165.3) um.
    global_route: setup -381.8 tns -204854.0 hold 1.7 cells 64967 slvt 20.0%

The worst paths after global routing were long detours, for example from a
profile's start-phase register to the NCO phase register through two
minimum inverters driving 12 fF each (257 ps and 332 ps).

Diagnosis and decision
----------------------

The congestion was spread over the whole logic area, not at the SRAM column
or the pins, so neither a keep-out nor a pin move could cure it. Three
attempts at or toward the specified utilization failed (62%, 55% for A, 62%
for B). The partitions were therefore laid out at about 45% (A 90.72 x
247.86 um, B 97.2 x 247.86 um), the highest utilization that had routed with
the committed settings, and the miss stands in signoff/pending. The 50% run
shows that A routes there with uniform layer adjustments, which is the next
step toward the target.
