# clocks
create_clock -name clk_tx -period 709 [get_ports clk_tx]
set_clock_uncertainty -setup 21 [get_clocks clk_tx]
set_clock_uncertainty -hold 8 [get_clocks clk_tx]

create_clock -name clk_rx -period 833 [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

# clk_tx and clk_rx are asynchronous, but no path runs between them, so no
# clock group is set. A path added between them would be timed as if the
# clocks were related, and needs a synchronizer and a set_max_delay instead.

# functional mode: scan and test bypasses off
set_case_analysis 0 [get_ports test_mode]
# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Ports count from the register nearest the mean clock arrival. Sign-off times one corner a
# session; the layout flow's hold repair, with two corners loaded, names the corner whose
# register it takes (port_corner, see the flow's setup script).
set tx [if {[info exists ::port_corner]} {port_reference clk_tx $::port_corner} else {at_mean_arrival clk_tx}]
set rx [if {[info exists ::port_corner]} {port_reference clk_rx $::port_corner} else {at_mean_arrival clk_rx}]

# samples and hop
set tx_samples [get_ports {smp*_data* smp*_valid}]
set_input_delay {*}$tx -max 285 $tx_samples
set_input_delay {*}$tx -min 0 $tx_samples

set tx_hop [get_ports {hop*_strobe hop*_profile*}]
set_input_delay {*}$tx -max 320 $tx_hop
set_input_delay {*}$tx -min 0 $tx_hop

# dac words
set tx_dac [get_ports {dac*_data*}]
set_output_delay {*}$tx -max 355 $tx_dac
set_output_delay {*}$tx -min 0 $tx_dac

# feedback
set tx_feedback [get_ports {fb_data* fb_valid fb_trigger}]
set_input_delay {*}$tx -max 320 $tx_feedback
set_input_delay {*}$tx -min 0 $tx_feedback

# configuration packets
set tx_packet_in [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$tx -max 390 $tx_packet_in
set_input_delay {*}$tx -min 0 $tx_packet_in

set tx_packet_out [get_ports {cfg_out_data* cfg_out_valid cfg_in_ready}]
set_output_delay {*}$tx -max 390 $tx_packet_out
set_output_delay {*}$tx -min 0 $tx_packet_out

# receive pass-through
set rx_in [get_ports {rxp_in_data* rxp_in_valid}]
set_input_delay {*}$rx -max 375 $rx_in
set_input_delay {*}$rx -min 0 $rx_in

set rx_out [get_ports {rxp_out_data* rxp_out_valid}]
set_output_delay {*}$rx -max 375 $rx_out
set_output_delay {*}$rx -min 0 $rx_out

# scan ports
# With scan_en held at 0 these ports carry nothing, and chains 24 to 39 run
# about 300 um from their partition to the west edge. They get a tenth of the
# period outside, which leaves most of it to the wire. Chains 44 and 45 are
# clk_rx.
set tx_scan_in {}
set tx_scan_out {}
for {set chain 0} {$chain < 44} {incr chain} {
    lappend tx_scan_in [get_ports "scan_in\[$chain\]"]
    lappend tx_scan_out [get_ports "scan_out\[$chain\]"]
}
set rx_scan_in [get_ports {scan_in[44] scan_in[45]}]
set rx_scan_out [get_ports {scan_out[44] scan_out[45]}]

set_input_delay {*}$tx -max 71 $tx_scan_in
set_input_delay {*}$tx -min 0 $tx_scan_in
set_output_delay {*}$tx -max 71 $tx_scan_out
set_output_delay {*}$tx -min 0 $tx_scan_out

set_input_delay {*}$rx -max 83 $rx_scan_in
set_input_delay {*}$rx -min 0 $rx_scan_in
set_output_delay {*}$rx -max 83 $rx_scan_out
set_output_delay {*}$rx -min 0 $rx_scan_out

# resets
# rst_tx_n and rst_rx_n are asynchronous. Only their wire to the two stages
# of each reset synchronizer is bounded, at one period of the domain. The
# assertion that passes on through the stages' set and clear arcs reaches the
# reset registers at no set time, and removal is left to the synchronizer.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_tx_n] \
    -to [get_pins {u_reset.u_tx_sync.u_first/RESETN u_reset.u_tx_sync.u_second/SETN}]
set_false_path -hold -from [get_ports rst_tx_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_rx_n] \
    -to [get_pins {u_reset.u_rx_sync.u_first/RESETN u_reset.u_rx_sync.u_second/SETN}]
set_false_path -hold -from [get_ports rst_rx_n]
