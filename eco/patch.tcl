source flow/setup.tcl
set base_build build/$design
read_db $base_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the NCO loop as signed off
read_spef $base_build/final.spef
source eco/loop_report.tcl
puts "loop: [llength $loop_registers] registers"
report_loop $build/loop_before.rpt
report_stage base_final

# every cell as signed off, fillers and taps too
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}
set before [cell_table]
set nets_before [llength [$block getNets]]

# spares wired in and base pins moved, nothing else
source $build/patch_edits.tcl

# the base layers hold: the same cells, by name, of the same master, in the same place
set after [cell_table]
set faults {}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $after $name] ne $entry} {
    lappend faults "$name changed from $entry to [dict get $after $name]"
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} { lappend faults "$name added" }
}
if {[llength $faults]} {
  error "patch: the base layers changed, [llength $faults] cells: [join [lrange $faults 0 4] {; }]"
}

# nets that lost every pin
set emptied 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
set nets {}
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $name }
}
set handle [open $build/patch_nets.txt w]
puts $handle [join $nets \n]
close $handle
set line "patch: 0 cells added, [llength $eco_spares] spares used, 0 moved, 0 resized, 0 removed,\
  [llength $eco_rewired] base cells rewired, [llength $nets] nets rewired, $emptied emptied nets removed"
puts $line
set handle [open $build/patch.rpt w]
puts $handle $line
close $handle
set handle [open $build/patch_cells.txt w]
puts $handle [join [lsort -unique [concat $eco_spares $eco_rewired]] \n]
close $handle

# the base's spares, less those that the patch took, stay as they were; a tie cell that now holds
# an unused input of a taken spare serves the patch
set handle [open $base_build/spares.txt]
set kept {}
set serving 0
foreach entry [split [string trim [read $handle]] \n] {
  set name [lindex $entry 0]
  if {$name in $eco_spares} continue
  set inst [$block findInst $name]
  if {[string match TIE* [lindex $entry 1]] && $inst ne "NULL"} {
    set loads {}
    foreach iterm [[[lindex [$inst getITerms] [lsearch -exact [lmap i [$inst getITerms] {$i isOutputSignal}] 1]] getNet] getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength [lmap load $loads { if {$load in $eco_spares} { set load } else continue }]]} {
      incr serving
      continue
    }
  }
  lappend kept $entry
}
close $handle
puts "patch: $serving tie cells now hold inputs of taken spares"
set handle [open $build/spares.txt w]
puts $handle [join $kept \n]
close $handle
spare_check patched

save_stage patched
write_verilog $build/patched.v

# A first read of the change's paths before routing, on placement estimates for every net: the
# budget that routing is then held to.
estimate_parasitics -placement
report_stage patched_estimate
source eco/path_report.tcl
report_patch_paths $build/patch_paths.rpt
