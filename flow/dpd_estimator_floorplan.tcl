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
# the column stands below a band at the north-east corner that takes the feedback pins and their registers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_pitch [expr {ceil(($sram_height + $sram_gap) / 2.16 - 1e-9) * 2.16}]
set column_height [expr {([llength $srams] - 1) * $sram_pitch + $sram_height}]
set sram_x [snap [expr {$core_right - $sram_width}] 0.432]
set sram_y [snap [expr {$core_top - $feedback_band - $column_height}] 2.16]
foreach inst [lreverse $srams] {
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

# pins: feedback on the east edge above the column, every other signal on the north edge west of the column
set feedback_low [expr {$sram_y - $sram_pitch + $sram_height + $sram_halo}]
set_io_pin_constraint -pin_names [get_ports {fb_*}] -region right:$feedback_low-$core_top
set middle [expr {$core_margin + 0.55 * ($column_left - $core_margin)}]
set_io_pin_constraint -pin_names [get_ports {reg_req_* reg_rsp_* rst_n clk_tx scan_* test_mode}] -region top:$core_margin-$middle
set_io_pin_constraint -pin_names [get_ports {est_* rb_*}] -region top:$middle-$column_left
foreach bus {fb_data rb_data reg_req_addr reg_req_wdata reg_rsp_data} {
  set_io_pin_constraint -pin_names [get_ports "$bus\[*\]"] -group -order
}
place_pins -hor_layers M4 -ver_layers M5
