source flow/setup.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A route left with violations can't be extracted, so it goes on unchanged and its
# violations stay in route_drc.rpt.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction ($message), routed database kept as it stands"
  save_stage eco
  exit
}
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
report_stage eco_before

# the last misses on extracted wires, mended with a little margin, since this extraction reads
# a few ps worse than sign-off's
set eco_setup_margin 2.0
set eco_hold_margin 5.0
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin} {
  puts "eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, nothing to mend"
  save_stage eco
  exit
}

# every cell as routed, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_setup $eco_setup_margin
repair_hold $eco_hold_margin
detailed_placement
global_route -end_incremental

# wires of nets on new, resized or moved cells are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"

set top_layer [lindex [split $route_layers -] 1]
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer
  if {[detailed_route_num_drvs] == 0} break
}
puts "eco: [detailed_route_num_drvs] violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef $build/eco_after.spef
report_stage eco
save_stage eco
