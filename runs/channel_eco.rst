Revision 2 of the channel: the continuous-phase ECO
===================================================

This record is the ECO of releases 1.0 and 1.1. From release 1.2 on,
revision 2 is a metal-only change on spare cells, recorded in
runs/release_1_2.rst.

Revision 2 of dpd_channel is built by eco/eco.mk on the signed-off database
of revision 1 (build/dpd_channel/final.odb, as make rebuilds it). The patch
eco/continuous_phase.patch is applied to a copy of the sources in
build/eco/src, the copy is synthesized with the channel's own script and
settings (build/dpd_channel_eco/synth.v), and three layout stages follow:
patch, route and finish, then the GDS merge, the views at SS, TT and FF and
the hand-off set in build/dpd_channel_eco/views. The figures below are from
the runs of 2026-12-24 with THREADS=6.

Approach
--------

eco/netlist_patch.py simulates the placed netlist (final.v) and the new
synthesis with the same 16,384 random values on every port and register,
with cell functions from the kit's Liberty. A net of the new netlist is taken
from the placed design where a net there has the same signature and depends
on the same registers and ports; everything else in the fan-in of a changed
register is copied. The RTL only swaps hop for load_start as the select of
the phase multiplexer, so the script also simulates the placed netlist with
load_start in place of hop and rebuilds the phase registers' inputs from the
placed gates themselves. A gate that loses every load takes the place of its
copy, so the 48 phase multiplexers keep their cells and sites and only their
select pins move to the new load_start tree. The script then checks the
patched netlist against the new synthesis by simulation with other values.

The patch stage removes the fill, applies the edits with odb, legalizes with
every other cell LOCKED and writes patched.odb. The route stage reconnects
the pins of the touched nets inside an incremental global route, destroys
their wires, routes them in detail and repairs the last misses on extracted
wires with only new and changed cells free. The finish stage is the
channel's own (flow/finish.tcl on the ECO's folder).

.. list-table:: Changes against the signed-off channel
   :header-rows: 1
   :widths: 40 15 45

   * - Change
     - Cells
     - Where
   * - new registers
     - 5
     - load_start on the spare flop spare_14_14 (renamed), clocked from
       clknet_leaf_25_clk_tx like hop; the four profile_continuous flops as
       new SDFHx1 cells, each on a leaf of its profile's gated clock
   * - gates rewired in place
     - 76
     - 73 of them in u_loop (the phase multiplexers), 99 pins in all
   * - spare gates used
     - 4
     - spare_14_5, spare_15_5, spare_17_5 (INVx1), spare_17_0 (NAND2xp5)
   * - cells added by the patch
     - 85
     - 4 flops, 17 copies of placed gates between hop and the
       multiplexers (buffers and the gates that merge the reset), now fed
       from load_start, and 64 gates of load_start, the continuous bits and
       readback bit 0
   * - cells removed
     - 26
     - the old readback logic of bit 0
   * - cells added by the repair
     - 21
     - 18 hold buffers, 3 slew buffers
   * - cells resized or moved by the repair
     - 7
     - among them the hop_profile input buffer (BUFx2 to BUFx3)

No signed-off cell was moved by the patch stage (patch.rpt: 0 moved, 0
resized). Each new register breaks one scan link between two registers of
its own clock net, so the chain count and the lock-up latches are unchanged.
237 nets were touched and 235 routed again, with 0 router violations.

Timing
------

.. list-table:: Before and after the ECO, in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision 1
     - Revision 2
     - Source
   * - NCO loop setup at SS, u_loop.phase[2] to u_loop.phase[32]
     - +40.9
     - +40.5
     - loop_before.rpt, loop_after.rpt
   * - NCO loop hold at FF, u_loop.phase[0] to u_loop.phase[1] (scan link)
     - +11.3
     - +11.3
     - same
   * - partition setup at SS, flow extraction
     - +22.3
     - +5.6
     - base_final.rpt, final.rpt
   * - partition hold at SS and FF, flow extraction
     - +25.3, +9.5
     - +25.3, +9.5
     - same
   * - setup at SS, sign-off
     - +28.3
     - +13.8
     - sign-off of 8b959b6; build/signoff/h2_eco
   * - hold at FF, sign-off
     - +9.3
     - +9.3
     - same

The loop keeps its cells, so its worst path is the same and 0.4 ps slower
from the changed select loads. The partition's worst setup path is new:
hop_profile[1] through the input buffer and three gates into load_start,
which has the port's 385 ps budget. After the first route it missed by
79.3 ps, because the load_start logic had been placed halfway to the profile
registers; each copied cell is now held towards the register that it serves,
and the repair closed the rest::

    eco_routed: setup -79.3 tns -212.4 hold 9.5 cells 61059 slvt 21.2%
    eco: repair added 21 cells and resized or moved 7
    final: setup 5.6 tns 0.0 hold 9.5 cells 61080 slvt 21.2%

``signoff run signoff/dpd_channel_eco.toml --only slack,electrical -j 4``
passed (slack 36 of 36, electrical 13 of 13). The flow's check of the
layout (scripts/check_flow.tcl on build/dpd_channel_eco) passed 12 of 12.

Equivalence
-----------

The project's equivalence check (``make check-eqcheck-eco``) proved final.v equal to the patched RTL in
24 s. The first patched netlist failed it (no answer after 864 s). A
netlist-to-netlist run of the same tool against synth.v then found a
difference at the data of the four profile_continuous registers. The script
had taken the reset for those registers from a net that also carried the
register-address decode of the readback path, which matched the reset in
every random pattern because the decode is true for one address in 2^16.
Matches now also need the same registers and ports behind both nets, and
that run then passed (mode settled, scan_en and test_mode held at 0).

The script's own comparison by simulation (patch_verify.log and
final_verify.log, 0 of 8,345 endpoints different) cannot see such rare
differences, and the proof rests on the equivalence check alone. Given the
signed-off netlist in place of the patched one, that comparison fails with 5
endpoints missing and 49 different.

A second run of the patch, route and finish stages from the same inputs gave
the same final.def and final.v, byte for byte.

Not run
-------

The whole sign-off of revision 2, its frozen, equiv, placement, routing,
antenna, IR, DRC and LVS checks, the netlist bench, the scan shift
simulation through the new links and flat timing of the top with this
channel were not run for this record.
