# partitions
set block_names {dpd_channel dpd_estimator}

# outline
# The die follows from the partitions' abstracts: one row of four channels
# and the estimator between a south and a north band, held at 1.6:1.
set floorplan_aspect 1.6
set floorplan_channel_min 2.0
set floorplan_channel_max 10.0
set floorplan_south_band 12.0
set floorplan_north_band 18.0
set floorplan_west_strip 0.0
set floorplan_east_strip 4.32
set core_margin 1.08

# keep-out around the partitions, also the tap halo
set sram_master fakeram_256x64
set sram_halo 1.08
set sram_channel 1.08

# power grid
# M7 straps at this pitch drop onto the partitions' M6 pins. Every column
# pitch is a whole number of supply pitches, counted from u_chan0's origin.
# 0.544 um is the widest M7 width the rules allow. VDD and VSS stand as a
# pair 0.8 um apart, placed so that the pair lies over the middle of each
# channel copy, near that of the estimator, and 0.8 um or more clear of every
# partition's side edge. The drop analysis of the top draws each partition's
# current at the middle of its M6 pins, so a strap far from the middle sends
# that current sideways along M6, whose drop the partition's own run already
# counts.
set grid_script flow/alphecca_dpd_pdn.tcl
set supply_pitch 9.6
set supply_vdd_offset 4.896
set supply_vss_offset 5.696
set supply_width 0.544
set supply_source_pitch 4.8

# scan
set scan_chains {clk_tx 4 40 clk_rx 2 44}
set scan_exclude {}

# spare cells
# The top's logic lies in the bands around the partitions, which are tiled band by band so that
# a tile's half width and half height add up to the planned reach.
set spare_bands 1
set spare_reach 26
set spare_reach_margin 3
set spare_tile_share 0.0
set spare_mix {INVx1 BUFx2 NAND2xp5 NOR2xp33 AND2x2 SDFHx1 DFFASRHQNx1}
set spare_loop_groups 0
# spare flops stay within this distance of a register, so that a clock leaf is near (design review W2)
set spare_flop_reach 8

# threshold mix: SLVT held under the specification's 28% of the cells
set slvt_limit 0.26
set slvt_spare 20

# placement
set place_density_addon 0.10
set place_padding 1
set place_utilization_max 0.70
set setup_margin 10
# Setup repair took the buffers off some input ports, which every port keeps here.
set keep_buffers 1

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 30
set hold_margin 10
# The ECO stage judges slew against 65% of the library's 320 ps. Sign-off read two of the top's
# pins at 320.3 and 328.9 ps, ends of long nets (one of 5.0 kOhm and 33 fF, the same in both
# extractions) that the flow's timer put at 208 and 221 ps: its wire model gives long nets about
# two thirds of the slew that sign-off gives them.
set eco_slew_share 0.65
# and a net still over it after repair (one of the receive bus's M7 crossings) is driven by the
# strongest buffer, which takes some 4% off the slew at its far end
set eco_slew_driver BUFx16f_ASAP7_75t_L

# ECO
# DAC word ports keep at least 40 ps of hold slack here once delay cells are taken out, since
# flat timing reads their hold up to 25 ps worse than the top's own timing
set eco_unpad_ports {dac*_data*}
set eco_unpad_keep 40
# and the hop inputs, which revision 2 reads behind the channels' port buffers, keep plain buffers
# where hold at the channels allows
set eco_plain_inputs {hop*}
set eco_plain_inputs_keep 10

# routing
set route_layers M2-M7
set route_clock_layers M4-M7
set route_adjustments {M2 0.15 M3 0.0 M4 0.15 M5 0.0 M6 0.15 M7 0.0}
