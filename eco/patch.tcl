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

# cells as signed off, by id, since a spare register takes a new name
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $build/patch_edits.tcl

# nets that lost every pin
set emptied 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}

# only the new cells move; every other cell is held where it stands
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# what changed, as counted against the signed-off cells
set added 0
set moved 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  dict set present $id 1
  if {![dict exists $before $id]} {
    incr added
    continue
  }
  lassign [dict get $before $id] name master location
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location} { incr moved }
}
set removed 0
dict for {id entry} $before {
  if {![dict exists $present $id] && ![string match FILLER* [lindex $entry 1]]} { incr removed }
}
set nets {}
foreach name [lsort -unique $eco_touched] {
  if {[$block findNet $name] ne "NULL"} { lappend nets $name }
}
set handle [open $build/patch_nets.txt w]
puts $handle [join $nets \n]
close $handle
set line "patch: $added cells added, [llength $eco_spares] spares used, $moved moved, $resized resized, $removed removed, [llength $nets] nets rewired, $emptied emptied nets removed"
puts $line
set handle [open $build/patch.rpt w]
puts $handle $line
close $handle

# the base's spares, less those that the patch used, stay as they were
set handle [open $base_build/spares.txt]
set kept {}
foreach line [split [string trim [read $handle]] \n] {
  if {[lindex $line 0] ni $eco_spares} { lappend kept $line }
}
close $handle
set handle [open $build/spares.txt w]
puts $handle [join $kept \n]
close $handle
spare_check patched

save_stage patched
write_verilog $build/patched.v
