set view_corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set build build/$design
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$design.tcl

# one corner a session, so that each view gets its own clock-to-output
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${view_corner}_nldm_2\[12\]*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
  read_liberty build/$block/views/${block}_$view_corner.lib
}
read_db $build/final.odb

# The top drives this block's pins itself, so the view is written from the
# functional constraints without their input driving cells: a driving cell on
# the clock pin would count into every arc of the view. set_drive cannot take
# a driving cell off a port once the constraints have set one.
set ::clock_tree_built 1
set constraints [open constraints/${design}_func.sdc]
set kept {}
foreach line [split [read $constraints] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { lappend kept $line }
}
close $constraints
eval [join $kept "\n"]
set_propagated_clock [all_clocks]

# the top derates this block itself, and times both modes through one view
unset_timing_derate
unset_case_analysis [get_ports {scan_en test_mode}]

if {[file exists $build/final.spef]} {
  read_spef $build/final.spef
} else {
  puts "views: no extracted parasitics, view timed from placement estimates"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view_corner -cell_name $design $build/views/${design}_$view_corner.lib
# the mean clock arrival at this block's registers, at which the top aims its own registers
set arrival [open $build/views/${design}_$view_corner.arrival w]
puts $arrival [format %.1f [mean_clock_arrival clk_tx]]
close $arrival
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
