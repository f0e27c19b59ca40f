# spaced wires for nets that cross the partitions
# A net that runs the height of the die (the pass-through bus between its stages) picks up about
# 30 fF from a neighbour on the next M7 track, which brings the slew at its far end over the
# library's 320 ps limit. Three times the spacing on M7 cuts that to about a third.
set block [ord::get_db_block]
set span_min [expr {0.5 * [[$block getDieArea] dy]}]
create_ndr -name crossing_spaced -spacing {M7 *3}
set spaced 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $ys] > 1 && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_min} {
    assign_ndr -ndr crossing_spaced -net [$net getName]
    incr spaced
  }
}
puts "route: $spaced nets crossing the partitions get spaced wires"
