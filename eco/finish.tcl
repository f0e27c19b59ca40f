source flow/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# the base's fillers and thresholds stand, so neither fill nor the threshold trim runs again
check_placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
spare_check final
report_stage final

save_stage final
write_verilog $build/final.v
