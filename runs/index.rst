Runs
====

Each row is one run of the flow or of the sign-off command on 2026-12-23, 24 or 25.
Slack is the worst at SS for setup and at FF for hold, from the flow's stage
report unless the row names a sign-off run. Area is the standard-cell area
without fill and taps. The records below the table give the cause and fix of
each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 13 9 11 9 11 8 12 9 18

   * - Level, outline
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area, cells
   * - A, 90.72 x 247.86 um (45%), RTL before A1
     - 71360bf
     - final, GDS
     - +19.6
     - 0
     - +10.0
     - none
     - 0
     - 7,902 um^2, 62,997
   * - A, same layout, sign-off trial
     - 71360bf
     - signoff (all checks)
     - +25.8
     - 0
     - +9.9
     - none
     - 0 (1 DRC marker)
     - 7,902 um^2
   * - A, 74.36 x 225.99 um (62%)
     - 1bccdda
     - detailed route
     - -381.8 after global route
     - -204,854
     - +1.7
     - 71% of the die
     - 18,975
     - 64,967 cells
   * - B, 78.08 x 225.99 um (62%)
     - 1bccdda
     - global route
     - -384.5
     - -151,988
     - +0.7
     - yes
     - not routed
     - 70,376 cells
   * - A, 83.02 x 225.99 um (55%)
     - 1bccdda
     - detailed route
     - -295.6 after global route
     - -100,779
     - +6.1
     - 50% of the die
     - 45,323
     - 64,491 cells
   * - A, 91.31 x 225.99 um (50%)
     - 1bccdda
     - detailed route
     - +17.8
     - 0
     - +9.7
     - cleared by the router
     - 0
     - 65,209 cells
   * - A, 90.72 x 247.86 um (45.9%)
     - dd90559
     - final, GDS, views
     - -1.2
     - -4.0
     - +10.6
     - none
     - 0
     - 66,613 cells
   * - A, same layout, sign-off with --record
     - dd90559
     - SIGNOFF PASS
     - +6.7
     - 0
     - +9.8
     - none
     - 0
     - 7,942 um^2, 55,051 synthesized
   * - B, 97.2 x 247.86 um (45%)
     - dd90559
     - detailed route
     - -69.7 after global route repair
     - -54,953
     - +10.0
     - 48% of the die
     - 800 and falling when the session's records were written
     - 70,966 cells
   * - B, 97.2 x 247.86 um (45%), chains by column
     - c5e3063
     - detailed route, stopped
     - -298.0 at global route
     - -145,752
     - +10.0
     - 49% of the die asks for more than it holds
     - 13,910 after 5 iterations
     - 70,966 cells
   * - B, 116.64 x 247.86 um (37.5%), chains by column
     - 5623ac3
     - final, GDS, views
     - -1.7, +2.9 after ECO
     - 0
     - +10.8
     - none
     - 0
     - 71,837 cells
   * - top, 507.192 x 316.995 um, on B of 5623ac3, chains by column
     - 5623ac3
     - detailed route
     - +4.8 after global-route repair
     - 0
     - +10.2
     - none
     - 19 (10 M7 shorts on scan links)
     - 12,111 cells
   * - A, 66.96 x 247.86 um (62.6%), chains by row
     - b0a860b
     - SIGNOFF PASS
     - +28.3
     - 0
     - +9.3
     - none
     - 0
     - 7,565 um^2, 61,000 cells
   * - B, 71.28 x 247.86 um (61.9%), chains by row
     - b0a860b, configuration of a743759
     - SIGNOFF PASS
     - +29.8
     - 0
     - +9.7
     - none
     - 0
     - 7,969 um^2, 64,109 cells
   * - top, 448.304 x 280.190 um, on A and B of b0a860b
     - ea5f164
     - signoff (all checks), FAIL in 5
     - +11.4
     - 0
     - +9.5
     - none
     - 0 (2 markers cleared by the ECO stage)
     - 1,746 um^2, 12,356 cells
   * - A and B, same layouts rebuilt, GDS without dates
     - 203468f
     - SIGNOFF PASS (both)
     - +28.3 / +29.8
     - 0
     - +9.3 / +9.7
     - none
     - 0
     - 61,000 and 64,109 cells
   * - top, bus over the partitions, spaced wires, ECO slew and DAC-port repair
     - bb397e4
     - signoff (all checks), IR open
     - +5.5
     - 0
     - +8.7
     - none
     - 0
     - 12,748 cells
   * - A and B, feed points of the new strap pair
     - 8b959b6
     - SIGNOFF PASS (both)
     - +28.3 / +29.8
     - 0
     - +9.3 / +9.7
     - none
     - 0
     - 61,000 and 64,109 cells
   * - top, strap pair over each partition, fed every 4.8 um, port buffers kept
     - 8b959b6
     - SIGNOFF PASS
     - +6.2
     - 0
     - +9.7
     - none
     - 0
     - 1,884 um^2, 14,144 cells
   * - top, M8 crossing pitch trials 9.6 to 19.2 um (IR only)
     - d891b50
     - sign-off ir
     -
     -
     -
     -
     -
     - VSS 0.629 to 0.797% of 0.8%, 14.4 um chosen
   * - A, revision 2 ECO on the signed-off channel
     - c75e069
     - SIGNOFF PASS
     - +13.8
     - 0
     - +9.3
     - none
     - 0
     - 107 cells added or moved, 61,080 cells
   * - top, revision 2 (base layout, ECO channel views)
     - 4869d1f
     - SIGNOFF PASS
     - +6.2
     - 0
     - +9.7
     - none
     - 0
     - 1,884 um^2, 14,144 cells
   * - every level of both revisions, release 1.0 from a fresh clone
     - 79ad644
     - SIGNOFF PASS (all five, release bars)
     - +6.2 (top)
     - 0
     - +9.3 (A)
     - none
     - 0
     - 322,253 and 322,573 cells
   * - top, first spare grid (224 groups)
     - 6e3a79a
     - final, GDS
     - +14.0
     - 0
     - +9.8
     - none
     - 0
     - 13,822 cells, 2,016 spares
   * - top, band tiles, before the decoder region
     - working tree before 48ed307
     - final, GDS
     - -2.1
     - -11.6
     - +10.5
     - none
     - 0
     - 13,003 cells, 450 spares
   * - every level of both revisions with spares, recorded
     - 61f0a47 (layouts of 48ed307)
     - SIGNOFF PASS (all five)
     - +16.2 (top)
     - 0
     - +6.9 (A)
     - none
     - 0
     - 321,577 and 321,889 cells, 4,810 and 4,658 spares
   * - every level of both revisions, release 1.1 from a fresh clone
     - ee1ea61
     - SIGNOFF PASS (all five, release bars, lock judged)
     - +16.2 (top)
     - 0
     - +6.9 (A)
     - none
     - 0
     - 321,577 and 321,889 cells, 4,810 and 4,658 spares
   * - A revision 2, metal patch trials on the 1.1 base (estimates)
     - working tree before 87eb8ee
     - patch
     - -120.5 (hop_profile to load_start), then -52.6, -51.0
     - 0
     - +3.8
     - none
     - not routed
     - 57 spares, 0 cells added
   * - A revision 2, incremental route of the patched nets
     - working tree before 87eb8ee
     - SIGNOFF PASS (dpd_channel_eco)
     - +30.9
     - 0
     - +5.8
     - none
     - 0 (24 other nets moved)
     - 57 spares, 0 cells added
   * - A revision 2, every other net held
     - 87eb8ee
     - SIGNOFF PASS (dpd_channel_eco), recorded
     - +30.9
     - 0
     - +6.9
     - none
     - 0 (no other net moved)
     - 57 spares, 0 cells added

   * - A and B, synthesis of the 1.2, 1.3 and 1.4 texts at medium and high effort, single and best of four
     - working tree before e783912
     - synthesis
     - 0 to -133 (estimate)
     - not run
     - not run
     - not run
     - not run
     - A 53,058 to 58,390 cells, B 57,034 to 61,339
   * - A revision 2 on the 1.4 base, patch trials
     - working tree before 78b67c6
     - views
     - -57.5 to +8.7 (hop_profile path)
     - 0 to -690
     - -10.1 to +13.3 (FF)
     - none
     - 0 (patched nets only)
     - 65 to 70 spares, 0 cells added
   * - top with the partitions aligned, flat timing before the reference change
     - working tree before f804502
     - final, flat timing
     - -4.0 (rev. 1), -55.1 (rev. 2), flat
     - -11.6, -180.9
     - +21.9 (SS), +10.0 (FF)
     - none
     - 0
     - 13,436 cells, 459 spares
   * - every level of both revisions, release 1.4 candidate, recorded
     - aeeb1aa (layouts of 78b67c6)
     - SIGNOFF PASS (all five)
     - +6.2 (top)
     - 0
     - +9.8 (A)
     - none
     - 0
     - 319,072 and 319,356 cells, 4,819 and 4,535 spares
   * - every level of both revisions, release 1.4 from a fresh clone
     - 5af95f9
     - SIGNOFF PASS (all five, release bars, lock judged)
     - +6.2 (top)
     - 0
     - +9.8 (A)
     - none
     - 0
     - 319,072 and 319,356 cells, 4,819 and 4,535 spares

Records
-------

.. toctree::

   utilization
   channel_signoff_trial
   channel_signoff
   mutants
   scan_order
   partition_signoff
   top_signoff
   top_closure
   top_loose_ends
   channel_eco
   release
   spares
   release_1_1
   release_1_2
   release_1_3
   release_1_4
