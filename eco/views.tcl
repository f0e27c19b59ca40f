# the channel's view script, run on the ECO's folder
set handle [open flow/views.tcl]
set script [read $handle]
close $handle
set line {set build build/$design}
if {[string first $line $script] < 0} { error "eco: flow/views.tcl no longer sets its folder as '$line'" }
eval [string map [list $line {set build $::env(BUILD)}] $script]
