Release 1.0
===========

Release 1.0 is commit 79ad644. ``make release`` ran once from a fresh clone of
that commit with an empty build folder, from 04:21 to 06:02 UTC on 2026-12-24
(6,024 s), and exited 0. It built every level of both revisions from
synthesis, ran the sign-off command with ``--release`` on each, one whole run
at a time at eight cores, and then ``make checks`` and ``make checks-eco``. The
thread counts were those that the Makefile pins: 7 for the partitions, 8 for
the top and 6 for the channel's ECO.

Every layout rebuilt in the clone equals the one signed off earlier in the
working build byte for byte (final.def and final.gds of dpd_channel,
dpd_estimator, alphecca_dpd and dpd_channel_eco, and each synthesized
netlist), so the release judges the same layouts as runs/signoff.csv.

Closing lines of the sign-off runs::

    SIGNOFF PASS dpd_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_estimator: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dpd_channel_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS alphecca_dpd_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check has no locked folder beside a fresh clone, so it was not
applicable there. ``signoff lock`` in the working tree of the same commit
passed (0 of 5 locked files missing or changed).

.. list-table:: Figures of the run
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Figure
     - dpd_channel
     - dpd_estimator
     - alphecca_dpd
     - dpd_channel_eco
     - alphecca_dpd_eco
   * - setup slack at SS
     - +28.3 ps
     - +29.8 ps
     - +6.2 ps
     - +13.8 ps
     - +6.2 ps
   * - hold slack at FF
     - +9.3 ps
     - +9.7 ps
     - +9.7 ps
     - +9.3 ps
     - +9.7 ps
   * - IR drop VDD, VSS
     - 0.874, 0.794%
     - 0.541, 0.627%
     - 0.592, 0.653%
     - 0.874, 0.794%
     - 0.592, 0.654%
   * - IR limit
     - 1.2%
     - 1.2%
     - 0.8%
     - 1.2%
     - 0.8%
   * - power
     - 43.3 mW
     - 28.0 mW
     - 214.7 mW
     - 43.3 mW
     - 214.8 mW
   * - mutants, all and control
     - 28/30, 19/20
     - 28/30, 19/20
     - 30/30, 19/20
     - 28/30, 19/20
     - 30/30, 19/20
   * - line and branch coverage
     - 99.7, 99.8%
     - 99.1, 98.2%
     - 99.7, 99.5%
     - 99.7, 99.8%
     - 99.7, 99.5%
   * - DRC windows sampled
     - 36 of 175
     - 40 of 200
     - 261 of 1,305
     - 36 of 175
     - 261 of 1,305
   * - markers in rules that stock blocks break, not judged
     - 16,358 in 11
     - 13,238 in 11
     - 94,361 in 15
     - 16,426 in 11
     - 94,441 in 15

The ECO's own figures in the frozen check of dpd_channel_eco: 107 cells added
or moved (limit 300), 4 resized, 27 removed, 351 nets rerouted. The top of
revision 2 changed no cell of its own.

The project's checks, from the same run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - make checks (revision 1)
     - make checks-eco (revision 2)
   * - scan shift
     - every chain, 7,866 flops in a channel, 94 of 94 at the top
     - every chain, 7,871 flops in a channel, 94 of 94 at the top
   * - four-state reset
     - every control output known after reset
     - the same, the five new flops of each copy included
   * - equivalence with the RTL
     - dpd_channel, dpd_estimator, alphecca_dpd proved
     - dpd_channel_eco and alphecca_dpd_eco proved against the patched RTL
   * - flat timing, func mode
     - setup +10.3 ps (SS), hold +14.0 (SS), +9.5 (FF)
     - setup +7.6 ps (SS), hold +14.1 (SS), +9.5 (FF)
   * - IR sum over levels
     - VDD 1.466%, VSS 1.448% of 2.0%
     - VDD 1.466%, VSS 1.448% of 2.0%

Not run in the release: the sign-off command's antenna check (not applicable
on ASAP7) and the rebuilt check (no committed views). The DRC deck judges only
its sampled windows and leaves the markers above unjudged, which no project
check replaces. A run of .ci/run from a fresh clone of the same commit,
with an empty HOME, passed in 1,051 s beside this run.
