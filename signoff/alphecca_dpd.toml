include = "signoff/alphecca_dpd.limits.toml"
design = "designs/alphecca_dpd.json"

[files]
synth = "build/alphecca_dpd/synth.v"
def = "build/alphecca_dpd/final.def"
gds = "build/alphecca_dpd/final.gds"

[routing]
top_supply_layer = "M7"

# modes
[[mode]]
name = "func"
sdc = ["constraints/alphecca_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alphecca_dpd_shift.sdc"]

# port budgets that the project sets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dpd_channel"
lef = "build/dpd_channel/views/dpd_channel.lef"
gds = "build/dpd_channel/views/dpd_channel.gds"
lib = { slow = "build/dpd_channel/views/dpd_channel_SS.lib", typical = "build/dpd_channel/views/dpd_channel_TT.lib", fast = "build/dpd_channel/views/dpd_channel_FF.lib" }

[[macro]]
name = "dpd_estimator"
lef = "build/dpd_estimator/views/dpd_estimator.lef"
gds = "build/dpd_estimator/views/dpd_estimator.gds"
lib = { slow = "build/dpd_estimator/views/dpd_estimator_SS.lib", typical = "build/dpd_estimator/views/dpd_estimator_TT.lib", fast = "build/dpd_estimator/views/dpd_estimator_FF.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by the layout flow, and the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_tx_n", "rst_rx_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins around the synchronizers, and the tester holds them still while it shifts"

# the sustained workload's own power at SS, nothing added to the macros (release 1.3 target)
[[goal]]
figure = "sustained_power_mw"
value = "power_mw"
max = 160.0

# feed points where the chip's M8 crosses the M7 supply pins, every 14.4 um along each, written by scripts/power_sources.py from the floorplan
[power]
sources.VDD = [
  ["M7", 440.736, 2.400], ["M7", 440.736, 16.800], ["M7", 440.736, 31.200], ["M7", 440.736, 45.600], ["M7", 440.736, 60.000], ["M7", 440.736, 74.400], ["M7", 440.736, 88.800], ["M7", 440.736, 103.200], ["M7", 440.736, 117.600], ["M7", 440.736, 132.000], ["M7", 440.736, 146.400], ["M7", 440.736, 160.800], ["M7", 440.736, 175.200], ["M7", 440.736, 189.600], ["M7", 440.736, 204.000], ["M7", 440.736, 218.400], ["M7", 440.736, 232.800], ["M7", 440.736, 247.200], ["M7", 440.736, 261.600], ["M7", 440.736, 276.000],
  ["M7", 431.136, 2.400], ["M7", 431.136, 16.800], ["M7", 431.136, 31.200], ["M7", 431.136, 45.600], ["M7", 431.136, 60.000], ["M7", 431.136, 74.400], ["M7", 431.136, 88.800], ["M7", 431.136, 103.200], ["M7", 431.136, 117.600], ["M7", 431.136, 132.000], ["M7", 431.136, 146.400], ["M7", 431.136, 160.800], ["M7", 431.136, 175.200], ["M7", 431.136, 189.600], ["M7", 431.136, 204.000], ["M7", 431.136, 218.400], ["M7", 431.136, 232.800], ["M7", 431.136, 247.200], ["M7", 431.136, 261.600], ["M7", 431.136, 276.000],
  ["M7", 421.536, 2.400], ["M7", 421.536, 16.800], ["M7", 421.536, 31.200], ["M7", 421.536, 45.600], ["M7", 421.536, 60.000], ["M7", 421.536, 74.400], ["M7", 421.536, 88.800], ["M7", 421.536, 103.200], ["M7", 421.536, 117.600], ["M7", 421.536, 132.000], ["M7", 421.536, 146.400], ["M7", 421.536, 160.800], ["M7", 421.536, 175.200], ["M7", 421.536, 189.600], ["M7", 421.536, 204.000], ["M7", 421.536, 218.400], ["M7", 421.536, 232.800], ["M7", 421.536, 247.200], ["M7", 421.536, 261.600], ["M7", 421.536, 276.000],
  ["M7", 411.936, 2.400], ["M7", 411.936, 16.800], ["M7", 411.936, 31.200], ["M7", 411.936, 45.600], ["M7", 411.936, 60.000], ["M7", 411.936, 74.400], ["M7", 411.936, 88.800], ["M7", 411.936, 103.200], ["M7", 411.936, 117.600], ["M7", 411.936, 132.000], ["M7", 411.936, 146.400], ["M7", 411.936, 160.800], ["M7", 411.936, 175.200], ["M7", 411.936, 189.600], ["M7", 411.936, 204.000], ["M7", 411.936, 218.400], ["M7", 411.936, 232.800], ["M7", 411.936, 247.200], ["M7", 411.936, 261.600], ["M7", 411.936, 276.000],
  ["M7", 402.336, 2.400], ["M7", 402.336, 16.800], ["M7", 402.336, 31.200], ["M7", 402.336, 45.600], ["M7", 402.336, 60.000], ["M7", 402.336, 74.400], ["M7", 402.336, 88.800], ["M7", 402.336, 103.200], ["M7", 402.336, 117.600], ["M7", 402.336, 132.000], ["M7", 402.336, 146.400], ["M7", 402.336, 160.800], ["M7", 402.336, 175.200], ["M7", 402.336, 189.600], ["M7", 402.336, 204.000], ["M7", 402.336, 218.400], ["M7", 402.336, 232.800], ["M7", 402.336, 247.200], ["M7", 402.336, 261.600], ["M7", 402.336, 276.000],
  ["M7", 392.736, 2.400], ["M7", 392.736, 16.800], ["M7", 392.736, 31.200], ["M7", 392.736, 45.600], ["M7", 392.736, 60.000], ["M7", 392.736, 74.400], ["M7", 392.736, 88.800], ["M7", 392.736, 103.200], ["M7", 392.736, 117.600], ["M7", 392.736, 132.000], ["M7", 392.736, 146.400], ["M7", 392.736, 160.800], ["M7", 392.736, 175.200], ["M7", 392.736, 189.600], ["M7", 392.736, 204.000], ["M7", 392.736, 218.400], ["M7", 392.736, 232.800], ["M7", 392.736, 247.200], ["M7", 392.736, 261.600], ["M7", 392.736, 276.000],
  ["M7", 383.136, 2.400], ["M7", 383.136, 16.800], ["M7", 383.136, 31.200], ["M7", 383.136, 45.600], ["M7", 383.136, 60.000], ["M7", 383.136, 74.400], ["M7", 383.136, 88.800], ["M7", 383.136, 103.200], ["M7", 383.136, 117.600], ["M7", 383.136, 132.000], ["M7", 383.136, 146.400], ["M7", 383.136, 160.800], ["M7", 383.136, 175.200], ["M7", 383.136, 189.600], ["M7", 383.136, 204.000], ["M7", 383.136, 218.400], ["M7", 383.136, 232.800], ["M7", 383.136, 247.200], ["M7", 383.136, 261.600], ["M7", 383.136, 276.000],
  ["M7", 373.536, 2.400], ["M7", 373.536, 16.800], ["M7", 373.536, 31.200], ["M7", 373.536, 45.600], ["M7", 373.536, 60.000], ["M7", 373.536, 74.400], ["M7", 373.536, 88.800], ["M7", 373.536, 103.200], ["M7", 373.536, 117.600], ["M7", 373.536, 132.000], ["M7", 373.536, 146.400], ["M7", 373.536, 160.800], ["M7", 373.536, 175.200], ["M7", 373.536, 189.600], ["M7", 373.536, 204.000], ["M7", 373.536, 218.400], ["M7", 373.536, 232.800], ["M7", 373.536, 247.200], ["M7", 373.536, 261.600], ["M7", 373.536, 276.000],
  ["M7", 363.936, 2.400], ["M7", 363.936, 16.800], ["M7", 363.936, 31.200], ["M7", 363.936, 45.600], ["M7", 363.936, 60.000], ["M7", 363.936, 74.400], ["M7", 363.936, 88.800], ["M7", 363.936, 103.200], ["M7", 363.936, 117.600], ["M7", 363.936, 132.000], ["M7", 363.936, 146.400], ["M7", 363.936, 160.800], ["M7", 363.936, 175.200], ["M7", 363.936, 189.600], ["M7", 363.936, 204.000], ["M7", 363.936, 218.400], ["M7", 363.936, 232.800], ["M7", 363.936, 247.200], ["M7", 363.936, 261.600], ["M7", 363.936, 276.000],
  ["M7", 354.336, 2.400], ["M7", 354.336, 16.800], ["M7", 354.336, 31.200], ["M7", 354.336, 45.600], ["M7", 354.336, 60.000], ["M7", 354.336, 74.400], ["M7", 354.336, 88.800], ["M7", 354.336, 103.200], ["M7", 354.336, 117.600], ["M7", 354.336, 132.000], ["M7", 354.336, 146.400], ["M7", 354.336, 160.800], ["M7", 354.336, 175.200], ["M7", 354.336, 189.600], ["M7", 354.336, 204.000], ["M7", 354.336, 218.400], ["M7", 354.336, 232.800], ["M7", 354.336, 247.200], ["M7", 354.336, 261.600], ["M7", 354.336, 276.000],
  ["M7", 344.736, 2.400], ["M7", 344.736, 16.800], ["M7", 344.736, 31.200], ["M7", 344.736, 45.600], ["M7", 344.736, 60.000], ["M7", 344.736, 74.400], ["M7", 344.736, 88.800], ["M7", 344.736, 103.200], ["M7", 344.736, 117.600], ["M7", 344.736, 132.000], ["M7", 344.736, 146.400], ["M7", 344.736, 160.800], ["M7", 344.736, 175.200], ["M7", 344.736, 189.600], ["M7", 344.736, 204.000], ["M7", 344.736, 218.400], ["M7", 344.736, 232.800], ["M7", 344.736, 247.200], ["M7", 344.736, 261.600], ["M7", 344.736, 276.000],
  ["M7", 335.136, 2.400], ["M7", 335.136, 16.800], ["M7", 335.136, 31.200], ["M7", 335.136, 45.600], ["M7", 335.136, 60.000], ["M7", 335.136, 74.400], ["M7", 335.136, 88.800], ["M7", 335.136, 103.200], ["M7", 335.136, 117.600], ["M7", 335.136, 132.000], ["M7", 335.136, 146.400], ["M7", 335.136, 160.800], ["M7", 335.136, 175.200], ["M7", 335.136, 189.600], ["M7", 335.136, 204.000], ["M7", 335.136, 218.400], ["M7", 335.136, 232.800], ["M7", 335.136, 247.200], ["M7", 335.136, 261.600], ["M7", 335.136, 276.000],
  ["M7", 325.536, 2.400], ["M7", 325.536, 16.800], ["M7", 325.536, 31.200], ["M7", 325.536, 45.600], ["M7", 325.536, 60.000], ["M7", 325.536, 74.400], ["M7", 325.536, 88.800], ["M7", 325.536, 103.200], ["M7", 325.536, 117.600], ["M7", 325.536, 132.000], ["M7", 325.536, 146.400], ["M7", 325.536, 160.800], ["M7", 325.536, 175.200], ["M7", 325.536, 189.600], ["M7", 325.536, 204.000], ["M7", 325.536, 218.400], ["M7", 325.536, 232.800], ["M7", 325.536, 247.200], ["M7", 325.536, 261.600], ["M7", 325.536, 276.000],
  ["M7", 315.936, 2.400], ["M7", 315.936, 16.800], ["M7", 315.936, 31.200], ["M7", 315.936, 45.600], ["M7", 315.936, 60.000], ["M7", 315.936, 74.400], ["M7", 315.936, 88.800], ["M7", 315.936, 103.200], ["M7", 315.936, 117.600], ["M7", 315.936, 132.000], ["M7", 315.936, 146.400], ["M7", 315.936, 160.800], ["M7", 315.936, 175.200], ["M7", 315.936, 189.600], ["M7", 315.936, 204.000], ["M7", 315.936, 218.400], ["M7", 315.936, 232.800], ["M7", 315.936, 247.200], ["M7", 315.936, 261.600], ["M7", 315.936, 276.000],
  ["M7", 306.336, 2.400], ["M7", 306.336, 16.800], ["M7", 306.336, 31.200], ["M7", 306.336, 45.600], ["M7", 306.336, 60.000], ["M7", 306.336, 74.400], ["M7", 306.336, 88.800], ["M7", 306.336, 103.200], ["M7", 306.336, 117.600], ["M7", 306.336, 132.000], ["M7", 306.336, 146.400], ["M7", 306.336, 160.800], ["M7", 306.336, 175.200], ["M7", 306.336, 189.600], ["M7", 306.336, 204.000], ["M7", 306.336, 218.400], ["M7", 306.336, 232.800], ["M7", 306.336, 247.200], ["M7", 306.336, 261.600], ["M7", 306.336, 276.000],
  ["M7", 296.736, 2.400], ["M7", 296.736, 16.800], ["M7", 296.736, 31.200], ["M7", 296.736, 45.600], ["M7", 296.736, 60.000], ["M7", 296.736, 74.400], ["M7", 296.736, 88.800], ["M7", 296.736, 103.200], ["M7", 296.736, 117.600], ["M7", 296.736, 132.000], ["M7", 296.736, 146.400], ["M7", 296.736, 160.800], ["M7", 296.736, 175.200], ["M7", 296.736, 189.600], ["M7", 296.736, 204.000], ["M7", 296.736, 218.400], ["M7", 296.736, 232.800], ["M7", 296.736, 247.200], ["M7", 296.736, 261.600], ["M7", 296.736, 276.000],
  ["M7", 287.136, 2.400], ["M7", 287.136, 16.800], ["M7", 287.136, 31.200], ["M7", 287.136, 45.600], ["M7", 287.136, 60.000], ["M7", 287.136, 74.400], ["M7", 287.136, 88.800], ["M7", 287.136, 103.200], ["M7", 287.136, 117.600], ["M7", 287.136, 132.000], ["M7", 287.136, 146.400], ["M7", 287.136, 160.800], ["M7", 287.136, 175.200], ["M7", 287.136, 189.600], ["M7", 287.136, 204.000], ["M7", 287.136, 218.400], ["M7", 287.136, 232.800], ["M7", 287.136, 247.200], ["M7", 287.136, 261.600], ["M7", 287.136, 276.000],
  ["M7", 277.536, 2.400], ["M7", 277.536, 16.800], ["M7", 277.536, 31.200], ["M7", 277.536, 45.600], ["M7", 277.536, 60.000], ["M7", 277.536, 74.400], ["M7", 277.536, 88.800], ["M7", 277.536, 103.200], ["M7", 277.536, 117.600], ["M7", 277.536, 132.000], ["M7", 277.536, 146.400], ["M7", 277.536, 160.800], ["M7", 277.536, 175.200], ["M7", 277.536, 189.600], ["M7", 277.536, 204.000], ["M7", 277.536, 218.400], ["M7", 277.536, 232.800], ["M7", 277.536, 247.200], ["M7", 277.536, 261.600], ["M7", 277.536, 276.000],
  ["M7", 267.936, 2.400], ["M7", 267.936, 16.800], ["M7", 267.936, 31.200], ["M7", 267.936, 45.600], ["M7", 267.936, 60.000], ["M7", 267.936, 74.400], ["M7", 267.936, 88.800], ["M7", 267.936, 103.200], ["M7", 267.936, 117.600], ["M7", 267.936, 132.000], ["M7", 267.936, 146.400], ["M7", 267.936, 160.800], ["M7", 267.936, 175.200], ["M7", 267.936, 189.600], ["M7", 267.936, 204.000], ["M7", 267.936, 218.400], ["M7", 267.936, 232.800], ["M7", 267.936, 247.200], ["M7", 267.936, 261.600], ["M7", 267.936, 276.000],
  ["M7", 258.336, 2.400], ["M7", 258.336, 16.800], ["M7", 258.336, 31.200], ["M7", 258.336, 45.600], ["M7", 258.336, 60.000], ["M7", 258.336, 74.400], ["M7", 258.336, 88.800], ["M7", 258.336, 103.200], ["M7", 258.336, 117.600], ["M7", 258.336, 132.000], ["M7", 258.336, 146.400], ["M7", 258.336, 160.800], ["M7", 258.336, 175.200], ["M7", 258.336, 189.600], ["M7", 258.336, 204.000], ["M7", 258.336, 218.400], ["M7", 258.336, 232.800], ["M7", 258.336, 247.200], ["M7", 258.336, 261.600], ["M7", 258.336, 276.000],
  ["M7", 248.736, 2.400], ["M7", 248.736, 16.800], ["M7", 248.736, 31.200], ["M7", 248.736, 45.600], ["M7", 248.736, 60.000], ["M7", 248.736, 74.400], ["M7", 248.736, 88.800], ["M7", 248.736, 103.200], ["M7", 248.736, 117.600], ["M7", 248.736, 132.000], ["M7", 248.736, 146.400], ["M7", 248.736, 160.800], ["M7", 248.736, 175.200], ["M7", 248.736, 189.600], ["M7", 248.736, 204.000], ["M7", 248.736, 218.400], ["M7", 248.736, 232.800], ["M7", 248.736, 247.200], ["M7", 248.736, 261.600], ["M7", 248.736, 276.000],
  ["M7", 239.136, 2.400], ["M7", 239.136, 16.800], ["M7", 239.136, 31.200], ["M7", 239.136, 45.600], ["M7", 239.136, 60.000], ["M7", 239.136, 74.400], ["M7", 239.136, 88.800], ["M7", 239.136, 103.200], ["M7", 239.136, 117.600], ["M7", 239.136, 132.000], ["M7", 239.136, 146.400], ["M7", 239.136, 160.800], ["M7", 239.136, 175.200], ["M7", 239.136, 189.600], ["M7", 239.136, 204.000], ["M7", 239.136, 218.400], ["M7", 239.136, 232.800], ["M7", 239.136, 247.200], ["M7", 239.136, 261.600], ["M7", 239.136, 276.000],
  ["M7", 229.536, 2.400], ["M7", 229.536, 16.800], ["M7", 229.536, 31.200], ["M7", 229.536, 45.600], ["M7", 229.536, 60.000], ["M7", 229.536, 74.400], ["M7", 229.536, 88.800], ["M7", 229.536, 103.200], ["M7", 229.536, 117.600], ["M7", 229.536, 132.000], ["M7", 229.536, 146.400], ["M7", 229.536, 160.800], ["M7", 229.536, 175.200], ["M7", 229.536, 189.600], ["M7", 229.536, 204.000], ["M7", 229.536, 218.400], ["M7", 229.536, 232.800], ["M7", 229.536, 247.200], ["M7", 229.536, 261.600], ["M7", 229.536, 276.000],
  ["M7", 219.936, 2.400], ["M7", 219.936, 16.800], ["M7", 219.936, 31.200], ["M7", 219.936, 45.600], ["M7", 219.936, 60.000], ["M7", 219.936, 74.400], ["M7", 219.936, 88.800], ["M7", 219.936, 103.200], ["M7", 219.936, 117.600], ["M7", 219.936, 132.000], ["M7", 219.936, 146.400], ["M7", 219.936, 160.800], ["M7", 219.936, 175.200], ["M7", 219.936, 189.600], ["M7", 219.936, 204.000], ["M7", 219.936, 218.400], ["M7", 219.936, 232.800], ["M7", 219.936, 247.200], ["M7", 219.936, 261.600], ["M7", 219.936, 276.000],
  ["M7", 210.336, 2.400], ["M7", 210.336, 16.800], ["M7", 210.336, 31.200], ["M7", 210.336, 45.600], ["M7", 210.336, 60.000], ["M7", 210.336, 74.400], ["M7", 210.336, 88.800], ["M7", 210.336, 103.200], ["M7", 210.336, 117.600], ["M7", 210.336, 132.000], ["M7", 210.336, 146.400], ["M7", 210.336, 160.800], ["M7", 210.336, 175.200], ["M7", 210.336, 189.600], ["M7", 210.336, 204.000], ["M7", 210.336, 218.400], ["M7", 210.336, 232.800], ["M7", 210.336, 247.200], ["M7", 210.336, 261.600], ["M7", 210.336, 276.000],
  ["M7", 200.736, 2.400], ["M7", 200.736, 16.800], ["M7", 200.736, 31.200], ["M7", 200.736, 45.600], ["M7", 200.736, 60.000], ["M7", 200.736, 74.400], ["M7", 200.736, 88.800], ["M7", 200.736, 103.200], ["M7", 200.736, 117.600], ["M7", 200.736, 132.000], ["M7", 200.736, 146.400], ["M7", 200.736, 160.800], ["M7", 200.736, 175.200], ["M7", 200.736, 189.600], ["M7", 200.736, 204.000], ["M7", 200.736, 218.400], ["M7", 200.736, 232.800], ["M7", 200.736, 247.200], ["M7", 200.736, 261.600], ["M7", 200.736, 276.000],
  ["M7", 191.136, 2.400], ["M7", 191.136, 16.800], ["M7", 191.136, 31.200], ["M7", 191.136, 45.600], ["M7", 191.136, 60.000], ["M7", 191.136, 74.400], ["M7", 191.136, 88.800], ["M7", 191.136, 103.200], ["M7", 191.136, 117.600], ["M7", 191.136, 132.000], ["M7", 191.136, 146.400], ["M7", 191.136, 160.800], ["M7", 191.136, 175.200], ["M7", 191.136, 189.600], ["M7", 191.136, 204.000], ["M7", 191.136, 218.400], ["M7", 191.136, 232.800], ["M7", 191.136, 247.200], ["M7", 191.136, 261.600], ["M7", 191.136, 276.000],
  ["M7", 181.536, 2.400], ["M7", 181.536, 16.800], ["M7", 181.536, 31.200], ["M7", 181.536, 45.600], ["M7", 181.536, 60.000], ["M7", 181.536, 74.400], ["M7", 181.536, 88.800], ["M7", 181.536, 103.200], ["M7", 181.536, 117.600], ["M7", 181.536, 132.000], ["M7", 181.536, 146.400], ["M7", 181.536, 160.800], ["M7", 181.536, 175.200], ["M7", 181.536, 189.600], ["M7", 181.536, 204.000], ["M7", 181.536, 218.400], ["M7", 181.536, 232.800], ["M7", 181.536, 247.200], ["M7", 181.536, 261.600], ["M7", 181.536, 276.000],
  ["M7", 171.936, 2.400], ["M7", 171.936, 16.800], ["M7", 171.936, 31.200], ["M7", 171.936, 45.600], ["M7", 171.936, 60.000], ["M7", 171.936, 74.400], ["M7", 171.936, 88.800], ["M7", 171.936, 103.200], ["M7", 171.936, 117.600], ["M7", 171.936, 132.000], ["M7", 171.936, 146.400], ["M7", 171.936, 160.800], ["M7", 171.936, 175.200], ["M7", 171.936, 189.600], ["M7", 171.936, 204.000], ["M7", 171.936, 218.400], ["M7", 171.936, 232.800], ["M7", 171.936, 247.200], ["M7", 171.936, 261.600], ["M7", 171.936, 276.000],
  ["M7", 162.336, 2.400], ["M7", 162.336, 16.800], ["M7", 162.336, 31.200], ["M7", 162.336, 45.600], ["M7", 162.336, 60.000], ["M7", 162.336, 74.400], ["M7", 162.336, 88.800], ["M7", 162.336, 103.200], ["M7", 162.336, 117.600], ["M7", 162.336, 132.000], ["M7", 162.336, 146.400], ["M7", 162.336, 160.800], ["M7", 162.336, 175.200], ["M7", 162.336, 189.600], ["M7", 162.336, 204.000], ["M7", 162.336, 218.400], ["M7", 162.336, 232.800], ["M7", 162.336, 247.200], ["M7", 162.336, 261.600], ["M7", 162.336, 276.000],
  ["M7", 152.736, 2.400], ["M7", 152.736, 16.800], ["M7", 152.736, 31.200], ["M7", 152.736, 45.600], ["M7", 152.736, 60.000], ["M7", 152.736, 74.400], ["M7", 152.736, 88.800], ["M7", 152.736, 103.200], ["M7", 152.736, 117.600], ["M7", 152.736, 132.000], ["M7", 152.736, 146.400], ["M7", 152.736, 160.800], ["M7", 152.736, 175.200], ["M7", 152.736, 189.600], ["M7", 152.736, 204.000], ["M7", 152.736, 218.400], ["M7", 152.736, 232.800], ["M7", 152.736, 247.200], ["M7", 152.736, 261.600], ["M7", 152.736, 276.000],
  ["M7", 143.136, 2.400], ["M7", 143.136, 16.800], ["M7", 143.136, 31.200], ["M7", 143.136, 45.600], ["M7", 143.136, 60.000], ["M7", 143.136, 74.400], ["M7", 143.136, 88.800], ["M7", 143.136, 103.200], ["M7", 143.136, 117.600], ["M7", 143.136, 132.000], ["M7", 143.136, 146.400], ["M7", 143.136, 160.800], ["M7", 143.136, 175.200], ["M7", 143.136, 189.600], ["M7", 143.136, 204.000], ["M7", 143.136, 218.400], ["M7", 143.136, 232.800], ["M7", 143.136, 247.200], ["M7", 143.136, 261.600], ["M7", 143.136, 276.000],
  ["M7", 133.536, 2.400], ["M7", 133.536, 16.800], ["M7", 133.536, 31.200], ["M7", 133.536, 45.600], ["M7", 133.536, 60.000], ["M7", 133.536, 74.400], ["M7", 133.536, 88.800], ["M7", 133.536, 103.200], ["M7", 133.536, 117.600], ["M7", 133.536, 132.000], ["M7", 133.536, 146.400], ["M7", 133.536, 160.800], ["M7", 133.536, 175.200], ["M7", 133.536, 189.600], ["M7", 133.536, 204.000], ["M7", 133.536, 218.400], ["M7", 133.536, 232.800], ["M7", 133.536, 247.200], ["M7", 133.536, 261.600], ["M7", 133.536, 276.000],
  ["M7", 123.936, 2.400], ["M7", 123.936, 16.800], ["M7", 123.936, 31.200], ["M7", 123.936, 45.600], ["M7", 123.936, 60.000], ["M7", 123.936, 74.400], ["M7", 123.936, 88.800], ["M7", 123.936, 103.200], ["M7", 123.936, 117.600], ["M7", 123.936, 132.000], ["M7", 123.936, 146.400], ["M7", 123.936, 160.800], ["M7", 123.936, 175.200], ["M7", 123.936, 189.600], ["M7", 123.936, 204.000], ["M7", 123.936, 218.400], ["M7", 123.936, 232.800], ["M7", 123.936, 247.200], ["M7", 123.936, 261.600], ["M7", 123.936, 276.000],
  ["M7", 114.336, 2.400], ["M7", 114.336, 16.800], ["M7", 114.336, 31.200], ["M7", 114.336, 45.600], ["M7", 114.336, 60.000], ["M7", 114.336, 74.400], ["M7", 114.336, 88.800], ["M7", 114.336, 103.200], ["M7", 114.336, 117.600], ["M7", 114.336, 132.000], ["M7", 114.336, 146.400], ["M7", 114.336, 160.800], ["M7", 114.336, 175.200], ["M7", 114.336, 189.600], ["M7", 114.336, 204.000], ["M7", 114.336, 218.400], ["M7", 114.336, 232.800], ["M7", 114.336, 247.200], ["M7", 114.336, 261.600], ["M7", 114.336, 276.000],
  ["M7", 104.736, 2.400], ["M7", 104.736, 16.800], ["M7", 104.736, 31.200], ["M7", 104.736, 45.600], ["M7", 104.736, 60.000], ["M7", 104.736, 74.400], ["M7", 104.736, 88.800], ["M7", 104.736, 103.200], ["M7", 104.736, 117.600], ["M7", 104.736, 132.000], ["M7", 104.736, 146.400], ["M7", 104.736, 160.800], ["M7", 104.736, 175.200], ["M7", 104.736, 189.600], ["M7", 104.736, 204.000], ["M7", 104.736, 218.400], ["M7", 104.736, 232.800], ["M7", 104.736, 247.200], ["M7", 104.736, 261.600], ["M7", 104.736, 276.000],
  ["M7", 95.136, 2.400], ["M7", 95.136, 16.800], ["M7", 95.136, 31.200], ["M7", 95.136, 45.600], ["M7", 95.136, 60.000], ["M7", 95.136, 74.400], ["M7", 95.136, 88.800], ["M7", 95.136, 103.200], ["M7", 95.136, 117.600], ["M7", 95.136, 132.000], ["M7", 95.136, 146.400], ["M7", 95.136, 160.800], ["M7", 95.136, 175.200], ["M7", 95.136, 189.600], ["M7", 95.136, 204.000], ["M7", 95.136, 218.400], ["M7", 95.136, 232.800], ["M7", 95.136, 247.200], ["M7", 95.136, 261.600], ["M7", 95.136, 276.000],
  ["M7", 85.536, 2.400], ["M7", 85.536, 16.800], ["M7", 85.536, 31.200], ["M7", 85.536, 45.600], ["M7", 85.536, 60.000], ["M7", 85.536, 74.400], ["M7", 85.536, 88.800], ["M7", 85.536, 103.200], ["M7", 85.536, 117.600], ["M7", 85.536, 132.000], ["M7", 85.536, 146.400], ["M7", 85.536, 160.800], ["M7", 85.536, 175.200], ["M7", 85.536, 189.600], ["M7", 85.536, 204.000], ["M7", 85.536, 218.400], ["M7", 85.536, 232.800], ["M7", 85.536, 247.200], ["M7", 85.536, 261.600], ["M7", 85.536, 276.000],
  ["M7", 75.936, 2.400], ["M7", 75.936, 16.800], ["M7", 75.936, 31.200], ["M7", 75.936, 45.600], ["M7", 75.936, 60.000], ["M7", 75.936, 74.400], ["M7", 75.936, 88.800], ["M7", 75.936, 103.200], ["M7", 75.936, 117.600], ["M7", 75.936, 132.000], ["M7", 75.936, 146.400], ["M7", 75.936, 160.800], ["M7", 75.936, 175.200], ["M7", 75.936, 189.600], ["M7", 75.936, 204.000], ["M7", 75.936, 218.400], ["M7", 75.936, 232.800], ["M7", 75.936, 247.200], ["M7", 75.936, 261.600], ["M7", 75.936, 276.000],
  ["M7", 66.336, 2.400], ["M7", 66.336, 16.800], ["M7", 66.336, 31.200], ["M7", 66.336, 45.600], ["M7", 66.336, 60.000], ["M7", 66.336, 74.400], ["M7", 66.336, 88.800], ["M7", 66.336, 103.200], ["M7", 66.336, 117.600], ["M7", 66.336, 132.000], ["M7", 66.336, 146.400], ["M7", 66.336, 160.800], ["M7", 66.336, 175.200], ["M7", 66.336, 189.600], ["M7", 66.336, 204.000], ["M7", 66.336, 218.400], ["M7", 66.336, 232.800], ["M7", 66.336, 247.200], ["M7", 66.336, 261.600], ["M7", 66.336, 276.000],
  ["M7", 56.736, 2.400], ["M7", 56.736, 16.800], ["M7", 56.736, 31.200], ["M7", 56.736, 45.600], ["M7", 56.736, 60.000], ["M7", 56.736, 74.400], ["M7", 56.736, 88.800], ["M7", 56.736, 103.200], ["M7", 56.736, 117.600], ["M7", 56.736, 132.000], ["M7", 56.736, 146.400], ["M7", 56.736, 160.800], ["M7", 56.736, 175.200], ["M7", 56.736, 189.600], ["M7", 56.736, 204.000], ["M7", 56.736, 218.400], ["M7", 56.736, 232.800], ["M7", 56.736, 247.200], ["M7", 56.736, 261.600], ["M7", 56.736, 276.000],
  ["M7", 47.136, 2.400], ["M7", 47.136, 16.800], ["M7", 47.136, 31.200], ["M7", 47.136, 45.600], ["M7", 47.136, 60.000], ["M7", 47.136, 74.400], ["M7", 47.136, 88.800], ["M7", 47.136, 103.200], ["M7", 47.136, 117.600], ["M7", 47.136, 132.000], ["M7", 47.136, 146.400], ["M7", 47.136, 160.800], ["M7", 47.136, 175.200], ["M7", 47.136, 189.600], ["M7", 47.136, 204.000], ["M7", 47.136, 218.400], ["M7", 47.136, 232.800], ["M7", 47.136, 247.200], ["M7", 47.136, 261.600], ["M7", 47.136, 276.000],
  ["M7", 37.536, 2.400], ["M7", 37.536, 16.800], ["M7", 37.536, 31.200], ["M7", 37.536, 45.600], ["M7", 37.536, 60.000], ["M7", 37.536, 74.400], ["M7", 37.536, 88.800], ["M7", 37.536, 103.200], ["M7", 37.536, 117.600], ["M7", 37.536, 132.000], ["M7", 37.536, 146.400], ["M7", 37.536, 160.800], ["M7", 37.536, 175.200], ["M7", 37.536, 189.600], ["M7", 37.536, 204.000], ["M7", 37.536, 218.400], ["M7", 37.536, 232.800], ["M7", 37.536, 247.200], ["M7", 37.536, 261.600], ["M7", 37.536, 276.000],
  ["M7", 27.936, 2.400], ["M7", 27.936, 16.800], ["M7", 27.936, 31.200], ["M7", 27.936, 45.600], ["M7", 27.936, 60.000], ["M7", 27.936, 74.400], ["M7", 27.936, 88.800], ["M7", 27.936, 103.200], ["M7", 27.936, 117.600], ["M7", 27.936, 132.000], ["M7", 27.936, 146.400], ["M7", 27.936, 160.800], ["M7", 27.936, 175.200], ["M7", 27.936, 189.600], ["M7", 27.936, 204.000], ["M7", 27.936, 218.400], ["M7", 27.936, 232.800], ["M7", 27.936, 247.200], ["M7", 27.936, 261.600], ["M7", 27.936, 276.000],
  ["M7", 18.336, 2.400], ["M7", 18.336, 16.800], ["M7", 18.336, 31.200], ["M7", 18.336, 45.600], ["M7", 18.336, 60.000], ["M7", 18.336, 74.400], ["M7", 18.336, 88.800], ["M7", 18.336, 103.200], ["M7", 18.336, 117.600], ["M7", 18.336, 132.000], ["M7", 18.336, 146.400], ["M7", 18.336, 160.800], ["M7", 18.336, 175.200], ["M7", 18.336, 189.600], ["M7", 18.336, 204.000], ["M7", 18.336, 218.400], ["M7", 18.336, 232.800], ["M7", 18.336, 247.200], ["M7", 18.336, 261.600], ["M7", 18.336, 276.000],
  ["M7", 8.736, 2.400], ["M7", 8.736, 16.800], ["M7", 8.736, 31.200], ["M7", 8.736, 45.600], ["M7", 8.736, 60.000], ["M7", 8.736, 74.400], ["M7", 8.736, 88.800], ["M7", 8.736, 103.200], ["M7", 8.736, 117.600], ["M7", 8.736, 132.000], ["M7", 8.736, 146.400], ["M7", 8.736, 160.800], ["M7", 8.736, 175.200], ["M7", 8.736, 189.600], ["M7", 8.736, 204.000], ["M7", 8.736, 218.400], ["M7", 8.736, 232.800], ["M7", 8.736, 247.200], ["M7", 8.736, 261.600], ["M7", 8.736, 276.000],
]
sources.VSS = [
  ["M7", 441.536, 2.400], ["M7", 441.536, 16.800], ["M7", 441.536, 31.200], ["M7", 441.536, 45.600], ["M7", 441.536, 60.000], ["M7", 441.536, 74.400], ["M7", 441.536, 88.800], ["M7", 441.536, 103.200], ["M7", 441.536, 117.600], ["M7", 441.536, 132.000], ["M7", 441.536, 146.400], ["M7", 441.536, 160.800], ["M7", 441.536, 175.200], ["M7", 441.536, 189.600], ["M7", 441.536, 204.000], ["M7", 441.536, 218.400], ["M7", 441.536, 232.800], ["M7", 441.536, 247.200], ["M7", 441.536, 261.600], ["M7", 441.536, 276.000],
  ["M7", 431.936, 2.400], ["M7", 431.936, 16.800], ["M7", 431.936, 31.200], ["M7", 431.936, 45.600], ["M7", 431.936, 60.000], ["M7", 431.936, 74.400], ["M7", 431.936, 88.800], ["M7", 431.936, 103.200], ["M7", 431.936, 117.600], ["M7", 431.936, 132.000], ["M7", 431.936, 146.400], ["M7", 431.936, 160.800], ["M7", 431.936, 175.200], ["M7", 431.936, 189.600], ["M7", 431.936, 204.000], ["M7", 431.936, 218.400], ["M7", 431.936, 232.800], ["M7", 431.936, 247.200], ["M7", 431.936, 261.600], ["M7", 431.936, 276.000],
  ["M7", 422.336, 2.400], ["M7", 422.336, 16.800], ["M7", 422.336, 31.200], ["M7", 422.336, 45.600], ["M7", 422.336, 60.000], ["M7", 422.336, 74.400], ["M7", 422.336, 88.800], ["M7", 422.336, 103.200], ["M7", 422.336, 117.600], ["M7", 422.336, 132.000], ["M7", 422.336, 146.400], ["M7", 422.336, 160.800], ["M7", 422.336, 175.200], ["M7", 422.336, 189.600], ["M7", 422.336, 204.000], ["M7", 422.336, 218.400], ["M7", 422.336, 232.800], ["M7", 422.336, 247.200], ["M7", 422.336, 261.600], ["M7", 422.336, 276.000],
  ["M7", 412.736, 2.400], ["M7", 412.736, 16.800], ["M7", 412.736, 31.200], ["M7", 412.736, 45.600], ["M7", 412.736, 60.000], ["M7", 412.736, 74.400], ["M7", 412.736, 88.800], ["M7", 412.736, 103.200], ["M7", 412.736, 117.600], ["M7", 412.736, 132.000], ["M7", 412.736, 146.400], ["M7", 412.736, 160.800], ["M7", 412.736, 175.200], ["M7", 412.736, 189.600], ["M7", 412.736, 204.000], ["M7", 412.736, 218.400], ["M7", 412.736, 232.800], ["M7", 412.736, 247.200], ["M7", 412.736, 261.600], ["M7", 412.736, 276.000],
  ["M7", 403.136, 2.400], ["M7", 403.136, 16.800], ["M7", 403.136, 31.200], ["M7", 403.136, 45.600], ["M7", 403.136, 60.000], ["M7", 403.136, 74.400], ["M7", 403.136, 88.800], ["M7", 403.136, 103.200], ["M7", 403.136, 117.600], ["M7", 403.136, 132.000], ["M7", 403.136, 146.400], ["M7", 403.136, 160.800], ["M7", 403.136, 175.200], ["M7", 403.136, 189.600], ["M7", 403.136, 204.000], ["M7", 403.136, 218.400], ["M7", 403.136, 232.800], ["M7", 403.136, 247.200], ["M7", 403.136, 261.600], ["M7", 403.136, 276.000],
  ["M7", 393.536, 2.400], ["M7", 393.536, 16.800], ["M7", 393.536, 31.200], ["M7", 393.536, 45.600], ["M7", 393.536, 60.000], ["M7", 393.536, 74.400], ["M7", 393.536, 88.800], ["M7", 393.536, 103.200], ["M7", 393.536, 117.600], ["M7", 393.536, 132.000], ["M7", 393.536, 146.400], ["M7", 393.536, 160.800], ["M7", 393.536, 175.200], ["M7", 393.536, 189.600], ["M7", 393.536, 204.000], ["M7", 393.536, 218.400], ["M7", 393.536, 232.800], ["M7", 393.536, 247.200], ["M7", 393.536, 261.600], ["M7", 393.536, 276.000],
  ["M7", 383.936, 2.400], ["M7", 383.936, 16.800], ["M7", 383.936, 31.200], ["M7", 383.936, 45.600], ["M7", 383.936, 60.000], ["M7", 383.936, 74.400], ["M7", 383.936, 88.800], ["M7", 383.936, 103.200], ["M7", 383.936, 117.600], ["M7", 383.936, 132.000], ["M7", 383.936, 146.400], ["M7", 383.936, 160.800], ["M7", 383.936, 175.200], ["M7", 383.936, 189.600], ["M7", 383.936, 204.000], ["M7", 383.936, 218.400], ["M7", 383.936, 232.800], ["M7", 383.936, 247.200], ["M7", 383.936, 261.600], ["M7", 383.936, 276.000],
  ["M7", 374.336, 2.400], ["M7", 374.336, 16.800], ["M7", 374.336, 31.200], ["M7", 374.336, 45.600], ["M7", 374.336, 60.000], ["M7", 374.336, 74.400], ["M7", 374.336, 88.800], ["M7", 374.336, 103.200], ["M7", 374.336, 117.600], ["M7", 374.336, 132.000], ["M7", 374.336, 146.400], ["M7", 374.336, 160.800], ["M7", 374.336, 175.200], ["M7", 374.336, 189.600], ["M7", 374.336, 204.000], ["M7", 374.336, 218.400], ["M7", 374.336, 232.800], ["M7", 374.336, 247.200], ["M7", 374.336, 261.600], ["M7", 374.336, 276.000],
  ["M7", 364.736, 2.400], ["M7", 364.736, 16.800], ["M7", 364.736, 31.200], ["M7", 364.736, 45.600], ["M7", 364.736, 60.000], ["M7", 364.736, 74.400], ["M7", 364.736, 88.800], ["M7", 364.736, 103.200], ["M7", 364.736, 117.600], ["M7", 364.736, 132.000], ["M7", 364.736, 146.400], ["M7", 364.736, 160.800], ["M7", 364.736, 175.200], ["M7", 364.736, 189.600], ["M7", 364.736, 204.000], ["M7", 364.736, 218.400], ["M7", 364.736, 232.800], ["M7", 364.736, 247.200], ["M7", 364.736, 261.600], ["M7", 364.736, 276.000],
  ["M7", 355.136, 2.400], ["M7", 355.136, 16.800], ["M7", 355.136, 31.200], ["M7", 355.136, 45.600], ["M7", 355.136, 60.000], ["M7", 355.136, 74.400], ["M7", 355.136, 88.800], ["M7", 355.136, 103.200], ["M7", 355.136, 117.600], ["M7", 355.136, 132.000], ["M7", 355.136, 146.400], ["M7", 355.136, 160.800], ["M7", 355.136, 175.200], ["M7", 355.136, 189.600], ["M7", 355.136, 204.000], ["M7", 355.136, 218.400], ["M7", 355.136, 232.800], ["M7", 355.136, 247.200], ["M7", 355.136, 261.600], ["M7", 355.136, 276.000],
  ["M7", 345.536, 2.400], ["M7", 345.536, 16.800], ["M7", 345.536, 31.200], ["M7", 345.536, 45.600], ["M7", 345.536, 60.000], ["M7", 345.536, 74.400], ["M7", 345.536, 88.800], ["M7", 345.536, 103.200], ["M7", 345.536, 117.600], ["M7", 345.536, 132.000], ["M7", 345.536, 146.400], ["M7", 345.536, 160.800], ["M7", 345.536, 175.200], ["M7", 345.536, 189.600], ["M7", 345.536, 204.000], ["M7", 345.536, 218.400], ["M7", 345.536, 232.800], ["M7", 345.536, 247.200], ["M7", 345.536, 261.600], ["M7", 345.536, 276.000],
  ["M7", 335.936, 2.400], ["M7", 335.936, 16.800], ["M7", 335.936, 31.200], ["M7", 335.936, 45.600], ["M7", 335.936, 60.000], ["M7", 335.936, 74.400], ["M7", 335.936, 88.800], ["M7", 335.936, 103.200], ["M7", 335.936, 117.600], ["M7", 335.936, 132.000], ["M7", 335.936, 146.400], ["M7", 335.936, 160.800], ["M7", 335.936, 175.200], ["M7", 335.936, 189.600], ["M7", 335.936, 204.000], ["M7", 335.936, 218.400], ["M7", 335.936, 232.800], ["M7", 335.936, 247.200], ["M7", 335.936, 261.600], ["M7", 335.936, 276.000],
  ["M7", 326.336, 2.400], ["M7", 326.336, 16.800], ["M7", 326.336, 31.200], ["M7", 326.336, 45.600], ["M7", 326.336, 60.000], ["M7", 326.336, 74.400], ["M7", 326.336, 88.800], ["M7", 326.336, 103.200], ["M7", 326.336, 117.600], ["M7", 326.336, 132.000], ["M7", 326.336, 146.400], ["M7", 326.336, 160.800], ["M7", 326.336, 175.200], ["M7", 326.336, 189.600], ["M7", 326.336, 204.000], ["M7", 326.336, 218.400], ["M7", 326.336, 232.800], ["M7", 326.336, 247.200], ["M7", 326.336, 261.600], ["M7", 326.336, 276.000],
  ["M7", 316.736, 2.400], ["M7", 316.736, 16.800], ["M7", 316.736, 31.200], ["M7", 316.736, 45.600], ["M7", 316.736, 60.000], ["M7", 316.736, 74.400], ["M7", 316.736, 88.800], ["M7", 316.736, 103.200], ["M7", 316.736, 117.600], ["M7", 316.736, 132.000], ["M7", 316.736, 146.400], ["M7", 316.736, 160.800], ["M7", 316.736, 175.200], ["M7", 316.736, 189.600], ["M7", 316.736, 204.000], ["M7", 316.736, 218.400], ["M7", 316.736, 232.800], ["M7", 316.736, 247.200], ["M7", 316.736, 261.600], ["M7", 316.736, 276.000],
  ["M7", 307.136, 2.400], ["M7", 307.136, 16.800], ["M7", 307.136, 31.200], ["M7", 307.136, 45.600], ["M7", 307.136, 60.000], ["M7", 307.136, 74.400], ["M7", 307.136, 88.800], ["M7", 307.136, 103.200], ["M7", 307.136, 117.600], ["M7", 307.136, 132.000], ["M7", 307.136, 146.400], ["M7", 307.136, 160.800], ["M7", 307.136, 175.200], ["M7", 307.136, 189.600], ["M7", 307.136, 204.000], ["M7", 307.136, 218.400], ["M7", 307.136, 232.800], ["M7", 307.136, 247.200], ["M7", 307.136, 261.600], ["M7", 307.136, 276.000],
  ["M7", 297.536, 2.400], ["M7", 297.536, 16.800], ["M7", 297.536, 31.200], ["M7", 297.536, 45.600], ["M7", 297.536, 60.000], ["M7", 297.536, 74.400], ["M7", 297.536, 88.800], ["M7", 297.536, 103.200], ["M7", 297.536, 117.600], ["M7", 297.536, 132.000], ["M7", 297.536, 146.400], ["M7", 297.536, 160.800], ["M7", 297.536, 175.200], ["M7", 297.536, 189.600], ["M7", 297.536, 204.000], ["M7", 297.536, 218.400], ["M7", 297.536, 232.800], ["M7", 297.536, 247.200], ["M7", 297.536, 261.600], ["M7", 297.536, 276.000],
  ["M7", 287.936, 2.400], ["M7", 287.936, 16.800], ["M7", 287.936, 31.200], ["M7", 287.936, 45.600], ["M7", 287.936, 60.000], ["M7", 287.936, 74.400], ["M7", 287.936, 88.800], ["M7", 287.936, 103.200], ["M7", 287.936, 117.600], ["M7", 287.936, 132.000], ["M7", 287.936, 146.400], ["M7", 287.936, 160.800], ["M7", 287.936, 175.200], ["M7", 287.936, 189.600], ["M7", 287.936, 204.000], ["M7", 287.936, 218.400], ["M7", 287.936, 232.800], ["M7", 287.936, 247.200], ["M7", 287.936, 261.600], ["M7", 287.936, 276.000],
  ["M7", 278.336, 2.400], ["M7", 278.336, 16.800], ["M7", 278.336, 31.200], ["M7", 278.336, 45.600], ["M7", 278.336, 60.000], ["M7", 278.336, 74.400], ["M7", 278.336, 88.800], ["M7", 278.336, 103.200], ["M7", 278.336, 117.600], ["M7", 278.336, 132.000], ["M7", 278.336, 146.400], ["M7", 278.336, 160.800], ["M7", 278.336, 175.200], ["M7", 278.336, 189.600], ["M7", 278.336, 204.000], ["M7", 278.336, 218.400], ["M7", 278.336, 232.800], ["M7", 278.336, 247.200], ["M7", 278.336, 261.600], ["M7", 278.336, 276.000],
  ["M7", 268.736, 2.400], ["M7", 268.736, 16.800], ["M7", 268.736, 31.200], ["M7", 268.736, 45.600], ["M7", 268.736, 60.000], ["M7", 268.736, 74.400], ["M7", 268.736, 88.800], ["M7", 268.736, 103.200], ["M7", 268.736, 117.600], ["M7", 268.736, 132.000], ["M7", 268.736, 146.400], ["M7", 268.736, 160.800], ["M7", 268.736, 175.200], ["M7", 268.736, 189.600], ["M7", 268.736, 204.000], ["M7", 268.736, 218.400], ["M7", 268.736, 232.800], ["M7", 268.736, 247.200], ["M7", 268.736, 261.600], ["M7", 268.736, 276.000],
  ["M7", 259.136, 2.400], ["M7", 259.136, 16.800], ["M7", 259.136, 31.200], ["M7", 259.136, 45.600], ["M7", 259.136, 60.000], ["M7", 259.136, 74.400], ["M7", 259.136, 88.800], ["M7", 259.136, 103.200], ["M7", 259.136, 117.600], ["M7", 259.136, 132.000], ["M7", 259.136, 146.400], ["M7", 259.136, 160.800], ["M7", 259.136, 175.200], ["M7", 259.136, 189.600], ["M7", 259.136, 204.000], ["M7", 259.136, 218.400], ["M7", 259.136, 232.800], ["M7", 259.136, 247.200], ["M7", 259.136, 261.600], ["M7", 259.136, 276.000],
  ["M7", 249.536, 2.400], ["M7", 249.536, 16.800], ["M7", 249.536, 31.200], ["M7", 249.536, 45.600], ["M7", 249.536, 60.000], ["M7", 249.536, 74.400], ["M7", 249.536, 88.800], ["M7", 249.536, 103.200], ["M7", 249.536, 117.600], ["M7", 249.536, 132.000], ["M7", 249.536, 146.400], ["M7", 249.536, 160.800], ["M7", 249.536, 175.200], ["M7", 249.536, 189.600], ["M7", 249.536, 204.000], ["M7", 249.536, 218.400], ["M7", 249.536, 232.800], ["M7", 249.536, 247.200], ["M7", 249.536, 261.600], ["M7", 249.536, 276.000],
  ["M7", 239.936, 2.400], ["M7", 239.936, 16.800], ["M7", 239.936, 31.200], ["M7", 239.936, 45.600], ["M7", 239.936, 60.000], ["M7", 239.936, 74.400], ["M7", 239.936, 88.800], ["M7", 239.936, 103.200], ["M7", 239.936, 117.600], ["M7", 239.936, 132.000], ["M7", 239.936, 146.400], ["M7", 239.936, 160.800], ["M7", 239.936, 175.200], ["M7", 239.936, 189.600], ["M7", 239.936, 204.000], ["M7", 239.936, 218.400], ["M7", 239.936, 232.800], ["M7", 239.936, 247.200], ["M7", 239.936, 261.600], ["M7", 239.936, 276.000],
  ["M7", 230.336, 2.400], ["M7", 230.336, 16.800], ["M7", 230.336, 31.200], ["M7", 230.336, 45.600], ["M7", 230.336, 60.000], ["M7", 230.336, 74.400], ["M7", 230.336, 88.800], ["M7", 230.336, 103.200], ["M7", 230.336, 117.600], ["M7", 230.336, 132.000], ["M7", 230.336, 146.400], ["M7", 230.336, 160.800], ["M7", 230.336, 175.200], ["M7", 230.336, 189.600], ["M7", 230.336, 204.000], ["M7", 230.336, 218.400], ["M7", 230.336, 232.800], ["M7", 230.336, 247.200], ["M7", 230.336, 261.600], ["M7", 230.336, 276.000],
  ["M7", 220.736, 2.400], ["M7", 220.736, 16.800], ["M7", 220.736, 31.200], ["M7", 220.736, 45.600], ["M7", 220.736, 60.000], ["M7", 220.736, 74.400], ["M7", 220.736, 88.800], ["M7", 220.736, 103.200], ["M7", 220.736, 117.600], ["M7", 220.736, 132.000], ["M7", 220.736, 146.400], ["M7", 220.736, 160.800], ["M7", 220.736, 175.200], ["M7", 220.736, 189.600], ["M7", 220.736, 204.000], ["M7", 220.736, 218.400], ["M7", 220.736, 232.800], ["M7", 220.736, 247.200], ["M7", 220.736, 261.600], ["M7", 220.736, 276.000],
  ["M7", 211.136, 2.400], ["M7", 211.136, 16.800], ["M7", 211.136, 31.200], ["M7", 211.136, 45.600], ["M7", 211.136, 60.000], ["M7", 211.136, 74.400], ["M7", 211.136, 88.800], ["M7", 211.136, 103.200], ["M7", 211.136, 117.600], ["M7", 211.136, 132.000], ["M7", 211.136, 146.400], ["M7", 211.136, 160.800], ["M7", 211.136, 175.200], ["M7", 211.136, 189.600], ["M7", 211.136, 204.000], ["M7", 211.136, 218.400], ["M7", 211.136, 232.800], ["M7", 211.136, 247.200], ["M7", 211.136, 261.600], ["M7", 211.136, 276.000],
  ["M7", 201.536, 2.400], ["M7", 201.536, 16.800], ["M7", 201.536, 31.200], ["M7", 201.536, 45.600], ["M7", 201.536, 60.000], ["M7", 201.536, 74.400], ["M7", 201.536, 88.800], ["M7", 201.536, 103.200], ["M7", 201.536, 117.600], ["M7", 201.536, 132.000], ["M7", 201.536, 146.400], ["M7", 201.536, 160.800], ["M7", 201.536, 175.200], ["M7", 201.536, 189.600], ["M7", 201.536, 204.000], ["M7", 201.536, 218.400], ["M7", 201.536, 232.800], ["M7", 201.536, 247.200], ["M7", 201.536, 261.600], ["M7", 201.536, 276.000],
  ["M7", 191.936, 2.400], ["M7", 191.936, 16.800], ["M7", 191.936, 31.200], ["M7", 191.936, 45.600], ["M7", 191.936, 60.000], ["M7", 191.936, 74.400], ["M7", 191.936, 88.800], ["M7", 191.936, 103.200], ["M7", 191.936, 117.600], ["M7", 191.936, 132.000], ["M7", 191.936, 146.400], ["M7", 191.936, 160.800], ["M7", 191.936, 175.200], ["M7", 191.936, 189.600], ["M7", 191.936, 204.000], ["M7", 191.936, 218.400], ["M7", 191.936, 232.800], ["M7", 191.936, 247.200], ["M7", 191.936, 261.600], ["M7", 191.936, 276.000],
  ["M7", 182.336, 2.400], ["M7", 182.336, 16.800], ["M7", 182.336, 31.200], ["M7", 182.336, 45.600], ["M7", 182.336, 60.000], ["M7", 182.336, 74.400], ["M7", 182.336, 88.800], ["M7", 182.336, 103.200], ["M7", 182.336, 117.600], ["M7", 182.336, 132.000], ["M7", 182.336, 146.400], ["M7", 182.336, 160.800], ["M7", 182.336, 175.200], ["M7", 182.336, 189.600], ["M7", 182.336, 204.000], ["M7", 182.336, 218.400], ["M7", 182.336, 232.800], ["M7", 182.336, 247.200], ["M7", 182.336, 261.600], ["M7", 182.336, 276.000],
  ["M7", 172.736, 2.400], ["M7", 172.736, 16.800], ["M7", 172.736, 31.200], ["M7", 172.736, 45.600], ["M7", 172.736, 60.000], ["M7", 172.736, 74.400], ["M7", 172.736, 88.800], ["M7", 172.736, 103.200], ["M7", 172.736, 117.600], ["M7", 172.736, 132.000], ["M7", 172.736, 146.400], ["M7", 172.736, 160.800], ["M7", 172.736, 175.200], ["M7", 172.736, 189.600], ["M7", 172.736, 204.000], ["M7", 172.736, 218.400], ["M7", 172.736, 232.800], ["M7", 172.736, 247.200], ["M7", 172.736, 261.600], ["M7", 172.736, 276.000],
  ["M7", 163.136, 2.400], ["M7", 163.136, 16.800], ["M7", 163.136, 31.200], ["M7", 163.136, 45.600], ["M7", 163.136, 60.000], ["M7", 163.136, 74.400], ["M7", 163.136, 88.800], ["M7", 163.136, 103.200], ["M7", 163.136, 117.600], ["M7", 163.136, 132.000], ["M7", 163.136, 146.400], ["M7", 163.136, 160.800], ["M7", 163.136, 175.200], ["M7", 163.136, 189.600], ["M7", 163.136, 204.000], ["M7", 163.136, 218.400], ["M7", 163.136, 232.800], ["M7", 163.136, 247.200], ["M7", 163.136, 261.600], ["M7", 163.136, 276.000],
  ["M7", 153.536, 2.400], ["M7", 153.536, 16.800], ["M7", 153.536, 31.200], ["M7", 153.536, 45.600], ["M7", 153.536, 60.000], ["M7", 153.536, 74.400], ["M7", 153.536, 88.800], ["M7", 153.536, 103.200], ["M7", 153.536, 117.600], ["M7", 153.536, 132.000], ["M7", 153.536, 146.400], ["M7", 153.536, 160.800], ["M7", 153.536, 175.200], ["M7", 153.536, 189.600], ["M7", 153.536, 204.000], ["M7", 153.536, 218.400], ["M7", 153.536, 232.800], ["M7", 153.536, 247.200], ["M7", 153.536, 261.600], ["M7", 153.536, 276.000],
  ["M7", 143.936, 2.400], ["M7", 143.936, 16.800], ["M7", 143.936, 31.200], ["M7", 143.936, 45.600], ["M7", 143.936, 60.000], ["M7", 143.936, 74.400], ["M7", 143.936, 88.800], ["M7", 143.936, 103.200], ["M7", 143.936, 117.600], ["M7", 143.936, 132.000], ["M7", 143.936, 146.400], ["M7", 143.936, 160.800], ["M7", 143.936, 175.200], ["M7", 143.936, 189.600], ["M7", 143.936, 204.000], ["M7", 143.936, 218.400], ["M7", 143.936, 232.800], ["M7", 143.936, 247.200], ["M7", 143.936, 261.600], ["M7", 143.936, 276.000],
  ["M7", 134.336, 2.400], ["M7", 134.336, 16.800], ["M7", 134.336, 31.200], ["M7", 134.336, 45.600], ["M7", 134.336, 60.000], ["M7", 134.336, 74.400], ["M7", 134.336, 88.800], ["M7", 134.336, 103.200], ["M7", 134.336, 117.600], ["M7", 134.336, 132.000], ["M7", 134.336, 146.400], ["M7", 134.336, 160.800], ["M7", 134.336, 175.200], ["M7", 134.336, 189.600], ["M7", 134.336, 204.000], ["M7", 134.336, 218.400], ["M7", 134.336, 232.800], ["M7", 134.336, 247.200], ["M7", 134.336, 261.600], ["M7", 134.336, 276.000],
  ["M7", 124.736, 2.400], ["M7", 124.736, 16.800], ["M7", 124.736, 31.200], ["M7", 124.736, 45.600], ["M7", 124.736, 60.000], ["M7", 124.736, 74.400], ["M7", 124.736, 88.800], ["M7", 124.736, 103.200], ["M7", 124.736, 117.600], ["M7", 124.736, 132.000], ["M7", 124.736, 146.400], ["M7", 124.736, 160.800], ["M7", 124.736, 175.200], ["M7", 124.736, 189.600], ["M7", 124.736, 204.000], ["M7", 124.736, 218.400], ["M7", 124.736, 232.800], ["M7", 124.736, 247.200], ["M7", 124.736, 261.600], ["M7", 124.736, 276.000],
  ["M7", 115.136, 2.400], ["M7", 115.136, 16.800], ["M7", 115.136, 31.200], ["M7", 115.136, 45.600], ["M7", 115.136, 60.000], ["M7", 115.136, 74.400], ["M7", 115.136, 88.800], ["M7", 115.136, 103.200], ["M7", 115.136, 117.600], ["M7", 115.136, 132.000], ["M7", 115.136, 146.400], ["M7", 115.136, 160.800], ["M7", 115.136, 175.200], ["M7", 115.136, 189.600], ["M7", 115.136, 204.000], ["M7", 115.136, 218.400], ["M7", 115.136, 232.800], ["M7", 115.136, 247.200], ["M7", 115.136, 261.600], ["M7", 115.136, 276.000],
  ["M7", 105.536, 2.400], ["M7", 105.536, 16.800], ["M7", 105.536, 31.200], ["M7", 105.536, 45.600], ["M7", 105.536, 60.000], ["M7", 105.536, 74.400], ["M7", 105.536, 88.800], ["M7", 105.536, 103.200], ["M7", 105.536, 117.600], ["M7", 105.536, 132.000], ["M7", 105.536, 146.400], ["M7", 105.536, 160.800], ["M7", 105.536, 175.200], ["M7", 105.536, 189.600], ["M7", 105.536, 204.000], ["M7", 105.536, 218.400], ["M7", 105.536, 232.800], ["M7", 105.536, 247.200], ["M7", 105.536, 261.600], ["M7", 105.536, 276.000],
  ["M7", 95.936, 2.400], ["M7", 95.936, 16.800], ["M7", 95.936, 31.200], ["M7", 95.936, 45.600], ["M7", 95.936, 60.000], ["M7", 95.936, 74.400], ["M7", 95.936, 88.800], ["M7", 95.936, 103.200], ["M7", 95.936, 117.600], ["M7", 95.936, 132.000], ["M7", 95.936, 146.400], ["M7", 95.936, 160.800], ["M7", 95.936, 175.200], ["M7", 95.936, 189.600], ["M7", 95.936, 204.000], ["M7", 95.936, 218.400], ["M7", 95.936, 232.800], ["M7", 95.936, 247.200], ["M7", 95.936, 261.600], ["M7", 95.936, 276.000],
  ["M7", 86.336, 2.400], ["M7", 86.336, 16.800], ["M7", 86.336, 31.200], ["M7", 86.336, 45.600], ["M7", 86.336, 60.000], ["M7", 86.336, 74.400], ["M7", 86.336, 88.800], ["M7", 86.336, 103.200], ["M7", 86.336, 117.600], ["M7", 86.336, 132.000], ["M7", 86.336, 146.400], ["M7", 86.336, 160.800], ["M7", 86.336, 175.200], ["M7", 86.336, 189.600], ["M7", 86.336, 204.000], ["M7", 86.336, 218.400], ["M7", 86.336, 232.800], ["M7", 86.336, 247.200], ["M7", 86.336, 261.600], ["M7", 86.336, 276.000],
  ["M7", 76.736, 2.400], ["M7", 76.736, 16.800], ["M7", 76.736, 31.200], ["M7", 76.736, 45.600], ["M7", 76.736, 60.000], ["M7", 76.736, 74.400], ["M7", 76.736, 88.800], ["M7", 76.736, 103.200], ["M7", 76.736, 117.600], ["M7", 76.736, 132.000], ["M7", 76.736, 146.400], ["M7", 76.736, 160.800], ["M7", 76.736, 175.200], ["M7", 76.736, 189.600], ["M7", 76.736, 204.000], ["M7", 76.736, 218.400], ["M7", 76.736, 232.800], ["M7", 76.736, 247.200], ["M7", 76.736, 261.600], ["M7", 76.736, 276.000],
  ["M7", 67.136, 2.400], ["M7", 67.136, 16.800], ["M7", 67.136, 31.200], ["M7", 67.136, 45.600], ["M7", 67.136, 60.000], ["M7", 67.136, 74.400], ["M7", 67.136, 88.800], ["M7", 67.136, 103.200], ["M7", 67.136, 117.600], ["M7", 67.136, 132.000], ["M7", 67.136, 146.400], ["M7", 67.136, 160.800], ["M7", 67.136, 175.200], ["M7", 67.136, 189.600], ["M7", 67.136, 204.000], ["M7", 67.136, 218.400], ["M7", 67.136, 232.800], ["M7", 67.136, 247.200], ["M7", 67.136, 261.600], ["M7", 67.136, 276.000],
  ["M7", 57.536, 2.400], ["M7", 57.536, 16.800], ["M7", 57.536, 31.200], ["M7", 57.536, 45.600], ["M7", 57.536, 60.000], ["M7", 57.536, 74.400], ["M7", 57.536, 88.800], ["M7", 57.536, 103.200], ["M7", 57.536, 117.600], ["M7", 57.536, 132.000], ["M7", 57.536, 146.400], ["M7", 57.536, 160.800], ["M7", 57.536, 175.200], ["M7", 57.536, 189.600], ["M7", 57.536, 204.000], ["M7", 57.536, 218.400], ["M7", 57.536, 232.800], ["M7", 57.536, 247.200], ["M7", 57.536, 261.600], ["M7", 57.536, 276.000],
  ["M7", 47.936, 2.400], ["M7", 47.936, 16.800], ["M7", 47.936, 31.200], ["M7", 47.936, 45.600], ["M7", 47.936, 60.000], ["M7", 47.936, 74.400], ["M7", 47.936, 88.800], ["M7", 47.936, 103.200], ["M7", 47.936, 117.600], ["M7", 47.936, 132.000], ["M7", 47.936, 146.400], ["M7", 47.936, 160.800], ["M7", 47.936, 175.200], ["M7", 47.936, 189.600], ["M7", 47.936, 204.000], ["M7", 47.936, 218.400], ["M7", 47.936, 232.800], ["M7", 47.936, 247.200], ["M7", 47.936, 261.600], ["M7", 47.936, 276.000],
  ["M7", 38.336, 2.400], ["M7", 38.336, 16.800], ["M7", 38.336, 31.200], ["M7", 38.336, 45.600], ["M7", 38.336, 60.000], ["M7", 38.336, 74.400], ["M7", 38.336, 88.800], ["M7", 38.336, 103.200], ["M7", 38.336, 117.600], ["M7", 38.336, 132.000], ["M7", 38.336, 146.400], ["M7", 38.336, 160.800], ["M7", 38.336, 175.200], ["M7", 38.336, 189.600], ["M7", 38.336, 204.000], ["M7", 38.336, 218.400], ["M7", 38.336, 232.800], ["M7", 38.336, 247.200], ["M7", 38.336, 261.600], ["M7", 38.336, 276.000],
  ["M7", 28.736, 2.400], ["M7", 28.736, 16.800], ["M7", 28.736, 31.200], ["M7", 28.736, 45.600], ["M7", 28.736, 60.000], ["M7", 28.736, 74.400], ["M7", 28.736, 88.800], ["M7", 28.736, 103.200], ["M7", 28.736, 117.600], ["M7", 28.736, 132.000], ["M7", 28.736, 146.400], ["M7", 28.736, 160.800], ["M7", 28.736, 175.200], ["M7", 28.736, 189.600], ["M7", 28.736, 204.000], ["M7", 28.736, 218.400], ["M7", 28.736, 232.800], ["M7", 28.736, 247.200], ["M7", 28.736, 261.600], ["M7", 28.736, 276.000],
  ["M7", 19.136, 2.400], ["M7", 19.136, 16.800], ["M7", 19.136, 31.200], ["M7", 19.136, 45.600], ["M7", 19.136, 60.000], ["M7", 19.136, 74.400], ["M7", 19.136, 88.800], ["M7", 19.136, 103.200], ["M7", 19.136, 117.600], ["M7", 19.136, 132.000], ["M7", 19.136, 146.400], ["M7", 19.136, 160.800], ["M7", 19.136, 175.200], ["M7", 19.136, 189.600], ["M7", 19.136, 204.000], ["M7", 19.136, 218.400], ["M7", 19.136, 232.800], ["M7", 19.136, 247.200], ["M7", 19.136, 261.600], ["M7", 19.136, 276.000],
  ["M7", 9.536, 2.400], ["M7", 9.536, 16.800], ["M7", 9.536, 31.200], ["M7", 9.536, 45.600], ["M7", 9.536, 60.000], ["M7", 9.536, 74.400], ["M7", 9.536, 88.800], ["M7", 9.536, 103.200], ["M7", 9.536, 117.600], ["M7", 9.536, 132.000], ["M7", 9.536, 146.400], ["M7", 9.536, 160.800], ["M7", 9.536, 175.200], ["M7", 9.536, 189.600], ["M7", 9.536, 204.000], ["M7", 9.536, 218.400], ["M7", 9.536, 232.800], ["M7", 9.536, 247.200], ["M7", 9.536, 261.600], ["M7", 9.536, 276.000],
]
