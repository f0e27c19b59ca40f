source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/check_flow"}]
file mkdir $report_dir

# open items of this level from signoff/pending: keys check_flow/LEVEL/ITEM
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp "^check_flow/$design/(\\S+)" $line -> item]} { lappend pending $item }
  }
  close $stream
}

set passed 0
set failed 0
set open_items 0
proc judge {item count detail} {
  global passed failed open_items pending
  if {$count == 0} {
    puts "PASS $item: $detail"
    incr passed
  } elseif {$item in $pending} {
    puts "OPEN $item: $detail (listed in signoff/pending)"
    incr open_items
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

# a missing database is a failure, not a skip
if {![file exists $build/$stage.odb]} {
  puts "FAIL database: $build/$stage.odb is missing"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $build/$stage.odb
set block [ord::get_db_block]

# constraints, with every message of the reader kept
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${design}_func.sdc"}]
log_begin $report_dir/sdc.log
source $sdc
log_end
set stream [open $report_dir/sdc.log]
set unmatched 0
foreach line [split [read $stream] \n] {
  if {[regexp {not found|matches nothing|no match} $line]} { incr unmatched }
}
close $stream
judge unmatched_constraints $unmatched "$unmatched SDC objects that match nothing"

source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}

# unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained.rpt
set stream [open $report_dir/unconstrained.rpt]
set text [read $stream]
close $stream
set unconstrained 0
if {[regexp {(\d+) unconstrained endpoint} $text -> unconstrained]} {}
judge unconstrained_endpoints $unconstrained "$unconstrained unconstrained endpoints"

# legal placement, macros included
set illegal [catch {check_placement -verbose -report_file_name $report_dir/placement.rpt} message]
judge illegal_placement $illegal [expr {$illegal ? $message : "placement legal"}]

# supplies
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]
  judge unconnected_supply_$net $broken [expr {$broken ? $message : "$net in one piece"}]
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
judge unconnected_supply_pins $floating "$floating supply pins on no net"

# unrouted signal nets
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
judge unrouted_nets $unrouted "$unrouted signal nets without wires"

# router violations of the last detailed route, in the ECO stage or before it
set violations 0
if {[file exists $build/eco_drc.rpt]} {
  set stream [open $build/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $stream]]
  close $stream
  judge router_violations $violations "$violations router DRC violations"
} else {
  judge router_violations 1 "eco_drc.rpt is missing"
}

# slack at both repair corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  judge setup_slack_$corner [expr {$setup < 0}] [format "setup %.1f ps" $setup]
  judge hold_slack_$corner [expr {$hold < 0}] [format "hold %.1f ps" $hold]
}

puts "$passed passed, $failed failed"
if {$open_items} { puts "$open_items open items listed in signoff/pending" }
exit [expr {$failed > 0}]
