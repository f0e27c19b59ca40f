# outline
set die_width 66.96
set die_height 247.86
set core_margin 1.08

# power grid, fed where the top's M7 straps cross the M6 pins
set grid_script flow/partition_grid.tcl
set supply_pitch 9.6
set supply_vdd_offset 4.896
set supply_vss_offset 5.696

# SRAM column on the east edge, pins facing the logic
set sram_master fakeram_256x64
# the clock gate of each SRAM, sized in the clock tree stage to drive the macro's clock pin
set sram_gate_master ICGx5_ASAP7_75t_L
set sram_halo 2.16
set sram_channel 4.32
set sram_gap 4.32

# NCO loop under the hop pins
set nco_cells {u_loop.*}
set nco_centre 0.49
set nco_size 24

# ports that revision 2 reads at their buffers
set plain_port_buffers {hop_*}

# scan
set scan_chains {clk_tx 8 0}
set scan_exclude {}

# spare cells
# A group in each tile of the grid that holds logic, and a row of the loop's own below the NCO loop.
set spare_bands 0
set spare_pitch 24
set spare_reach 26
set spare_reach_margin 3
set spare_tile_share 0.05
set spare_mix {INVx1 INVx1 BUFx2 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AND2x2 OR2x2 AOI21xp5 OAI21xp5 AOI22xp5 OAI22xp5 XOR2xp5 XNOR2xp5 MAJIxp5 FAx1 SDFHx1 SDFHx1}
set spare_loop_groups 20
set spare_loop_mix {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 INVx1 INVx1 XOR2xp5 XNOR2xp5 AOI22xp5 OAI21xp5 AO21x1 MAJIxp5 BUFx2 SDFHx1 SDFHx1}

# threshold mix: SLVT held under the specification's 28% of the cells
set slvt_limit 0.26
set slvt_spare 20

# placement
set place_density_addon 0.02
set place_padding 1
set setup_margin 10

# clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 30
set hold_margin 10

# routing
set route_layers M2-M6
# clock nets on the layers that the tree's wire estimate takes
set route_clock_layers M4-M6
set route_adjustments {M2 0.15 M3 0.0 M4 0.15 M5 0.0 M6 0.15}

# the NCO loop's registers, which the clock tree puts on leaf buffers of their own under one branch
set loop_registers {^u_loop\.(phase|remainder)\\?\[}
