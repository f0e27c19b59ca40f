# vertical layers below M7 held out of the channels between partitions
# A net that crosses the die in a channel between two partitions, where no row takes a repeater,
# was routed up M5 there when M7 over the partitions was crowded: at about 20 ohm/um against
# 12.5 on M7, its 247 um run read 322 ps of slew at SS in sign-off (limit 320), while the
# flow's timer read 213 ps on the same wire and left it. With M3 and M5 blocked over the
# channels' whole height, such a run takes M7, in the channel or over a partition. Partition
# pins lie on the north and south edges only, so nothing needs a vertical wire inside a channel
# below M7; horizontal layers stay open for jogs. Routing blockages are not drawn in the GDS.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [list [[$inst getBBox] xMin] $inst] }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set channel_blockages 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set low [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]
  set high [expr {min([[$left getBBox] yMax], [[$right getBBox] yMax])}]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [[$left getBBox] xMax] $low [[$right getBBox] xMin] $high
    incr channel_blockages
  }
}
puts "route: M3 and M5 blocked in [expr {[llength $partitions] - 1}] channels between partitions ($channel_blockages blockages)"

# spaced wires for nets that cross the partitions
# A net that runs the height of the die (the pass-through bus between its stages) picks up about
# 30 fF from a neighbour on the next M7 track, which brings the slew at its far end over the
# library's 320 ps limit. Three times the spacing on M7 cuts that to about a third.
set span_min [expr {0.5 * [[$block getDieArea] dy]}]
create_ndr -name crossing_spaced -spacing {M7 *3}
set spaced {}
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
    dict set spaced [$net getName] 1
  }
}

# pass-through runs
# Each bit runs from its south stage to its north stage through whatever placement repair put
# between them. Where repair buffered a run into pieces under half the die, no piece gets the
# rule, and none needs it: their slew was at most 191 ps at SS on the signed-off layout.
proc cone {nets direction} {
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      foreach next [$inst getITerms] {
        if {[$next getNet] eq "NULL"} continue
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
      }
    }
  }
  return $seen
}

set south_outputs {}
set north_inputs {}
foreach inst [$block getInsts] {
  if {[string match u_rx_passthrough.south_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend south_outputs [$iterm getNet] }
    }
  }
  if {[string match u_rx_passthrough.rxp_out_* [$inst getName]]} {
    lappend north_inputs [[$inst findITerm D] getNet]
  }
}
set from_south [cone $south_outputs forward]
set run_nets {}
set runs_spaced 0
foreach net $north_inputs {
  set on_spaced 0
  dict for {name _} [cone [list $net] backward] {
    if {![dict exists $from_south $name]} continue
    dict set run_nets $name 1
    if {[dict exists $spaced $name]} { set on_spaced 1 }
  }
  incr runs_spaced $on_spaced
}
set spaced_in_runs 0
dict for {name _} $spaced {
  if {[dict exists $run_nets $name]} { incr spaced_in_runs }
}
puts "route: [dict size $spaced] nets crossing the partitions get spaced wires, $spaced_in_runs of them in pass-through runs"
puts "route: [llength $north_inputs] pass-through runs between the clk_rx stages on [dict size $run_nets] nets, $runs_spaced of them on one net longer than half the die"
