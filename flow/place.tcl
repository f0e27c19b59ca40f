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

# each SRAM's clock gate beside its macro's clock pin, west of the keep-out in front of the pins;
# legalization below takes it to the nearest free site
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  foreach iterm [$gated getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}]
      }
    }
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr gates
    break
  }
}
puts "place: $gates SRAM clock gates beside their macros' clock pins"

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
# The smallest buffer, which buffer_ports takes, is a hold delay cell (HB1xp67). Ports that a later
# patch reads at their buffer (plain_port_buffers) get a plain one, since on one base that cell
# stayed on hop_profile[0] and put some 80 ps on revision 2's hop_profile path.
if {[info exists plain_port_buffers]} {
  foreach port [get_ports $plain_port_buffers] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[string match HB* [[$buffer getMaster] getName]]} {
        $buffer swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      }
    }
  }
}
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
