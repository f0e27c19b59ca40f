# clocks
create_clock -name clk_tx -period 10000 [get_ports clk_tx]
set_clock_uncertainty -setup 21 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

create_clock -name clk_rx -period 10000 [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

# No chain holds flops of both clocks and no other path runs between them,
# so the clocks need no group in shift either.

# shift mode: test bypasses on
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan shift on
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set tx [at_mean_arrival clk_tx]
set rx [at_mean_arrival clk_rx]

# ports
# In shift every clocked port gets 4 ns of the 10 ns period on either side,
# the tester's window at every level.
set tx_scan_in {}
set tx_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
    lappend tx_scan_in [get_ports "scan_in\[$chain\]"]
    lappend tx_scan_out [get_ports "scan_out\[$chain\]"]
}
set tx_inputs [concat $tx_scan_in [get_ports {smp*_data* smp*_valid hop*_strobe hop*_profile* fb_data* fb_valid fb_trigger cfg_in_data* cfg_in_valid cfg_out_ready}]]
set tx_outputs [concat $tx_scan_out [get_ports {dac*_data* cfg_out_data* cfg_out_valid cfg_in_ready}]]
set rx_inputs [get_ports {scan_in[44] scan_in[45] rxp_in_data* rxp_in_valid}]
set rx_outputs [get_ports {scan_out[44] scan_out[45] rxp_out_data* rxp_out_valid}]

set_input_delay {*}$tx -max 4000 $tx_inputs
set_input_delay {*}$tx -min 0 $tx_inputs
set_output_delay {*}$tx -max 4000 $tx_outputs
set_output_delay {*}$tx -min 0 $tx_outputs

set_input_delay {*}$rx -max 4000 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs
set_output_delay {*}$rx -max 4000 $rx_outputs
set_output_delay {*}$rx -min 0 $rx_outputs

# resets
# With test_mode high the reset pins bypass the synchronizers and drive the
# reset registers directly. The tester holds them still while shifting, so
# they stay asynchronous and are bounded at one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_tx_n]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_rx_n]
set_false_path -hold -from [get_ports rst_rx_n]
