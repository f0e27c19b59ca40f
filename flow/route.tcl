source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
hook PRE_GLOBAL_ROUTE_TCL
# a route left with overflow goes on to detailed routing, which often clears a few crowded gcells;
# the overflow stands in the congestion report and the stage line
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
trim_slvt $slvt_limit $slvt_spare [expr {$setup_margin / 2.0}]
report_stage global_repair

# a further call goes on from the wires of the last, where a few knots are left
# M1 takes pin access only: a signal wire across a cell's M1 pin stub over its V0 cut breaks
# the rule that a V0 is exactly as wide as its M1
lassign [split $route_layers -] bottom_layer top_layer
proc route_detail {} {
  global build bottom_layer top_layer
  for {set round 0} {$round < 3} {incr round} {
    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    if {[detailed_route_num_drvs] == 0} break
  }
  puts "route: [detailed_route_num_drvs] violations"
}
route_detail

# repair on extracted wires, then route what changed; the extractor refuses wires that still short,
# so a route left with violations is saved as it stands and its violations stay in route_drc.rpt
if {[detailed_route_num_drvs] == 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/routed.spef
  read_spef $build/routed.spef
  report_stage detailed_route
  global_route -start_incremental
  repair_setup 0
  repair_hold [expr {$hold_margin / 2.0}]
  # hold buffers and long scan hops left slews over the library limit in a sign-off trial
  repair_design -slew_margin 20 -cap_margin 10
  detailed_placement
  global_route -end_incremental
  route_detail
} else {
  puts "route: repair on extracted wires skipped, [detailed_route_num_drvs] violations left"
}
spare_check routed
save_stage routed
