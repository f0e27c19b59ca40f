# The buffers in front of the partitions' clock pins are sized again on extracted wires, since the
# clock tree stage placed them by estimates that read the top's long clock wires slower than the
# router's. Every combination of cells over a partition's chain is timed, and the one that brings
# its registers nearest the top's own is kept.
source flow/partition_clock.tcl
set top_mean [top_registers]
set block [ord::get_db_block]
foreach inst [partitions] {
  set name [get_full_name $inst]
  set chain {}
  set net [[$block findITerm $name/clk_tx] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_partition* [[$driver getInst] getName]]} break
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set before [partition_registers $inst]
  if {![llength $chain]} {
    puts [format "eco: %s registers at %.1f ps against the top's %.1f ps, no buffer" $name $before $top_mean]
    continue
  }
  set kept [lmap cell $chain { [$cell getMaster] getName }]
  set best $kept
  set best_gap [expr {abs($top_mean - $before)}]
  set count [llength $partition_delay_cells]
  set combinations [expr {int(pow($count, [llength $chain]))}]
  for {set index 0} {$index < $combinations} {incr index} {
    set choice {}
    set rest $index
    foreach cell $chain {
      set master [lindex $partition_delay_cells [expr {$rest % $count}]]
      set rest [expr {$rest / $count}]
      $cell swapMaster [[ord::get_db] findMaster $master]
      lappend choice $master
    }
    set gap [expr {abs($top_mean - [partition_registers $inst])}]
    if {$gap < $best_gap - 0.5} {
      set best $choice
      set best_gap $gap
    }
  }
  foreach cell $chain master $best {
    $cell swapMaster [[ord::get_db] findMaster $master]
  }
  if {$best ne $kept} { set ::mend_timing 1 }
  puts [format "eco: %s registers at %.1f ps, now %.1f ps against the top's %.1f ps, behind %s" $name $before \
    [partition_registers $inst] $top_mean [join $best ", "]]
}

# Hold delay cells on the nets from the hop ports to the channels become plain buffers where the
# hold slack through them stays at least eco_plain_inputs_keep. Revision 2 reads hop_profile in
# the channel behind its port buffer, and in flat timing a delay cell here (66 ps, with a slow edge
# into the channel) cost that path some 90 ps.
set swapped {}
foreach port [get_ports $::eco_plain_inputs] {
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} break
    set cell [get_cells -of_objects $loads]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    if {[string match HB* $master]} {
      set inst [$block findInst [get_full_name $cell]]
      $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      set slack [get_property [find_timing_paths -path_delay min -through [get_pins [get_full_name $cell]/Y]] slack]
      if {$slack < $::eco_plain_inputs_keep} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        lappend swapped "[get_full_name $cell] ([get_full_name $port])"
      }
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
if {[llength $swapped]} { set ::mend_timing 1 }
puts "eco: [llength $swapped] hold delay cells on hop inputs to plain buffers: [join $swapped {, }]"
