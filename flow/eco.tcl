source flow/setup.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# markers the router left, and the cells within a micron of them
proc router_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells [dict create]
  set count 0
  if {![file exists $report]} { return [list 0 {}] }
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
    incr count
    set box [lmap value [list [expr {$x1 - 1.0}] [expr {$y1 - 1.0}] [expr {$x2 + 1.0}] [expr {$y2 + 1.0}]] { expr {round($value * $dbu)} }]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] >= [lindex $box 0] && [$cell xMin] <= [lindex $box 2] && [$cell yMax] >= [lindex $box 1] && [$cell yMin] <= [lindex $box 3]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  close $stream
  list $count [dict values $cells]
}
lassign [router_markers $build/route_drc.rpt] marker_count marked
puts "eco: $marker_count router markers, [llength $marked] cells beside them"

# A route left with shorts can't be extracted, so it goes on unchanged and its
# violations stay in route_drc.rpt.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: no extraction ($message), routed database kept as it stands"
  file copy -force $build/route_drc.rpt $build/eco_drc.rpt
  spare_check eco
  save_stage eco
  exit
}
write_spef $build/eco_before.spef
read_spef $build/eco_before.spef
report_stage eco_before

# the last misses on extracted wires, mended with a little margin, since this extraction reads
# a few ps worse than sign-off's; the top keeps more, because its paths into and out of the
# partitions read worse in flat timing than on the partitions' views
set eco_setup_margin [expr {$design eq "alphecca_dpd" ? 10.0 : 2.0}]
set eco_hold_margin 5.0
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set mend_timing [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin}]

# Slew and load over the library limits on extracted wires. test_mode is held at 0 for timing,
# which hides its own fanout from these checks, so they are judged and mended with it free.
# A level may judge slew against a share of the library's limit (eco_slew_share), where sign-off's
# extraction reads its slews a little higher than the flow's.
if {[info exists eco_slew_share]} {
  set_max_transition [expr {$eco_slew_share * 320.0}] [current_design]
  puts "eco: slew judged against [format %.0f [expr {$eco_slew_share * 320.0}]] ps"
}
proc electrical_count {} {
  unset_case_analysis [get_ports test_mode]
  set count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports test_mode]
  return $count
}
lassign [electrical_count] slew_count cap_count
set mend_electrical [expr {$slew_count + $cap_count > 0}]
puts "eco: $slew_count slew and $cap_count capacitance violations"
if {$mend_electrical} {
  unset_case_analysis [get_ports test_mode]
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set_case_analysis 0 [get_ports test_mode]
}

# Delay cells on output ports whose hold slack lies far above the margin are taken out again.
# The repair pads a port against the mean clock arrival over this level's own registers, while
# flat timing counts from the mean over the partitions' registers too, and there these cells
# cost the port's setup. Each port keeps one buffer, a plain one where the chain has one.
proc padded_ports {pattern keep_slack} {
  set removed {}
  set swapped {}
  foreach port [get_ports -quiet $pattern] {
    set net [get_nets -of_objects $port]
    set delays {}
    set plain 0
    while {1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set inst [get_cells -of_objects $drivers]
      set master [get_property $inst ref_name]
      if {![string match HB* $master] && ![string match BUF* $master]} break
      set input [get_pins -of_objects $inst -filter "direction == input"]
      if {[string match HB* $master]} {
        set delay [expr {min([get_property $drivers arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $drivers arrival_min_fall] - [get_property $input arrival_min_fall])}]
        lappend delays [list [get_full_name $inst] $delay $master]
      } else {
        incr plain
      }
      set net [get_nets -of_objects $input]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
    }
    if {![llength $delays]} continue
    set slack [get_property [find_timing_paths -path_delay min -to $port] slack]
    set kept {}
    foreach cell $delays {
      lassign $cell name delay master
      if {$plain == 0 && ![llength $kept]} {
        set kept $cell
        if {$slack - $delay >= $keep_slack} {
          lappend swapped [list $name [regsub {^HB\d+xp\d+} $master BUFx2]]
          set slack [expr {$slack - $delay}]
        }
        continue
      }
      if {$slack - $delay < $keep_slack} continue
      lappend removed $name
      set slack [expr {$slack - $delay}]
    }
  }
  return [list $removed $swapped]
}
# ports that repair left without their buffer get one again; ports held constant by the mode
# need none
proc unbuffered_ports {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set found {}
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clocks} continue
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        lappend found [get_full_name $port]
        break
      }
    }
  }
  return $found
}
set unbuffered [unbuffered_ports]
puts "eco: [llength $unbuffered] ports without a buffer"

set unpad {}
set unpad_swaps {}
if {[info exists eco_unpad_ports]} {
  lassign [padded_ports $eco_unpad_ports $eco_unpad_keep] unpad unpad_swaps
  puts "eco: [llength $unpad] delay cells on output ports with hold slack to spare, [llength $unpad_swaps] port delay cells to plain buffers"
}

if {!$mend_timing && !$mend_electrical && $marker_count == 0 && ![llength $unpad] && ![llength $unbuffered]} {
  puts "eco: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, nothing to mend"
  file copy -force $build/route_drc.rpt $build/eco_drc.rpt
  spare_check eco
  save_stage eco
  exit
}

# every cell as routed, to find what the repair touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
hook ECO_TCL
set unpad_nets {}
if {[llength $unpad]} {
  set ends {}
  foreach name $unpad {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        if {[get_cells -of_objects $other] ne [get_cells $name]} { lappend ends [get_full_name $other] }
      }
    }
  }
  remove_buffers {*}$unpad
  foreach swap $unpad_swaps {
    lassign $swap name master
    replace_cell [get_cells $name] $master
  }
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin ne ""} { lappend unpad_nets [get_full_name [get_nets -of_objects $pin]] }
  }
}
foreach name $unbuffered {
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_full_name [get_nets -of_objects [get_ports $name]]] \
    -buffer_name port_buffer -net_name port_net
}
if {$mend_electrical} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 10
  # A net that repair leaves over the limit (a long wire over the partitions, where no buffer can
  # stand) gets the level's strongest buffer as its driver (eco_slew_driver).
  if {[info exists eco_slew_driver]} {
    set strong [[ord::get_db] findMaster $eco_slew_driver]
    with_output_to_variable report { report_check_types -max_slew -violators -digits 3 }
    foreach line [split $report \n] {
      if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
      set net [[$block findInst $inst_name] findITerm $pin_name]
      if {$net eq "NULL" || [$net getNet] eq "NULL"} continue
      set driver [[$net getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {[string match BUF* [[$cell getMaster] getName]] && [[$cell getMaster] getName] ne $eco_slew_driver} {
        puts "eco: [$cell getName] ([[$cell getMaster] getName]) drives $inst_name/$pin_name over the slew limit, now $eco_slew_driver"
        $cell swapMaster $strong
      }
    }
  }
  set_case_analysis 0 [get_ports test_mode]
}
if {$mend_timing || $mend_electrical} {
  repair_setup $eco_setup_margin
  repair_hold $eco_hold_margin
}

# Cells beside a marker get three free sites on each side and are placed again, while every
# other routed cell stays where it is.
set held {}
if {[llength $marked]} {
  set_placement_padding -instances [lmap inst $marked { $inst getName }] -left 3 -right 3
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $marked} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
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
foreach name [lsort -unique $unpad_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
foreach inst $marked {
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

# M1 takes pin access only: a signal wire across a cell's M1 pin stub over its V0 cut breaks
# the rule that a V0 is exactly as wide as its M1
lassign [split $route_layers -] bottom_layer top_layer
for {set round 0} {$round < 3} {incr round} {
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  if {[detailed_route_num_drvs] == 0} break
}
puts "eco: [detailed_route_num_drvs] violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
read_spef $build/eco_after.spef
report_stage eco
lassign [electrical_count] slew_count cap_count
puts "eco: $slew_count slew and $cap_count capacitance violations left"
spare_check eco
save_stage eco
