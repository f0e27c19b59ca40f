set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(ARRIVAL_TOP)
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "SS"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
set flat [info exists ::env(FLAT_NETLISTS)]
set build build/$top

# one corner, the partitions through their views or, flat, through their netlists
foreach vt {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$flat} {
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
  foreach {path spef} $::env(FLAT_PARASITICS) {
    if {$path eq "."} { read_spef $spef } else { read_spef -path $path $spef }
  }
} else {
  foreach block $blocks {
    read_liberty build/$block/views/${block}_$corner.lib
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  foreach block $blocks {
    read_lef build/$block/views/$block.lef
  }
  read_def $build/final.def
  read_spef $build/final.spef
}
set ::clock_tree_built 1
source constraints/${top}_func.sdc
set_propagated_clock [all_clocks]

# clock arrival at a pin, midway between its earliest and latest rise, in ps
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {\(clk_tx\s+\^\)\s+r\s+([-\d.]+):([-\d.]+)} $line -> early late]} {
      lappend times $early $late
    }
  }
  if {![llength $times]} { error "no clk_tx rise at [get_full_name $pin]:\n$text" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# a partition's registers through its view, midway between its shortest and longest insertion
proc insertion {cell} {
  set values {}
  set library [open build/$cell/views/${cell}_$::corner.lib]
  set text [read $library]
  close $library
  if {![regexp {pin\s*\(\s*"?clk_tx"?\s*\)(.*?)\n    pin} $text -> body]} { error "$cell: no clk_tx pin in its view" }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;.*?cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[^\"\]+)\"\\)" $body -> row]} { error "$cell: no $kind" }
    lappend values [lindex [split $row ,] 0]
  }
  return $values
}

proc summary {name times} {
  set count [llength $times]
  if {!$count} { puts [format "%-28s none" $name]; return }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  puts [format "%-28s %6d  mean %6.1f  min %6.1f  max %6.1f ps" $name $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# registers at data ports: the first behind an input, the last before an output
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_|rst_|scan_|test_mode)} [get_full_name $port]]} { lappend data_inputs $port }
}
set at_ports {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![get_property $pin is_port]} { dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![get_property $pin is_port]} { dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1 }
}

# every clk_tx register by group
set groups {}
set every {}
foreach pin [all_registers -clock clk_tx -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_macro]} continue
  set name [get_full_name $cell]
  if {[regexp {^(u_chan\d|u_est)/} $name -> partition]} {
    set group "$partition registers"
  } elseif {[dict exists $at_ports $name]} {
    set group "top, port registers"
  } else {
    set group "top, other registers"
  }
  set time [arrival $pin]
  dict lappend groups $group $time
  lappend every $time
}
puts "clock arrival of clk_tx at $corner, $top[expr {$flat ? ", flat" : ""}]"
foreach group [lsort [dict keys $groups]] {
  summary $group [dict get $groups $group]
}
summary "every register" $every
if {!$flat} {
  foreach cell [get_cells -quiet -filter "ref_name =~ dpd_*"] {
    lassign [insertion [get_property $cell ref_name]] shortest longest
    set at_pin [arrival [get_pins [get_full_name $cell]/clk_tx]]
    set mean "none"
    set file build/[get_property $cell ref_name]/views/[get_property $cell ref_name]_$corner.arrival
    if {[file exists $file]} { set mean [format %.1f [expr {$at_pin + [string trim [exec cat $file]]}]] }
    puts [format "%-28s pin %6.1f, view %6.1f to %6.1f, registers %6.1f to %6.1f ps, mean %s ps" "[get_full_name $cell] registers" \
      $at_pin $shortest $longest [expr {$at_pin + $shortest}] [expr {$at_pin + $longest}] $mean]
  }
}

# worst slack of the paths between the top and the partitions, in ps
proc worst {side args} {
  with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end -digits 3 {*}$args }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {\s([-\d.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return "none" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}
if {!$flat} {
  set partition_inputs {}
  set partition_clocks {}
  foreach cell [get_cells -quiet -filter "ref_name =~ dpd_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![regexp {/(clk_|rst_|scan_|test_mode)} [get_full_name $pin]]} { lappend partition_inputs $pin }
    }
    lappend partition_clocks [get_pins [get_full_name $cell]/clk_tx]
  }
  set top_clocks {}
  set top_data {}
  foreach pin [all_registers -clock clk_tx -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro]} continue
    lappend top_clocks $pin
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(D|SE|SI)$} [get_full_name $data]]} { lappend top_data $data }
    }
  }
  foreach {label from to} [list "top to partitions" $top_clocks $partition_inputs "partitions to top" $partition_clocks $top_data \
                            "partition to partition" $partition_clocks $partition_inputs] {
    puts [format "%-24s setup %7s ps, hold %7s ps" $label [worst max -from $from -to $to] [worst min -from $from -to $to]]
  }
}
