set period 709

create_clock -name clk_tx -period $period [get_ports clk_tx]
set_clock_uncertainty -setup 21 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

# functional mode holds the test controls off
set_case_analysis 0 [get_ports test_mode]
# functional mode holds the scan muxes on their data inputs
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Ports count from the register nearest the mean clock arrival. Sign-off times one corner a
# session; the layout flow's hold repair, with two corners loaded, names the corner whose
# register it takes (port_corner, see the flow's setup script).
set outside [if {[info exists ::port_corner]} {port_reference clk_tx $::port_corner} else {at_mean_arrival clk_tx}]

# feedback from the east edge
set_input_delay {*}$outside -max 385 [get_ports {fb_*}]
set_input_delay {*}$outside -min 0 [get_ports {fb_*}]

# register bus, estimator and readback through the top pipeline
set pipeline [expr {0.4 * $period}]
set_input_delay {*}$outside -max $pipeline [get_ports {rst_n reg_req_* rb_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n reg_req_* rb_*}]
set_output_delay {*}$outside -max $pipeline [get_ports {reg_rsp_* est_*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rsp_* est_*}]

# scan
set_input_delay {*}$outside -max $pipeline [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max $pipeline [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
