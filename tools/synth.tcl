lassign $argv design out
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# slow corner, three thresholds, macros last
foreach vt {LVT RVT SLVT} {
  read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
foreach block $blocks {
  read_liberty build/$block/views/${block}_SS.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach block $blocks {
  read_lef build/$block/views/$block.lef
}

# flops without a scan twin, flops on the falling edge, latches and scan flops stay out of the netlist
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# SLVT cells count as 10% larger, which keeps them to about a sixth of the cells
set_layout_estimate -figures {leak_price 0.1}
read_rtl -top $design {*}$sources
foreach block $blocks {
  read_rtl -blackbox $block
}

# the NCO loop keeps its path on every cell, so that the floorplan finds it by name
if {$design eq "dpd_channel"} { set_keep_hierarchy nco_loop }

# registers pair by name with the RTL for the sign-off register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc
# port budgets count from the registers' clock, so synthesis takes the clock as arriving there
set_clock_latency 0 [all_clocks]

# High effort builds at medium and high and keeps the better. A single medium draw of the flat
# channel moved its area by up to 3% with an edit elsewhere (the capture ring's clock gates
# redrew the corrector's products). The channel's one high-effort draw still starts at 63.03%
# in its outline, so it keeps the best of four draws, which rate within 0.5% of each other.
set tries [expr {$design eq "dpd_channel" ? 4 : 1}]
synthesize -effort high -tries $tries -stages $out/synth_stages
report_results
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
