# outline
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# SRAM column
# origins sit on a 2.16 um grid in y and 0.432 um in x, so that the M4 pins meet their tracks and rows line up
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_x [snap [expr {$core_right - $sram_width}] 0.432]
set sram_pitch [expr {ceil(($sram_height + $sram_gap) / 2.16 - 1e-9) * 2.16}]
set column_height [expr {([llength $srams] - 1) * $sram_pitch + $sram_height}]
set sram_y [snap [expr {($die_height - $column_height) / 2}] 2.16]
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation R0
  $inst setPlacementStatus FIRM
  set sram_y [expr {$sram_y + $sram_pitch}]
}
set column_left [expr {$sram_x - $sram_channel}]

# keep-out beside each SRAM, a channel for its pins and the buses along the column
foreach inst $srams {
  set low [expr {[lindex [$inst getLocation] 1] / double($dbu) - $sram_halo}]
  odb::dbBlockage_create $block [um $column_left] [um $low] [um $sram_x] [um [expr {$low + $sram_height + 2 * $sram_halo}]]
}

# pins: every signal on the north edge but the dac words on the south edge, all west of the SRAM column
# the edge is shared out by interface from west to east, in shares of the logic's width
proc edge {from to} {
  format %.2f-%.2f [expr {$::core_margin + $from * ($::column_left - $::core_margin)}] \
    [expr {$::core_margin + $to * ($::column_left - $::core_margin)}]
}
set_io_pin_constraint -pin_names [get_ports {smp_*}] -region top:[edge 0.0 0.45]
set_io_pin_constraint -pin_names [get_ports {hop_* rst_n clk_tx scan_* test_mode}] -region top:[edge 0.45 0.53]
set_io_pin_constraint -pin_names [get_ports {reg_req_* reg_rsp_*}] -region top:[edge 0.53 0.76]
set_io_pin_constraint -pin_names [get_ports {est_* rb_*}] -region top:[edge 0.76 1.0]
set_io_pin_constraint -pin_names [get_ports {dac_*}] -region bottom:[edge 0.0 1.0]
foreach bus {smp_data dac_data rb_data reg_req_addr reg_req_wdata reg_rsp_data} {
  set_io_pin_constraint -pin_names [get_ports "$bus\[*\]"] -group -order
}
place_pins -hor_layers M4 -ver_layers M5

# NCO loop under the hop pins
set nco_width [snap $nco_size 0.054]
set nco_left [snap [expr {$core_margin + $nco_centre * ($column_left - $core_margin) - $nco_width / 2}] 0.054]
set nco_box [list $nco_left [expr {$core_top - [snap $nco_size 0.27]}] [expr {$nco_left + $nco_width}] $core_top]
set region [odb::dbRegion_create $block nco_loop]
odb::dbBox_create $region {*}[lmap value $nco_box { um $value }]
set group [odb::dbGroup_create $region nco_loop]
set members 0
foreach inst [$block getInsts] {
  if {[string match $nco_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "nco_loop: $members cells in the region"
