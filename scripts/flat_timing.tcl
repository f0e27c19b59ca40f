set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(FLAT_TOP)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_PARASITICS)
set constraints $::env(FLAT_CONSTRAINTS)

set passed 0
set failed 0
proc item {name ok detail} {
  global passed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {$ok} { incr passed } else { incr failed }
}
proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# inputs
set missing {}
foreach path [concat $netlists [dict values $parasitics] [dict values $constraints]] {
  if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
  item inputs 0 "missing [join $missing {, }]"
  finish
}

# Slow and fast libraries, macros in both, or the corners that FLAT_CORNERS names. Sign-off times
# one corner a session, and the ports' reference register (the one nearest the mean clock arrival)
# is then that corner's own; with both loaded it is one register for both.
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS FF"}]
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

foreach netlist $netlists {
  read_verilog $netlist
}

# Port budgets count from the mean clock arrival at the registers (interface document, Top-level
# ports). The constraints take that as a reference pin, the register nearest the mean. Flat, that
# register lies in a partition, and its derated clock path shares only the root with the top's
# registers, so the reference came 30 ps after the mean at SS. Here the reference is the mean
# itself: a virtual clock for each clock, with the mean arrival of every register as its latency
# and the clock's own uncertainty.
proc port_reference {clock corner} {
  set virtual ${clock}_mean
  if {![llength [get_clocks -quiet $virtual]]} {
    create_clock -name $virtual -period [get_property [get_clocks $clock] period]
    set_clock_latency [mean_clock_arrival $clock] [get_clocks $virtual]
    lappend ::mean_clocks $clock
  }
  list -clock $virtual
}
proc mean_clock_uncertainty {file} {
  set text [read [set stream [open $file]]]
  close $stream
  foreach clock $::mean_clocks {
    foreach {line side value} [regexp -all -inline "set_clock_uncertainty\\s+-(setup|hold)\\s+(\\S+)\\s+\\\[get_clocks $clock\\\]" $text] {
      set_clock_uncertainty -$side $value [get_clocks ${clock}_mean]
    }
  }
}

# A new link is the only way to drop one mode's constraints, and it drops the
# parasitics too, so every mode links the design and reads them again.
proc load_mode {mode file} {
  global top parasitics
  link_design $top
  dict for {path spef} $parasitics {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  # port budgets count from the built clock tree
  set ::clock_tree_built 1
  set ::port_corner flat
  set ::mean_clocks {}
  read_sdc $file
  mean_clock_uncertainty $file
  set_propagated_clock [get_clocks [lmap clock [all_clocks] { expr {[get_property $clock is_virtual] ? [continue] : $clock} }]]
}

proc check_parasitics {mode} {
  # drivers of nets without a load (spare cells, unused adder outputs) need no parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    set loaded {}
    foreach line [split $annotation "\n"] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq ""} continue
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    set detail "[llength $loaded] loaded nets without parasitics of $unannotated unannotated drivers, $partial in part"
    if {[llength $loaded]} { append detail ", first [lrange $loaded 0 2]" }
    item "parasitics $mode" [expr {[llength $loaded] == 0 && $partial == 0}] $detail
  } else {
    item "parasitics $mode" 0 "annotation report not understood"
  }
}

# worst and total negative slack of each mode and corner, in ps
dict for {mode file} $constraints {
  load_mode $mode $file
  check_parasitics $mode
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      if {abs($worst) > 1e9} {
        item "$check $mode $corner" 0 "no constrained path"
        continue
      }
      item "$check $mode $corner" [expr {$worst >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
      if {$worst < 0} {
        report_checks -path_delay $side -scenes $corner -group_path_count 3 -format end -digits 1
      }
    }
  }
}

finish
