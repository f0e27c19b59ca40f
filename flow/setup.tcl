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

proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin
}

# SLVT cells with slack to spare go back to LVT, those with the most slack first, until the share is
# within the limit; slacks are taken afresh for each batch, and a batch that takes the worst slack below keep is undone and halved
proc trim_slvt {limit spare keep} {
  set logic 0
  set fast {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} continue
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

  # threshold mix over the logic cells, taps and fill aside
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  set share [format %.1f [expr {100.0 * $slvt / $cells}]]
  set line "$stage: setup [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]] cells $cells slvt $share%"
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

