source flow/setup.tcl
set base_build build/$design
read_db $base_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $base_build/final.spef
source flow/partition_clock.tcl

# clock arrival of every register of the base at SS, for the patch's choice of leaves
set out [open $build/leaf_arrival.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set pin [get_pins -quiet [get_full_name [get_cells -quiet [$inst getName]]]/CLK]
  if {$pin eq ""} continue
  if {[catch {slow_arrival $pin} time]} continue
  puts $out "[$inst getName] [format %.1f $time]"
  incr count
}
close $out
puts "leaf arrival: $count registers"
