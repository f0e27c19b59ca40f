include = "signoff/dpd_estimator.limits.toml"
design = "designs/dpd_estimator.json"

[files]
synth = "build/dpd_estimator/synth.v"
def = "build/dpd_estimator/final.def"
gds = "build/dpd_estimator/final.gds"

# outline settled at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 17668

[[mode]]
name = "func"
sdc = ["constraints/dpd_estimator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_estimator_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the lock-up latches are added in layout, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "the register bus carries 32-bit words, and the estimator's widest register fields end at bit 11 (taps) and bit 17 (lane shift), so these bits are reserved and ignored on writes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches hold a scan bit for half a cycle where a chain passes from one clock branch to another"

# port budgets of this partition, from the mean clock arrival at its registers
# register stages of the top's pipelines get 40% of the period on each side
# feedback: the top's 320 ps and 65 ps of port buffer and east-strip wire
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.385]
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
name = "rb_*"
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
name = "est_*"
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

# feed points where the top's M7 straps cross the M6 supply pins, written by scripts/power_sources.py from the floorplan
[power]
sources.VDD = [
  ["M6", 2.400, 246.780], ["M6", 12.000, 246.780], ["M6", 21.600, 246.780], ["M6", 31.200, 246.780], ["M6", 40.800, 246.780], ["M6", 50.400, 246.780], ["M6", 60.000, 246.780], ["M6", 69.600, 246.780],
  ["M6", 2.400, 235.980], ["M6", 12.000, 235.980], ["M6", 21.600, 235.980], ["M6", 31.200, 235.980], ["M6", 40.800, 235.980], ["M6", 50.400, 235.980], ["M6", 60.000, 235.980], ["M6", 69.600, 235.980],
  ["M6", 2.400, 225.180], ["M6", 12.000, 225.180], ["M6", 21.600, 225.180], ["M6", 31.200, 225.180], ["M6", 40.800, 225.180], ["M6", 50.400, 225.180], ["M6", 60.000, 225.180], ["M6", 69.600, 225.180],
  ["M6", 2.400, 214.380], ["M6", 12.000, 214.380], ["M6", 21.600, 214.380], ["M6", 31.200, 214.380], ["M6", 40.800, 214.380], ["M6", 50.400, 214.380], ["M6", 60.000, 214.380], ["M6", 69.600, 214.380],
  ["M6", 2.400, 203.580], ["M6", 12.000, 203.580], ["M6", 21.600, 203.580], ["M6", 31.200, 203.580], ["M6", 40.800, 203.580], ["M6", 50.400, 203.580], ["M6", 60.000, 203.580], ["M6", 69.600, 203.580],
  ["M6", 2.400, 192.780], ["M6", 12.000, 192.780], ["M6", 21.600, 192.780], ["M6", 31.200, 192.780], ["M6", 40.800, 192.780], ["M6", 50.400, 192.780], ["M6", 60.000, 192.780], ["M6", 69.600, 192.780],
  ["M6", 2.400, 181.980], ["M6", 12.000, 181.980], ["M6", 21.600, 181.980], ["M6", 31.200, 181.980], ["M6", 40.800, 181.980], ["M6", 50.400, 181.980], ["M6", 60.000, 181.980], ["M6", 69.600, 181.980],
  ["M6", 2.400, 171.180], ["M6", 12.000, 171.180], ["M6", 21.600, 171.180], ["M6", 31.200, 171.180], ["M6", 40.800, 171.180], ["M6", 50.400, 171.180], ["M6", 60.000, 171.180], ["M6", 69.600, 171.180],
  ["M6", 2.400, 160.380], ["M6", 12.000, 160.380], ["M6", 21.600, 160.380], ["M6", 31.200, 160.380], ["M6", 40.800, 160.380], ["M6", 50.400, 160.380], ["M6", 60.000, 160.380], ["M6", 69.600, 160.380],
  ["M6", 2.400, 149.580], ["M6", 12.000, 149.580], ["M6", 21.600, 149.580], ["M6", 31.200, 149.580], ["M6", 40.800, 149.580], ["M6", 50.400, 149.580], ["M6", 60.000, 149.580], ["M6", 69.600, 149.580],
  ["M6", 2.400, 138.780], ["M6", 12.000, 138.780], ["M6", 21.600, 138.780], ["M6", 31.200, 138.780], ["M6", 40.800, 138.780], ["M6", 50.400, 138.780], ["M6", 60.000, 138.780], ["M6", 69.600, 138.780],
  ["M6", 2.400, 127.980], ["M6", 12.000, 127.980], ["M6", 21.600, 127.980], ["M6", 31.200, 127.980], ["M6", 40.800, 127.980], ["M6", 50.400, 127.980], ["M6", 60.000, 127.980], ["M6", 69.600, 127.980],
  ["M6", 2.400, 117.180], ["M6", 12.000, 117.180], ["M6", 21.600, 117.180], ["M6", 31.200, 117.180], ["M6", 40.800, 117.180], ["M6", 50.400, 117.180], ["M6", 60.000, 117.180], ["M6", 69.600, 117.180],
  ["M6", 2.400, 106.380], ["M6", 12.000, 106.380], ["M6", 21.600, 106.380], ["M6", 31.200, 106.380], ["M6", 40.800, 106.380], ["M6", 50.400, 106.380], ["M6", 60.000, 106.380], ["M6", 69.600, 106.380],
  ["M6", 2.400, 95.580], ["M6", 12.000, 95.580], ["M6", 21.600, 95.580], ["M6", 31.200, 95.580], ["M6", 40.800, 95.580], ["M6", 50.400, 95.580], ["M6", 60.000, 95.580], ["M6", 69.600, 95.580],
  ["M6", 2.400, 84.780], ["M6", 12.000, 84.780], ["M6", 21.600, 84.780], ["M6", 31.200, 84.780], ["M6", 40.800, 84.780], ["M6", 50.400, 84.780], ["M6", 60.000, 84.780], ["M6", 69.600, 84.780],
  ["M6", 2.400, 73.980], ["M6", 12.000, 73.980], ["M6", 21.600, 73.980], ["M6", 31.200, 73.980], ["M6", 40.800, 73.980], ["M6", 50.400, 73.980], ["M6", 60.000, 73.980], ["M6", 69.600, 73.980],
  ["M6", 2.400, 63.180], ["M6", 12.000, 63.180], ["M6", 21.600, 63.180], ["M6", 31.200, 63.180], ["M6", 40.800, 63.180], ["M6", 50.400, 63.180], ["M6", 60.000, 63.180], ["M6", 69.600, 63.180],
  ["M6", 2.400, 52.380], ["M6", 12.000, 52.380], ["M6", 21.600, 52.380], ["M6", 31.200, 52.380], ["M6", 40.800, 52.380], ["M6", 50.400, 52.380], ["M6", 60.000, 52.380], ["M6", 69.600, 52.380],
  ["M6", 2.400, 41.580], ["M6", 12.000, 41.580], ["M6", 21.600, 41.580], ["M6", 31.200, 41.580], ["M6", 40.800, 41.580], ["M6", 50.400, 41.580], ["M6", 60.000, 41.580], ["M6", 69.600, 41.580],
  ["M6", 2.400, 30.780], ["M6", 12.000, 30.780], ["M6", 21.600, 30.780], ["M6", 31.200, 30.780], ["M6", 40.800, 30.780], ["M6", 50.400, 30.780], ["M6", 60.000, 30.780], ["M6", 69.600, 30.780],
  ["M6", 2.400, 19.980], ["M6", 12.000, 19.980], ["M6", 21.600, 19.980], ["M6", 31.200, 19.980], ["M6", 40.800, 19.980], ["M6", 50.400, 19.980], ["M6", 60.000, 19.980], ["M6", 69.600, 19.980],
  ["M6", 2.400, 9.180], ["M6", 12.000, 9.180], ["M6", 21.600, 9.180], ["M6", 31.200, 9.180], ["M6", 40.800, 9.180], ["M6", 50.400, 9.180], ["M6", 60.000, 9.180], ["M6", 69.600, 9.180],
]
sources.VSS = [
  ["M6", 7.200, 241.380], ["M6", 16.800, 241.380], ["M6", 26.400, 241.380], ["M6", 36.000, 241.380], ["M6", 45.600, 241.380], ["M6", 55.200, 241.380], ["M6", 64.800, 241.380],
  ["M6", 7.200, 230.580], ["M6", 16.800, 230.580], ["M6", 26.400, 230.580], ["M6", 36.000, 230.580], ["M6", 45.600, 230.580], ["M6", 55.200, 230.580], ["M6", 64.800, 230.580],
  ["M6", 7.200, 219.780], ["M6", 16.800, 219.780], ["M6", 26.400, 219.780], ["M6", 36.000, 219.780], ["M6", 45.600, 219.780], ["M6", 55.200, 219.780], ["M6", 64.800, 219.780],
  ["M6", 7.200, 208.980], ["M6", 16.800, 208.980], ["M6", 26.400, 208.980], ["M6", 36.000, 208.980], ["M6", 45.600, 208.980], ["M6", 55.200, 208.980], ["M6", 64.800, 208.980],
  ["M6", 7.200, 198.180], ["M6", 16.800, 198.180], ["M6", 26.400, 198.180], ["M6", 36.000, 198.180], ["M6", 45.600, 198.180], ["M6", 55.200, 198.180], ["M6", 64.800, 198.180],
  ["M6", 7.200, 187.380], ["M6", 16.800, 187.380], ["M6", 26.400, 187.380], ["M6", 36.000, 187.380], ["M6", 45.600, 187.380], ["M6", 55.200, 187.380], ["M6", 64.800, 187.380],
  ["M6", 7.200, 176.580], ["M6", 16.800, 176.580], ["M6", 26.400, 176.580], ["M6", 36.000, 176.580], ["M6", 45.600, 176.580], ["M6", 55.200, 176.580], ["M6", 64.800, 176.580],
  ["M6", 7.200, 165.780], ["M6", 16.800, 165.780], ["M6", 26.400, 165.780], ["M6", 36.000, 165.780], ["M6", 45.600, 165.780], ["M6", 55.200, 165.780], ["M6", 64.800, 165.780],
  ["M6", 7.200, 154.980], ["M6", 16.800, 154.980], ["M6", 26.400, 154.980], ["M6", 36.000, 154.980], ["M6", 45.600, 154.980], ["M6", 55.200, 154.980], ["M6", 64.800, 154.980],
  ["M6", 7.200, 144.180], ["M6", 16.800, 144.180], ["M6", 26.400, 144.180], ["M6", 36.000, 144.180], ["M6", 45.600, 144.180], ["M6", 55.200, 144.180], ["M6", 64.800, 144.180],
  ["M6", 7.200, 133.380], ["M6", 16.800, 133.380], ["M6", 26.400, 133.380], ["M6", 36.000, 133.380], ["M6", 45.600, 133.380], ["M6", 55.200, 133.380], ["M6", 64.800, 133.380],
  ["M6", 7.200, 122.580], ["M6", 16.800, 122.580], ["M6", 26.400, 122.580], ["M6", 36.000, 122.580], ["M6", 45.600, 122.580], ["M6", 55.200, 122.580], ["M6", 64.800, 122.580],
  ["M6", 7.200, 111.780], ["M6", 16.800, 111.780], ["M6", 26.400, 111.780], ["M6", 36.000, 111.780], ["M6", 45.600, 111.780], ["M6", 55.200, 111.780], ["M6", 64.800, 111.780],
  ["M6", 7.200, 100.980], ["M6", 16.800, 100.980], ["M6", 26.400, 100.980], ["M6", 36.000, 100.980], ["M6", 45.600, 100.980], ["M6", 55.200, 100.980], ["M6", 64.800, 100.980],
  ["M6", 7.200, 90.180], ["M6", 16.800, 90.180], ["M6", 26.400, 90.180], ["M6", 36.000, 90.180], ["M6", 45.600, 90.180], ["M6", 55.200, 90.180], ["M6", 64.800, 90.180],
  ["M6", 7.200, 79.380], ["M6", 16.800, 79.380], ["M6", 26.400, 79.380], ["M6", 36.000, 79.380], ["M6", 45.600, 79.380], ["M6", 55.200, 79.380], ["M6", 64.800, 79.380],
  ["M6", 7.200, 68.580], ["M6", 16.800, 68.580], ["M6", 26.400, 68.580], ["M6", 36.000, 68.580], ["M6", 45.600, 68.580], ["M6", 55.200, 68.580], ["M6", 64.800, 68.580],
  ["M6", 7.200, 57.780], ["M6", 16.800, 57.780], ["M6", 26.400, 57.780], ["M6", 36.000, 57.780], ["M6", 45.600, 57.780], ["M6", 55.200, 57.780], ["M6", 64.800, 57.780],
  ["M6", 7.200, 46.980], ["M6", 16.800, 46.980], ["M6", 26.400, 46.980], ["M6", 36.000, 46.980], ["M6", 45.600, 46.980], ["M6", 55.200, 46.980], ["M6", 64.800, 46.980],
  ["M6", 7.200, 36.180], ["M6", 16.800, 36.180], ["M6", 26.400, 36.180], ["M6", 36.000, 36.180], ["M6", 45.600, 36.180], ["M6", 55.200, 36.180], ["M6", 64.800, 36.180],
  ["M6", 7.200, 25.380], ["M6", 16.800, 25.380], ["M6", 26.400, 25.380], ["M6", 36.000, 25.380], ["M6", 45.600, 25.380], ["M6", 55.200, 25.380], ["M6", 64.800, 25.380],
  ["M6", 7.200, 14.580], ["M6", 16.800, 14.580], ["M6", 26.400, 14.580], ["M6", 36.000, 14.580], ["M6", 45.600, 14.580], ["M6", 55.200, 14.580], ["M6", 64.800, 14.580],
  ["M6", 7.200, 3.780], ["M6", 16.800, 3.780], ["M6", 26.400, 3.780], ["M6", 36.000, 3.780], ["M6", 45.600, 3.780], ["M6", 55.200, 3.780], ["M6", 64.800, 3.780],
]
