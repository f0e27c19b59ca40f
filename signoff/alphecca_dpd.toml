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
