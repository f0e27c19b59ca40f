source flow/setup.tcl
read_db $build/patched.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set handle [open $build/patch_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle

# The router's incremental session sees only the edits made inside it, so every pin of the
# patched nets is taken off and put back once it has begun.
proc touch_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets $net
  }
  return $nets
}

proc route_nets {nets report} {
  global route_layers
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $nets] nets routed again"
  lassign [split $route_layers -] bottom_layer top_layer
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    if {[detailed_route_num_drvs] == 0} break
  }
  puts "eco: [detailed_route_num_drvs] violations"
}

global_route -start_incremental
set nets [touch_nets $names]
global_route -end_incremental
route_nets $nets $build/eco_route_drc.rpt

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
report_stage eco_routed

# last misses, mended as the base flow's ECO stage does, with only the new and resized cells free
set eco_setup_margin 2.0
set eco_hold_margin 5.0
proc electrical_count {} {
  unset_case_analysis [get_ports test_mode]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set electrical [electrical_count]
puts "eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $electrical slew and load violations"
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $electrical > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$electrical > 0} {
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
  }
  repair_setup $eco_setup_margin
  repair_hold $eco_hold_margin

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { incr changed }
  }
  puts "eco: repair added $added cells and resized or moved $changed"
  route_nets [dict values $touched] $build/eco_route_drc.rpt

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_after.spef
  read_spef $build/eco_after.spef
}
file copy -force $build/eco_route_drc.rpt $build/eco_drc.rpt
spare_check eco
report_stage eco
source eco/loop_report.tcl
report_loop $build/loop_after.rpt
puts "eco: [electrical_count] slew and load violations left"
save_stage eco
