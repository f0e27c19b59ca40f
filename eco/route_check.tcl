source flow/setup.tcl
read_db $build/eco.odb

# the routed ECO as saved, with every wire regular again
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -check_only -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "eco check: $violations violations"
if {$violations > 0} { error "eco check: $violations violations, see $build/eco_drc.rpt" }
