source flow/setup.tcl
read_db $build/floorplan.odb
read_constraints
source flow/scan.tcl

# density a little above the cells' share of the free rows, so that they spread over the core
set block [ord::get_db_block]
set cells 0.0
set free [expr {double([[$block getCoreArea] area])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free [expr {$free - [$master getArea]}]
  } elseif {![$inst isFixed]} {
    set cells [expr {$cells + [$master getArea]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - double([$box getDX]) * [$box getDY]}]
}
set place_density [format %.3f [expr {min(0.9, $cells / $free + $place_density_addon)}]]
puts "place: density $place_density"

# a free site beside every cell and routability-driven placement spread the logic evenly, because the
# north-south datapath asks for more vertical tracks in the middle of the partition than the rows can give at a denser packing
set_placement_padding -global -right $place_padding

# first placement, for the scan order
global_placement -density $place_density -routability_driven
scan_stitch

# timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $place_density
hook POST_GLOBAL_PLACE_TCL

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# setup repair at both corners
estimate_parasitics -placement
repair_setup $setup_margin

# spare groups among the logic as repair left it, port buffers included, legalized with it
source flow/spares.tcl
check_placement
spare_reach $spare_reach
spare_record

# spares' share of the free core, which adds to the starting utilization
set spare_area 0.0
foreach inst [spare_cells] { set spare_area [expr {$spare_area + [[$inst getMaster] getArea]}] }
set dbu [$block getDbUnitsPerMicron]
puts "spares: [format %.1f [expr {$spare_area / $dbu / $dbu}]] um^2, [format %.2f [expr {100.0 * $spare_area / $free}]]% of the free core"

estimate_parasitics -placement
report_stage placed
save_stage placed
