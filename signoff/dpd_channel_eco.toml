include = "signoff/dpd_channel_eco.limits.toml"
design = "designs/dpd_channel_eco.json"

[files]
synth = "build/dpd_channel_eco/synth.v"
def = "build/dpd_channel_eco/final.def"
gds = "build/dpd_channel_eco/final.gds"

# the ECO starts from the signed-off base database and changes metal alone
[frozen]
start = "build/dpd_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the five spare flops that eco/metal_patch.py takes (its aliases list names them): the other spares'
# places and sizes stay under the cells goals below
except = ["spare_t19_18", "spare_t16_17", "spare_t18_17", "spare_t15_18", "spare_t31_17"]
reason = "the continuous-phase bit of each profile and hop_plain are spare flops that keep their names, cells and places; their clock pins join existing leaves, so the clock tree gains them as sinks"

# size of the ECO: metal only, so no cell of the base is added, removed, moved or resized
[[goal]]
figure = "eco_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"

# from signoff/dpd_channel.toml, first mode on, written by make eco-descriptions
[[mode]]
name = "func"
sdc = ["constraints/dpd_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_channel_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the lock-up latches are added in layout, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold a scan bit for half a cycle where a chain passes from one clock branch to another"

# port budgets of this partition, from the mean clock arrival at its registers
# register stages of the top's pipelines get 40% of the period on each side
# samples: the top's 285 ps and 65 ps of port buffer and north-band wire
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# hop: the top's 320 ps and 65 ps of port buffer and north-band wire
[[timing.port]]
name = "hop_*"
modes = ["func"]
input_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# DAC words: the top's 355 ps and 30 ps of port buffer and south-band wire
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "reg_req_*"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "reg_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "rb_*"
modes = ["func"]
output_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2836]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# the clock port's driver
[[timing.port]]
name = "clk_tx"
driver = "BUFx2_ASAP7_75t_R"

# scan shift at 100 MHz: every port at 40% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

# feed points where the top's M7 straps cross the M6 supply pins, every 9.6 um along each, written by scripts/power_sources.py from the floorplan
[power]
sources.VDD = [
  ["M6", 4.896, 1.890], ["M6", 14.496, 1.890], ["M6", 24.096, 1.890], ["M6", 33.696, 1.890], ["M6", 43.296, 1.890], ["M6", 52.896, 1.890], ["M6", 62.496, 1.890],
  ["M6", 4.896, 246.780], ["M6", 14.496, 246.780], ["M6", 24.096, 246.780], ["M6", 33.696, 246.780], ["M6", 43.296, 246.780], ["M6", 52.896, 246.780], ["M6", 62.496, 246.780],
  ["M6", 4.896, 235.980], ["M6", 14.496, 235.980], ["M6", 24.096, 235.980], ["M6", 33.696, 235.980], ["M6", 43.296, 235.980], ["M6", 52.896, 235.980], ["M6", 62.496, 235.980],
  ["M6", 4.896, 225.180], ["M6", 14.496, 225.180], ["M6", 24.096, 225.180], ["M6", 33.696, 225.180], ["M6", 43.296, 225.180], ["M6", 52.896, 225.180], ["M6", 62.496, 225.180],
  ["M6", 4.896, 214.380], ["M6", 14.496, 214.380], ["M6", 24.096, 214.380], ["M6", 33.696, 214.380], ["M6", 43.296, 214.380], ["M6", 52.896, 214.380], ["M6", 62.496, 214.380],
  ["M6", 4.896, 203.580], ["M6", 14.496, 203.580], ["M6", 24.096, 203.580], ["M6", 33.696, 203.580], ["M6", 43.296, 203.580], ["M6", 52.896, 203.580], ["M6", 62.496, 203.580],
  ["M6", 4.896, 192.780], ["M6", 14.496, 192.780], ["M6", 24.096, 192.780], ["M6", 33.696, 192.780], ["M6", 43.296, 192.780], ["M6", 52.896, 192.780], ["M6", 62.496, 192.780],
  ["M6", 4.896, 181.980], ["M6", 14.496, 181.980], ["M6", 24.096, 181.980], ["M6", 33.696, 181.980], ["M6", 43.296, 181.980], ["M6", 52.896, 181.980], ["M6", 62.496, 181.980],
  ["M6", 4.896, 171.180], ["M6", 14.496, 171.180], ["M6", 24.096, 171.180], ["M6", 33.696, 171.180], ["M6", 43.296, 171.180], ["M6", 52.896, 171.180], ["M6", 62.496, 171.180],
  ["M6", 4.896, 160.380], ["M6", 14.496, 160.380], ["M6", 24.096, 160.380], ["M6", 33.696, 160.380], ["M6", 43.296, 160.380], ["M6", 52.896, 160.380], ["M6", 62.496, 160.380],
  ["M6", 4.896, 149.580], ["M6", 14.496, 149.580], ["M6", 24.096, 149.580], ["M6", 33.696, 149.580], ["M6", 43.296, 149.580], ["M6", 52.896, 149.580], ["M6", 62.496, 149.580],
  ["M6", 4.896, 138.780], ["M6", 14.496, 138.780], ["M6", 24.096, 138.780], ["M6", 33.696, 138.780], ["M6", 43.296, 138.780], ["M6", 52.896, 138.780], ["M6", 62.496, 138.780],
  ["M6", 4.896, 127.980], ["M6", 14.496, 127.980], ["M6", 24.096, 127.980], ["M6", 33.696, 127.980], ["M6", 43.296, 127.980], ["M6", 52.896, 127.980], ["M6", 62.496, 127.980],
  ["M6", 4.896, 117.180], ["M6", 14.496, 117.180], ["M6", 24.096, 117.180], ["M6", 33.696, 117.180], ["M6", 43.296, 117.180], ["M6", 52.896, 117.180], ["M6", 62.496, 117.180],
  ["M6", 4.896, 106.380], ["M6", 14.496, 106.380], ["M6", 24.096, 106.380], ["M6", 33.696, 106.380], ["M6", 43.296, 106.380], ["M6", 52.896, 106.380], ["M6", 62.496, 106.380],
  ["M6", 4.896, 95.580], ["M6", 14.496, 95.580], ["M6", 24.096, 95.580], ["M6", 33.696, 95.580], ["M6", 43.296, 95.580], ["M6", 52.896, 95.580], ["M6", 62.496, 95.580],
  ["M6", 4.896, 84.780], ["M6", 14.496, 84.780], ["M6", 24.096, 84.780], ["M6", 33.696, 84.780], ["M6", 43.296, 84.780], ["M6", 52.896, 84.780], ["M6", 62.496, 84.780],
  ["M6", 4.896, 73.980], ["M6", 14.496, 73.980], ["M6", 24.096, 73.980], ["M6", 33.696, 73.980], ["M6", 43.296, 73.980], ["M6", 52.896, 73.980], ["M6", 62.496, 73.980],
  ["M6", 4.896, 63.180], ["M6", 14.496, 63.180], ["M6", 24.096, 63.180], ["M6", 33.696, 63.180], ["M6", 43.296, 63.180], ["M6", 52.896, 63.180], ["M6", 62.496, 63.180],
  ["M6", 4.896, 52.380], ["M6", 14.496, 52.380], ["M6", 24.096, 52.380], ["M6", 33.696, 52.380], ["M6", 43.296, 52.380], ["M6", 52.896, 52.380], ["M6", 62.496, 52.380],
  ["M6", 4.896, 41.580], ["M6", 14.496, 41.580], ["M6", 24.096, 41.580], ["M6", 33.696, 41.580], ["M6", 43.296, 41.580], ["M6", 52.896, 41.580], ["M6", 62.496, 41.580],
  ["M6", 4.896, 30.780], ["M6", 14.496, 30.780], ["M6", 24.096, 30.780], ["M6", 33.696, 30.780], ["M6", 43.296, 30.780], ["M6", 52.896, 30.780], ["M6", 62.496, 30.780],
  ["M6", 4.896, 19.980], ["M6", 14.496, 19.980], ["M6", 24.096, 19.980], ["M6", 33.696, 19.980], ["M6", 43.296, 19.980], ["M6", 52.896, 19.980], ["M6", 62.496, 19.980],
  ["M6", 4.896, 9.180], ["M6", 14.496, 9.180], ["M6", 24.096, 9.180], ["M6", 33.696, 9.180], ["M6", 43.296, 9.180], ["M6", 52.896, 9.180], ["M6", 62.496, 9.180],
]
sources.VSS = [
  ["M6", 5.696, 241.380], ["M6", 15.296, 241.380], ["M6", 24.896, 241.380], ["M6", 34.496, 241.380], ["M6", 44.096, 241.380], ["M6", 53.696, 241.380], ["M6", 63.296, 241.380],
  ["M6", 5.696, 230.580], ["M6", 15.296, 230.580], ["M6", 24.896, 230.580], ["M6", 34.496, 230.580], ["M6", 44.096, 230.580], ["M6", 53.696, 230.580], ["M6", 63.296, 230.580],
  ["M6", 5.696, 219.780], ["M6", 15.296, 219.780], ["M6", 24.896, 219.780], ["M6", 34.496, 219.780], ["M6", 44.096, 219.780], ["M6", 53.696, 219.780], ["M6", 63.296, 219.780],
  ["M6", 5.696, 208.980], ["M6", 15.296, 208.980], ["M6", 24.896, 208.980], ["M6", 34.496, 208.980], ["M6", 44.096, 208.980], ["M6", 53.696, 208.980], ["M6", 63.296, 208.980],
  ["M6", 5.696, 198.180], ["M6", 15.296, 198.180], ["M6", 24.896, 198.180], ["M6", 34.496, 198.180], ["M6", 44.096, 198.180], ["M6", 53.696, 198.180], ["M6", 63.296, 198.180],
  ["M6", 5.696, 187.380], ["M6", 15.296, 187.380], ["M6", 24.896, 187.380], ["M6", 34.496, 187.380], ["M6", 44.096, 187.380], ["M6", 53.696, 187.380], ["M6", 63.296, 187.380],
  ["M6", 5.696, 176.580], ["M6", 15.296, 176.580], ["M6", 24.896, 176.580], ["M6", 34.496, 176.580], ["M6", 44.096, 176.580], ["M6", 53.696, 176.580], ["M6", 63.296, 176.580],
  ["M6", 5.696, 165.780], ["M6", 15.296, 165.780], ["M6", 24.896, 165.780], ["M6", 34.496, 165.780], ["M6", 44.096, 165.780], ["M6", 53.696, 165.780], ["M6", 63.296, 165.780],
  ["M6", 5.696, 154.980], ["M6", 15.296, 154.980], ["M6", 24.896, 154.980], ["M6", 34.496, 154.980], ["M6", 44.096, 154.980], ["M6", 53.696, 154.980], ["M6", 63.296, 154.980],
  ["M6", 5.696, 144.180], ["M6", 15.296, 144.180], ["M6", 24.896, 144.180], ["M6", 34.496, 144.180], ["M6", 44.096, 144.180], ["M6", 53.696, 144.180], ["M6", 63.296, 144.180],
  ["M6", 5.696, 133.380], ["M6", 15.296, 133.380], ["M6", 24.896, 133.380], ["M6", 34.496, 133.380], ["M6", 44.096, 133.380], ["M6", 53.696, 133.380], ["M6", 63.296, 133.380],
  ["M6", 5.696, 122.580], ["M6", 15.296, 122.580], ["M6", 24.896, 122.580], ["M6", 34.496, 122.580], ["M6", 44.096, 122.580], ["M6", 53.696, 122.580], ["M6", 63.296, 122.580],
  ["M6", 5.696, 111.780], ["M6", 15.296, 111.780], ["M6", 24.896, 111.780], ["M6", 34.496, 111.780], ["M6", 44.096, 111.780], ["M6", 53.696, 111.780], ["M6", 63.296, 111.780],
  ["M6", 5.696, 100.980], ["M6", 15.296, 100.980], ["M6", 24.896, 100.980], ["M6", 34.496, 100.980], ["M6", 44.096, 100.980], ["M6", 53.696, 100.980], ["M6", 63.296, 100.980],
  ["M6", 5.696, 90.180], ["M6", 15.296, 90.180], ["M6", 24.896, 90.180], ["M6", 34.496, 90.180], ["M6", 44.096, 90.180], ["M6", 53.696, 90.180], ["M6", 63.296, 90.180],
  ["M6", 5.696, 79.380], ["M6", 15.296, 79.380], ["M6", 24.896, 79.380], ["M6", 34.496, 79.380], ["M6", 44.096, 79.380], ["M6", 53.696, 79.380], ["M6", 63.296, 79.380],
  ["M6", 5.696, 68.580], ["M6", 15.296, 68.580], ["M6", 24.896, 68.580], ["M6", 34.496, 68.580], ["M6", 44.096, 68.580], ["M6", 53.696, 68.580], ["M6", 63.296, 68.580],
  ["M6", 5.696, 57.780], ["M6", 15.296, 57.780], ["M6", 24.896, 57.780], ["M6", 34.496, 57.780], ["M6", 44.096, 57.780], ["M6", 53.696, 57.780], ["M6", 63.296, 57.780],
  ["M6", 5.696, 46.980], ["M6", 15.296, 46.980], ["M6", 24.896, 46.980], ["M6", 34.496, 46.980], ["M6", 44.096, 46.980], ["M6", 53.696, 46.980], ["M6", 63.296, 46.980],
  ["M6", 5.696, 36.180], ["M6", 15.296, 36.180], ["M6", 24.896, 36.180], ["M6", 34.496, 36.180], ["M6", 44.096, 36.180], ["M6", 53.696, 36.180], ["M6", 63.296, 36.180],
  ["M6", 5.696, 25.380], ["M6", 15.296, 25.380], ["M6", 24.896, 25.380], ["M6", 34.496, 25.380], ["M6", 44.096, 25.380], ["M6", 53.696, 25.380], ["M6", 63.296, 25.380],
  ["M6", 5.696, 14.580], ["M6", 15.296, 14.580], ["M6", 24.896, 14.580], ["M6", 34.496, 14.580], ["M6", 44.096, 14.580], ["M6", 53.696, 14.580], ["M6", 63.296, 14.580],
  ["M6", 5.696, 3.780], ["M6", 15.296, 3.780], ["M6", 24.896, 3.780], ["M6", 34.496, 3.780], ["M6", 44.096, 3.780], ["M6", 53.696, 3.780], ["M6", 63.296, 3.780],
]
