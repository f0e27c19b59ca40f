# cells of the buffers in front of the partitions' clock pins: one adds some 10 to 30 ps by size
# and threshold
set partition_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# clock arrival of clk_tx at a pin at SS, midway between its earliest and latest rise, in ps
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {\(clk_tx\s+\^\)\s+r\s+([-\d.]+):([-\d.]+)} $line -> early late]} { lappend times $early $late }
  }
  if {![llength $times]} { error "no rising clk_tx at [get_full_name $pin]" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

# a partition's registers at their mean clock arrival, which its view set gives from its own layout
proc partition_registers {inst} {
  set master [get_property $inst ref_name]
  set file [open build/$master/views/${master}_SS.arrival]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion]} { error "$master: no mean clock arrival in its views" }
  expr {[slow_arrival [get_pins [get_full_name $inst]/clk_tx]] + $insertion}
}

# the mean arrival of the top's own registers
proc top_registers {} {
  set times {}
  foreach pin [all_registers -clock clk_tx -clock_pins] {
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} { lappend times [slow_arrival $pin] }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc partitions {} {
  get_cells -filter "ref_name == dpd_channel || ref_name == dpd_estimator"
}
