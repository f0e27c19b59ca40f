proc env_words {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build
source flow/$design.tcl

# libraries of both repair corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2\[12\]*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  foreach block [env_words BLOCKS] {
    read_liberty -corner $corner build/$block/views/${block}_$process.lib
  }
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef
foreach block [env_words BLOCKS] {
  lappend lefs build/$block/views/$block.lef
}

# flops without a scan twin stay out of every repair
set_dont_use {DFFHQx4_* DFFLQ* SDFL*}


proc read_constraints {} {
  global design platform
  source constraints/${design}_func.sdc
  # scan_en stays free in the layout so that the shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# delay cells serve hold repair alone; a level that sets keep_buffers keeps every buffer, its
# port buffers among them
proc repair_setup {margin} {
  set options {}
  if {[info exists ::keep_buffers] && $::keep_buffers} { lappend options -skip_buffer_removal }
  set_dont_use {HB*}
  repair_timing -setup -setup_margin $margin {*}$options
  unset_dont_use {HB*}
}

# Sign-off times each corner in a session of its own, so a port's reference register is the one
# nearest the mean clock arrival at that corner. With both repair corners loaded here, at_mean_arrival
# picks one register for both, which at the fast corner left input-port hold one buffer short
# in release 1.1. Once the tree is built, hold repair therefore takes the ports' reference register
# of the fast corner (port_corner, read by the constraints), and the session returns to the common
# pick afterwards.
proc port_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} { return [at_mean_arrival $clock] }
  set pins [dict get $found $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc repair_hold {margin} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set ::port_corner fast
    read_constraints
    set_propagated_clock [all_clocks]
    puts "repair_hold: ports timed against [get_full_name [lindex [port_reference clk_tx fast] end]]"
  }
  # Input ports keep plain buffers: a hold delay goes behind the port's buffer, in front of the
  # loads that need it, so that a later fix that takes the port's signal from the buffer is not
  # slowed by a delay cell.
  set port_buffers {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -quiet -of_objects $port]]]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
  }
  if {[llength $port_buffers]} { set_dont_touch $port_buffers }
  repair_timing -hold -hold_margin $margin
  if {[llength $port_buffers]} { unset_dont_touch $port_buffers }
  if {[info exists ::port_corner]} {
    unset ::port_corner
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# SLVT cells with slack to spare go back to LVT, those with the most slack first, until the share is
# within the limit; slacks are taken afresh for each batch, and a batch that takes the worst slack below keep is undone and halved
proc trim_slvt {limit spare keep} {
  set logic 0
  set fast {}
  set spares [dict create]
  foreach inst [spare_cells] { dict set spares [$inst getName] 1 }
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master] || [dict exists $spares [get_full_name $inst]]} continue
    incr logic
    if {[string match *_SL $master]} { lappend fast $inst }
  }
  set excess [expr {[llength $fast] - int($limit * $logic)}]
  set floor [expr {min([sta::worst_slack -max], $keep)}]
  set batch 1000
  set swapped 0
  while {$excess > 0 && $batch >= 25} {
    set ranked {}
    foreach inst $fast {
      if {![string match *_SL [get_property $inst ref_name]]} continue
      set slack 1e9
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
      if {$slack > $spare} { lappend ranked [list $slack $inst] }
    }
    if {![llength $ranked]} break
    set done {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {min($batch, $excess) - 1}]] {
      set inst [lindex $entry 1]
      set master [get_property $inst ref_name]
      replace_cell $inst [regsub {_SL$} $master _L]
      lappend done [list $inst $master]
    }
    if {[sta::worst_slack -max] < $floor} {
      foreach entry $done { replace_cell {*}$entry }
      set batch [expr {$batch / 2}]
      continue
    }
    incr swapped [llength $done]
    incr excess -[llength $done]
  }
  puts "slvt: $swapped of [llength $fast] SLVT cells back to LVT, $logic logic cells"
}

proc report_stage {stage} {
  global build
  set report $build/$stage.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -digits 1 >> $report
  report_design_area >> $report
  report_cell_usage >> $report

  # threshold mix over the logic cells, taps, fill and spares aside
  set spares [dict create]
  foreach inst [spare_cells] { dict set spares $inst 1 }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] || [dict exists $spares $inst]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  set share [format %.1f [expr {100.0 * $slvt / $cells}]]
  set line "$stage: setup [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]] cells $cells spares [dict size $spares] slvt $share%"
  set handle [open $report a]
  puts $handle $line
  close $handle
  puts $line
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
}

proc hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    foreach script $::env($name) { source $script }
  }
}


# spare cells, by what they are: every input tied, no output loaded, and the tie cells that feed
# only such cells
proc spare_cells {} {
  set spares [dict create]
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[string match TIE* $master]} {
      lappend ties $inst
      continue
    }
    set inputs 0
    set spare 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        if {$net eq "NULL"} { set spare 0; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { set spare 0; break }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set spare 0; break }
      }
    }
    if {$spare && $inputs > 0} { dict set spares $inst 1 }
  }
  foreach tie $ties {
    set loads 0
    set only_spares 1
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} { set only_spares 0 }
      foreach load [$net getITerms] {
        if {[$load getInst] eq $tie} continue
        incr loads
        if {![dict exists $spares [$load getInst]]} { set only_spares 0 }
      }
    }
    if {$loads > 0 && $only_spares} { dict set spares $tie 1 }
  }
  return [dict keys $spares]
}

# the spares as placed, written once and compared at each later stage
proc spare_record {} {
  global build
  set lines {}
  foreach inst [spare_cells] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
  }
  set handle [open $build/spares.txt w]
  puts $handle [join [lsort $lines] \n]
  close $handle
  puts "spares: [llength $lines] recorded"
}

proc spare_check {stage} {
  global build
  set handle [open $build/spares.txt]
  set recorded [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    dict set recorded [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  set found [dict create]
  set faults {}
  foreach inst [spare_cells] {
    set name [$inst getName]
    dict set found $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $recorded $name]} {
      lappend faults "$name is new"
    } elseif {[dict get $recorded $name] ne $now} {
      lappend faults "$name changed from [dict get $recorded $name] to $now"
    } elseif {![$inst isDoNotTouch]} {
      lappend faults "$name lost dont_touch"
    }
  }
  dict for {name entry} $recorded {
    if {![dict exists $found $name]} { lappend faults "$name is gone" }
  }
  if {[llength $faults]} {
    error "spares at $stage: [llength $faults] faults, [join [lrange $faults 0 4] {; }]"
  }
  puts "spares at $stage: [dict size $found] as recorded"
}

# every logic cell within reach of a spare group, one tie cell marking each group
proc spare_reach {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  set spares [dict create]
  foreach inst [spare_cells] {
    dict set spares $inst 1
    if {[string match TIELO* [[$inst getMaster] getName]]} { lappend groups [$inst getLocation] }
  }
  set worst 0
  set beyond {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $spares $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set nearest 1e18
    foreach point $groups {
      set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$gap < $nearest} { set nearest $gap }
    }
    set nearest [expr {$nearest / double($dbu)}]
    if {$nearest > $worst} { set worst $nearest }
    if {$nearest > $reach} { lappend beyond "[$inst getName] at [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]]" }
  }
  puts "spares: [llength $groups] groups, farthest logic cell [format %.1f $worst] um from a group, reach $reach um"
  if {[llength $beyond]} {
    foreach cell [lrange [lsort -dictionary -index end-1 $beyond] 0 end] { puts "spares: beyond reach $cell" }
    error "spares: [llength $beyond] cells beyond $reach um of a group, such as [join [lrange $beyond 0 2] {, }]"
  }
}
