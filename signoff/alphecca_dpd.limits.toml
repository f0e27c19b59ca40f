# Top level: four dpd_channel and one dpd_estimator partition, the packet
# decoder and the receive pass-through.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M7"

[power]
corner = "SS"

# clocks, functional mode
[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift at 100 MHz on the same ports
[[timing.clock]]
name = "clk_tx"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_rx"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets, functional mode, from the mean clock arrival
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "hop*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rxp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_lms_iteration_cycles"
max = 1100

# outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 125612
