source flow/setup.tcl

# layout and parasitics
foreach name {DB SPEF OUT} {
  if {![info exists ::env($name)]} { error "compare_paths: $name is not set" }
}
foreach file [list $::env(DB) $::env(SPEF)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { error "compare_paths: cannot read $file" }
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { error "compare_paths: no layout in $::env(DB)" }
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Unloaded outputs (spares, unused carry pins) have no parasitics, and any other driver without them
# means that the SPEF does not belong to this layout.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
  if {![string match { *} $line]} continue
  set name [string trim $line]
  set pins [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {![llength $pins] || [get_property $pins is_port]} continue
  set net [[sta::sta_to_db_pin $pins] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend missing $name }
}
regexp {Found (\d+) unannotated} $annotation -> unannotated
if {$unannotated > [llength [$block getNets]] / 2} { set missing [list "$unannotated drivers in all"] }
if {[llength $missing]} {
  error "compare_paths: [llength $missing] loaded drivers without parasitics from $::env(SPEF), such as [lrange $missing 0 2]"
}

set dbu [$block getDbUnitsPerMicron]
set fields {fanout capacitance slew input_pins}

set loop_registers {}
foreach cell [get_cells u_loop.*] {
  if {[regexp {^u_loop\.(phase|remainder)\\?\[} [get_full_name $cell]]} { lappend loop_registers $cell }
}
if {![llength $loop_registers]} { error "compare_paths: no loop registers in $::env(DB)" }

# LOOP_FROM, LOOP_TO and HOLD_TO name registers, so that a path of one layout can be read in the other
set loop_from [expr {[info exists ::env(LOOP_FROM)] ? [get_cells $::env(LOOP_FROM)] : $loop_registers}]
set loop_to [expr {[info exists ::env(LOOP_TO)] ? [get_cells $::env(LOOP_TO)] : $loop_registers}]
set hold_to [expr {[info exists ::env(HOLD_TO)] ? [list -to [get_cells $::env(HOLD_TO)]] : {}}]

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  format "%.2f %.2f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# one line a stage: driver, its cell and place, and the routed length of the net that it drives
proc path_nets {handle title path} {
  global block dbu
  set stages 0
  set total 0.0
  puts $handle "$title: slack [format %.1f [get_property $path slack]] ps"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
    if {[get_property $pin is_port] && [get_property $pin direction] ne "input"} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set total [expr {$total + $length}]
    incr stages
    if {[get_property $pin is_port]} {
      set cell port
      set place ""
    } else {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set cell [[$inst getMaster] getName]
      set place "at [location $inst]"
    }
    puts $handle [format "  %-48s %-26s %-16s net %-22s %7.2f um" [get_full_name $pin] $cell $place [$net getName] $length]
  }
  puts $handle [format "  %d stages, %.1f um of wire" $stages $total]
}

# leaf buffer that clocks a register
proc clock_leaf {handle label register} {
  global block
  set inst [$block findInst [get_full_name $register]]
  set net [[$inst findITerm CLK] getNet]
  set leaf [[$net getFirstOutput] getInst]
  set upper [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  puts $handle "  $label [get_full_name $register] at [location $inst] on [$leaf getName] at [location $leaf], fed by [$upper getName], [expr {[llength [$net getITerms]] - 1}] sinks"
}

set loop [find_timing_paths -path_delay max -corner slow -from $loop_from -to $loop_to]
set hold [find_timing_paths -path_delay min -corner fast {*}$hold_to]
if {$loop eq "" || $hold eq ""} { error "compare_paths: no loop or hold path found" }

set handle [open $::env(OUT).nets w]
path_nets $handle "loop setup, slow" $loop
clock_leaf $handle launch [get_cells -of_objects [get_property $loop startpoint]]
clock_leaf $handle capture [get_cells -of_objects [get_property $loop endpoint]]
puts $handle ""
path_nets $handle "hold, fast" $hold
clock_leaf $handle capture [get_cells -of_objects [get_property $hold endpoint]]
close $handle

set handle [open $::env(OUT).paths w]
close $handle
report_checks -path_delay max -corner slow -from $loop_from -to $loop_to -format full_clock_expanded -fields $fields -digits 1 >> $::env(OUT).paths
report_checks -path_delay min -corner fast {*}$hold_to -format full_clock_expanded -fields $fields -digits 1 >> $::env(OUT).paths
puts "compare_paths: loop [format %.1f [get_property $loop slack]] ps, hold [format %.1f [get_property $hold slack]] ps, written to $::env(OUT).paths and $::env(OUT).nets"
