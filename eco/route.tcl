source flow/setup.tcl
read_db $build/patched.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set handle [open $build/patch_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle

# guides for the patched nets
set nets {}
global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: patched net $name is not in the database" }
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    # tie cells and their nets that still hold spares stay dont_touch, with every pin in place
    if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
  }
  lappend nets $net
}
global_route -end_incremental

# The router moves any regular wire in its repair passes, whatever its wire type or dont_touch.
# Each held net is therefore made special for the route, its wire set aside and its shapes copied
# as special wire, which the router keeps as it is.
set free [dict create]
foreach name $names { dict set free $name 1 }
set held {}
set keepouts {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} continue

  # Special wire has no non-default spacing, so the extra spacing of a clock net's rule is
  # kept clear by a blockage around each of its wires.
  set extra [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      dict set extra [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    }
  }

  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      continue
    }
    set layer [$shape getTechLayer]
    set box [$shape getBox]
    odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    set grow [expr {[dict exists $extra [$layer getName]] ? [dict get $extra [$layer getName]] : 0}]
    if {$grow > 0} {
      set keepout [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      $keepout setEffectiveWidth [$layer getWidth]
      lappend keepouts $keepout
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
puts "eco: [expr {[llength $held] / 2}] nets held, [llength $keepouts] clock rule blockages"

foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $nets] nets routed again"
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $build/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# The router's closing count takes the held wires against the clock rule blockages, which overlap
# them by design, so the routed layout is checked again in a session of its own (route_check.tcl).
puts "eco: [detailed_route_num_drvs] violations counted with the held wires and blockages"

# held nets back to their own wires
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
foreach {net wire} $held {
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  $wire attach $net
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
read_spef $build/eco_routed.spef
spare_check eco
report_stage eco
source eco/loop_report.tcl
report_loop $build/loop_after.rpt
source eco/path_report.tcl
report_patch_paths $build/eco_paths.rpt
# a miss here is mended in the patch's choice of spares, not by a repair
unset_case_analysis [get_ports test_mode]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 [get_ports test_mode]
puts "eco: $electrical slew and load violations"
save_stage eco
if {$electrical > 0} { error "eco: $electrical slew and load violations" }
