# the paths that revision 2's patch makes: its registers' inputs and outputs, the read-back bit, the
# phase registers' new selects and the hop_profile ports, at the slow corner for setup and the
# fast one for hold
proc patch_path_line {handle label args} {
  foreach {corner check} {slow max fast min} {
    set path [find_timing_paths -path_delay $check -corner $corner {*}$args]
    if {$path eq ""} {
      puts $handle [format "%-44s %s %s: no path" $label $check $corner]
      continue
    }
    puts $handle [format "%-44s %s %s: slack %6.1f ps, %s to %s" $label $check $corner \
      [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

proc report_patch_paths {file} {
  global build
  set handle [open $file w]
  set aliases [open $build/aliases.txt]
  foreach line [split [string trim [read $aliases]] \n] {
    lassign $line spare register
    patch_path_line $handle "$register D" -to [get_pins $spare/D]
    patch_path_line $handle "$register QN" -from [get_pins $spare/CLK]
  }
  close $aliases
  patch_path_line $handle "plain_data\[0\] D" -to [get_pins {u_registers.plain_data\[0\]$_DFF_P_/D}]
  patch_path_line $handle "phase selects" -through [get_nets eco_select_*]
  patch_path_line $handle "hop_profile ports" -from [get_ports {hop_profile[*]}]
  close $handle
  report_checks -path_delay max -scenes slow -from [get_ports {hop_profile[*]}] -fields {fanout capacitance slew} -digits 1 >> $file
  report_checks -path_delay max -scenes slow -through [get_nets eco_select_*] -fields {fanout capacitance slew} -digits 1 >> $file
}
