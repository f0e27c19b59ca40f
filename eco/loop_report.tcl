# the NCO loop: its phase and remainder registers, to and from each other
set loop_registers {}
foreach cell [get_cells u_loop.*] {
  if {[regexp {^u_loop\.(phase|remainder)\\?\[} [get_full_name $cell]]} { lappend loop_registers $cell }
}

proc report_loop {file} {
  global loop_registers
  set handle [open $file w]
  foreach {corner check} {slow max slow min fast min} {
    set path [find_timing_paths -path_delay $check -corner $corner -from $loop_registers -to $loop_registers]
    puts $handle "loop $check $corner: slack [format %.1f [expr {[get_property $path slack] * 1.0}]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  puts $handle "partition: setup slow [format %.1f [worst_slack -max -corner slow]] hold slow [format %.1f [worst_slack -min -corner slow]] hold fast [format %.1f [worst_slack -min -corner fast]]"
  close $handle
  report_checks -path_delay max -scenes slow -from $loop_registers -to $loop_registers -fields {fanout capacitance slew} -digits 1 >> $file
}
