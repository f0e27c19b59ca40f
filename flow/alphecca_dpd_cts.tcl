# Partitions clocked with the top's registers. The tree balances a partition's clock pin by the
# longest insertion delay of its view, which left the top's registers 17 to 45 ps after the mean
# arrival of the partitions' registers at SS, and flat timing, whose port budgets count from the
# mean arrival of every register, then read the top's input ports against a reference that lies in
# the partitions. Each partition's clock pin gets buffers in front of it until its registers, at
# the mean arrival that its views give, come within a few ps of the mean of the top's registers,
# by placement estimates here and on extracted wires in the ECO stage, which sizes these buffers
# again.
estimate_parasitics -placement

source flow/partition_clock.tcl
set top_mean [top_registers]
puts [format "cts: top's registers on clk_tx at %.1f ps (SS)" $top_mean]

# each added buffer takes the cell that comes nearest the top's registers
set partition_delay_tolerance 5.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [partitions] {
  set name [get_full_name $inst]
  set before [partition_registers $inst]
  set added {}
  while {$top_mean - [partition_registers $inst] > $partition_delay_tolerance && [llength $added] < 4} {
    lassign [[[ord::get_db_block] findITerm $name/clk_tx] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell [lindex $partition_delay_cells 0] -load_pins [get_pins $name/clk_tx] \
      -buffer_name clkbuf_partition -net_name clknet_partition -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
    set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
    set best ""
    set best_gap 1e9
    foreach cell $partition_delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set gap [expr {abs($top_mean - [partition_registers $inst])}]
      if {$gap < $best_gap} {
        set best $cell
        set best_gap $gap
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    lappend added $best
  }
  puts [format "cts: %s registers at %.1f ps, at %.1f ps behind %s" $name $before [partition_registers $inst] \
    [expr {[llength $added] ? [join $added ", "] : "no buffer"}]]
}
detailed_placement
