source flow/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement

# a layout with shorts left gets no extracted parasitics, and its timing then rests on estimates
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "finish: no extraction ($message), timing from placement estimates"
  file delete -force $build/final.spef
  estimate_parasitics -placement
} else {
  write_spef $build/final.spef
  read_spef $build/final.spef
}
trim_slvt $slvt_limit $slvt_spare 0.0
spare_check final
report_stage final

save_stage final
write_verilog $build/final.v
