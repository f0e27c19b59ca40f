include = "signoff/alphecca_dpd.limits.toml"
design = "designs/alphecca_dpd.json"

[files]
synth = "build/alphecca_dpd/synth.v"
def = "build/alphecca_dpd/final.def"
gds = "build/alphecca_dpd/final.gds"

[routing]
top_supply_layer = "M7"

# outline settled at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 125612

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

# feed points where the chip's M8 crosses the M7 straps, every 19.2 um along each strap, written by scripts/power_sources.py from the floorplan
[power]
sources.VDD = [["M7", 438.240, 9.600], ["M7", 438.240, 28.800], ["M7", 438.240, 48.000], ["M7", 438.240, 67.200], ["M7", 438.240, 86.400], ["M7", 438.240, 105.600], ["M7", 438.240, 124.800], ["M7", 438.240, 144.000], ["M7", 438.240, 163.200], ["M7", 438.240, 182.400], ["M7", 438.240, 201.600], ["M7", 438.240, 220.800], ["M7", 438.240, 240.000], ["M7", 438.240, 259.200], ["M7", 438.240, 278.400], ["M7", 428.640, 9.600], ["M7", 428.640, 28.800], ["M7", 428.640, 48.000], ["M7", 428.640, 67.200], ["M7", 428.640, 86.400], ["M7", 428.640, 105.600], ["M7", 428.640, 124.800], ["M7", 428.640, 144.000], ["M7", 428.640, 163.200], ["M7", 428.640, 182.400], ["M7", 428.640, 201.600], ["M7", 428.640, 220.800], ["M7", 428.640, 240.000], ["M7", 428.640, 259.200], ["M7", 428.640, 278.400], ["M7", 419.040, 9.600], ["M7", 419.040, 28.800], ["M7", 419.040, 48.000], ["M7", 419.040, 67.200], ["M7", 419.040, 86.400], ["M7", 419.040, 105.600], ["M7", 419.040, 124.800], ["M7", 419.040, 144.000], ["M7", 419.040, 163.200], ["M7", 419.040, 182.400], ["M7", 419.040, 201.600], ["M7", 419.040, 220.800], ["M7", 419.040, 240.000], ["M7", 419.040, 259.200], ["M7", 419.040, 278.400], ["M7", 409.440, 9.600], ["M7", 409.440, 28.800], ["M7", 409.440, 48.000], ["M7", 409.440, 67.200], ["M7", 409.440, 86.400], ["M7", 409.440, 105.600], ["M7", 409.440, 124.800], ["M7", 409.440, 144.000], ["M7", 409.440, 163.200], ["M7", 409.440, 182.400], ["M7", 409.440, 201.600], ["M7", 409.440, 220.800], ["M7", 409.440, 240.000], ["M7", 409.440, 259.200], ["M7", 409.440, 278.400], ["M7", 399.840, 9.600], ["M7", 399.840, 28.800], ["M7", 399.840, 48.000], ["M7", 399.840, 67.200], ["M7", 399.840, 86.400], ["M7", 399.840, 105.600], ["M7", 399.840, 124.800], ["M7", 399.840, 144.000], ["M7", 399.840, 163.200], ["M7", 399.840, 182.400], ["M7", 399.840, 201.600], ["M7", 399.840, 220.800], ["M7", 399.840, 240.000], ["M7", 399.840, 259.200], ["M7", 399.840, 278.400], ["M7", 390.240, 9.600], ["M7", 390.240, 28.800], ["M7", 390.240, 48.000], ["M7", 390.240, 67.200], ["M7", 390.240, 86.400], ["M7", 390.240, 105.600], ["M7", 390.240, 124.800], ["M7", 390.240, 144.000], ["M7", 390.240, 163.200], ["M7", 390.240, 182.400], ["M7", 390.240, 201.600], ["M7", 390.240, 220.800], ["M7", 390.240, 240.000], ["M7", 390.240, 259.200], ["M7", 390.240, 278.400], ["M7", 380.640, 9.600], ["M7", 380.640, 28.800], ["M7", 380.640, 48.000], ["M7", 380.640, 67.200], ["M7", 380.640, 86.400], ["M7", 380.640, 105.600], ["M7", 380.640, 124.800], ["M7", 380.640, 144.000], ["M7", 380.640, 163.200], ["M7", 380.640, 182.400], ["M7", 380.640, 201.600], ["M7", 380.640, 220.800], ["M7", 380.640, 240.000], ["M7", 380.640, 259.200], ["M7", 380.640, 278.400], ["M7", 371.040, 9.600], ["M7", 371.040, 28.800], ["M7", 371.040, 48.000], ["M7", 371.040, 67.200], ["M7", 371.040, 86.400], ["M7", 371.040, 105.600], ["M7", 371.040, 124.800], ["M7", 371.040, 144.000], ["M7", 371.040, 163.200], ["M7", 371.040, 182.400], ["M7", 371.040, 201.600], ["M7", 371.040, 220.800], ["M7", 371.040, 240.000], ["M7", 371.040, 259.200], ["M7", 371.040, 278.400], ["M7", 361.440, 9.600], ["M7", 361.440, 28.800], ["M7", 361.440, 48.000], ["M7", 361.440, 67.200], ["M7", 361.440, 86.400], ["M7", 361.440, 105.600], ["M7", 361.440, 124.800], ["M7", 361.440, 144.000], ["M7", 361.440, 163.200], ["M7", 361.440, 182.400], ["M7", 361.440, 201.600], ["M7", 361.440, 220.800], ["M7", 361.440, 240.000], ["M7", 361.440, 259.200], ["M7", 361.440, 278.400], ["M7", 351.840, 9.600], ["M7", 351.840, 28.800], ["M7", 351.840, 48.000], ["M7", 351.840, 67.200], ["M7", 351.840, 86.400], ["M7", 351.840, 105.600], ["M7", 351.840, 124.800], ["M7", 351.840, 144.000], ["M7", 351.840, 163.200], ["M7", 351.840, 182.400], ["M7", 351.840, 201.600], ["M7", 351.840, 220.800], ["M7", 351.840, 240.000], ["M7", 351.840, 259.200], ["M7", 351.840, 278.400], ["M7", 342.240, 9.600], ["M7", 342.240, 28.800], ["M7", 342.240, 48.000], ["M7", 342.240, 67.200], ["M7", 342.240, 86.400], ["M7", 342.240, 105.600], ["M7", 342.240, 124.800], ["M7", 342.240, 144.000], ["M7", 342.240, 163.200], ["M7", 342.240, 182.400], ["M7", 342.240, 201.600], ["M7", 342.240, 220.800], ["M7", 342.240, 240.000], ["M7", 342.240, 259.200], ["M7", 342.240, 278.400], ["M7", 332.640, 9.600], ["M7", 332.640, 28.800], ["M7", 332.640, 48.000], ["M7", 332.640, 67.200], ["M7", 332.640, 86.400], ["M7", 332.640, 105.600], ["M7", 332.640, 124.800], ["M7", 332.640, 144.000], ["M7", 332.640, 163.200], ["M7", 332.640, 182.400], ["M7", 332.640, 201.600], ["M7", 332.640, 220.800], ["M7", 332.640, 240.000], ["M7", 332.640, 259.200], ["M7", 332.640, 278.400], ["M7", 323.040, 9.600], ["M7", 323.040, 28.800], ["M7", 323.040, 48.000], ["M7", 323.040, 67.200], ["M7", 323.040, 86.400], ["M7", 323.040, 105.600], ["M7", 323.040, 124.800], ["M7", 323.040, 144.000], ["M7", 323.040, 163.200], ["M7", 323.040, 182.400], ["M7", 323.040, 201.600], ["M7", 323.040, 220.800], ["M7", 323.040, 240.000], ["M7", 323.040, 259.200], ["M7", 323.040, 278.400], ["M7", 313.440, 9.600], ["M7", 313.440, 28.800], ["M7", 313.440, 48.000], ["M7", 313.440, 67.200], ["M7", 313.440, 86.400], ["M7", 313.440, 105.600], ["M7", 313.440, 124.800], ["M7", 313.440, 144.000], ["M7", 313.440, 163.200], ["M7", 313.440, 182.400], ["M7", 313.440, 201.600], ["M7", 313.440, 220.800], ["M7", 313.440, 240.000], ["M7", 313.440, 259.200], ["M7", 313.440, 278.400], ["M7", 303.840, 9.600], ["M7", 303.840, 28.800], ["M7", 303.840, 48.000], ["M7", 303.840, 67.200], ["M7", 303.840, 86.400], ["M7", 303.840, 105.600], ["M7", 303.840, 124.800], ["M7", 303.840, 144.000], ["M7", 303.840, 163.200], ["M7", 303.840, 182.400], ["M7", 303.840, 201.600], ["M7", 303.840, 220.800], ["M7", 303.840, 240.000], ["M7", 303.840, 259.200], ["M7", 303.840, 278.400], ["M7", 294.240, 9.600], ["M7", 294.240, 28.800], ["M7", 294.240, 48.000], ["M7", 294.240, 67.200], ["M7", 294.240, 86.400], ["M7", 294.240, 105.600], ["M7", 294.240, 124.800], ["M7", 294.240, 144.000], ["M7", 294.240, 163.200], ["M7", 294.240, 182.400], ["M7", 294.240, 201.600], ["M7", 294.240, 220.800], ["M7", 294.240, 240.000], ["M7", 294.240, 259.200], ["M7", 294.240, 278.400], ["M7", 284.640, 9.600], ["M7", 284.640, 28.800], ["M7", 284.640, 48.000], ["M7", 284.640, 67.200], ["M7", 284.640, 86.400], ["M7", 284.640, 105.600], ["M7", 284.640, 124.800], ["M7", 284.640, 144.000], ["M7", 284.640, 163.200], ["M7", 284.640, 182.400], ["M7", 284.640, 201.600], ["M7", 284.640, 220.800], ["M7", 284.640, 240.000], ["M7", 284.640, 259.200], ["M7", 284.640, 278.400], ["M7", 275.040, 9.600], ["M7", 275.040, 28.800], ["M7", 275.040, 48.000], ["M7", 275.040, 67.200], ["M7", 275.040, 86.400], ["M7", 275.040, 105.600], ["M7", 275.040, 124.800], ["M7", 275.040, 144.000], ["M7", 275.040, 163.200], ["M7", 275.040, 182.400], ["M7", 275.040, 201.600], ["M7", 275.040, 220.800], ["M7", 275.040, 240.000], ["M7", 275.040, 259.200], ["M7", 275.040, 278.400], ["M7", 265.440, 9.600], ["M7", 265.440, 28.800], ["M7", 265.440, 48.000], ["M7", 265.440, 67.200], ["M7", 265.440, 86.400], ["M7", 265.440, 105.600], ["M7", 265.440, 124.800], ["M7", 265.440, 144.000], ["M7", 265.440, 163.200], ["M7", 265.440, 182.400], ["M7", 265.440, 201.600], ["M7", 265.440, 220.800], ["M7", 265.440, 240.000], ["M7", 265.440, 259.200], ["M7", 265.440, 278.400], ["M7", 255.840, 9.600], ["M7", 255.840, 28.800], ["M7", 255.840, 48.000], ["M7", 255.840, 67.200], ["M7", 255.840, 86.400], ["M7", 255.840, 105.600], ["M7", 255.840, 124.800], ["M7", 255.840, 144.000], ["M7", 255.840, 163.200], ["M7", 255.840, 182.400], ["M7", 255.840, 201.600], ["M7", 255.840, 220.800], ["M7", 255.840, 240.000], ["M7", 255.840, 259.200], ["M7", 255.840, 278.400], ["M7", 246.240, 9.600], ["M7", 246.240, 28.800], ["M7", 246.240, 48.000], ["M7", 246.240, 67.200], ["M7", 246.240, 86.400], ["M7", 246.240, 105.600], ["M7", 246.240, 124.800], ["M7", 246.240, 144.000], ["M7", 246.240, 163.200], ["M7", 246.240, 182.400], ["M7", 246.240, 201.600], ["M7", 246.240, 220.800], ["M7", 246.240, 240.000], ["M7", 246.240, 259.200], ["M7", 246.240, 278.400], ["M7", 236.640, 9.600], ["M7", 236.640, 28.800], ["M7", 236.640, 48.000], ["M7", 236.640, 67.200], ["M7", 236.640, 86.400], ["M7", 236.640, 105.600], ["M7", 236.640, 124.800], ["M7", 236.640, 144.000], ["M7", 236.640, 163.200], ["M7", 236.640, 182.400], ["M7", 236.640, 201.600], ["M7", 236.640, 220.800], ["M7", 236.640, 240.000], ["M7", 236.640, 259.200], ["M7", 236.640, 278.400], ["M7", 227.040, 9.600], ["M7", 227.040, 28.800], ["M7", 227.040, 48.000], ["M7", 227.040, 67.200], ["M7", 227.040, 86.400], ["M7", 227.040, 105.600], ["M7", 227.040, 124.800], ["M7", 227.040, 144.000], ["M7", 227.040, 163.200], ["M7", 227.040, 182.400], ["M7", 227.040, 201.600], ["M7", 227.040, 220.800], ["M7", 227.040, 240.000], ["M7", 227.040, 259.200], ["M7", 227.040, 278.400], ["M7", 217.440, 9.600], ["M7", 217.440, 28.800], ["M7", 217.440, 48.000], ["M7", 217.440, 67.200], ["M7", 217.440, 86.400], ["M7", 217.440, 105.600], ["M7", 217.440, 124.800], ["M7", 217.440, 144.000], ["M7", 217.440, 163.200], ["M7", 217.440, 182.400], ["M7", 217.440, 201.600], ["M7", 217.440, 220.800], ["M7", 217.440, 240.000], ["M7", 217.440, 259.200], ["M7", 217.440, 278.400], ["M7", 207.840, 9.600], ["M7", 207.840, 28.800], ["M7", 207.840, 48.000], ["M7", 207.840, 67.200], ["M7", 207.840, 86.400], ["M7", 207.840, 105.600], ["M7", 207.840, 124.800], ["M7", 207.840, 144.000], ["M7", 207.840, 163.200], ["M7", 207.840, 182.400], ["M7", 207.840, 201.600], ["M7", 207.840, 220.800], ["M7", 207.840, 240.000], ["M7", 207.840, 259.200], ["M7", 207.840, 278.400], ["M7", 198.240, 9.600], ["M7", 198.240, 28.800], ["M7", 198.240, 48.000], ["M7", 198.240, 67.200], ["M7", 198.240, 86.400], ["M7", 198.240, 105.600], ["M7", 198.240, 124.800], ["M7", 198.240, 144.000], ["M7", 198.240, 163.200], ["M7", 198.240, 182.400], ["M7", 198.240, 201.600], ["M7", 198.240, 220.800], ["M7", 198.240, 240.000], ["M7", 198.240, 259.200], ["M7", 198.240, 278.400], ["M7", 188.640, 9.600], ["M7", 188.640, 28.800], ["M7", 188.640, 48.000], ["M7", 188.640, 67.200], ["M7", 188.640, 86.400], ["M7", 188.640, 105.600], ["M7", 188.640, 124.800], ["M7", 188.640, 144.000], ["M7", 188.640, 163.200], ["M7", 188.640, 182.400], ["M7", 188.640, 201.600], ["M7", 188.640, 220.800], ["M7", 188.640, 240.000], ["M7", 188.640, 259.200], ["M7", 188.640, 278.400], ["M7", 179.040, 9.600], ["M7", 179.040, 28.800], ["M7", 179.040, 48.000], ["M7", 179.040, 67.200], ["M7", 179.040, 86.400], ["M7", 179.040, 105.600], ["M7", 179.040, 124.800], ["M7", 179.040, 144.000], ["M7", 179.040, 163.200], ["M7", 179.040, 182.400], ["M7", 179.040, 201.600], ["M7", 179.040, 220.800], ["M7", 179.040, 240.000], ["M7", 179.040, 259.200], ["M7", 179.040, 278.400], ["M7", 169.440, 9.600], ["M7", 169.440, 28.800], ["M7", 169.440, 48.000], ["M7", 169.440, 67.200], ["M7", 169.440, 86.400], ["M7", 169.440, 105.600], ["M7", 169.440, 124.800], ["M7", 169.440, 144.000], ["M7", 169.440, 163.200], ["M7", 169.440, 182.400], ["M7", 169.440, 201.600], ["M7", 169.440, 220.800], ["M7", 169.440, 240.000], ["M7", 169.440, 259.200], ["M7", 169.440, 278.400], ["M7", 159.840, 9.600], ["M7", 159.840, 28.800], ["M7", 159.840, 48.000], ["M7", 159.840, 67.200], ["M7", 159.840, 86.400], ["M7", 159.840, 105.600], ["M7", 159.840, 124.800], ["M7", 159.840, 144.000], ["M7", 159.840, 163.200], ["M7", 159.840, 182.400], ["M7", 159.840, 201.600], ["M7", 159.840, 220.800], ["M7", 159.840, 240.000], ["M7", 159.840, 259.200], ["M7", 159.840, 278.400], ["M7", 150.240, 9.600], ["M7", 150.240, 28.800], ["M7", 150.240, 48.000], ["M7", 150.240, 67.200], ["M7", 150.240, 86.400], ["M7", 150.240, 105.600], ["M7", 150.240, 124.800], ["M7", 150.240, 144.000], ["M7", 150.240, 163.200], ["M7", 150.240, 182.400], ["M7", 150.240, 201.600], ["M7", 150.240, 220.800], ["M7", 150.240, 240.000], ["M7", 150.240, 259.200], ["M7", 150.240, 278.400], ["M7", 140.640, 9.600], ["M7", 140.640, 28.800], ["M7", 140.640, 48.000], ["M7", 140.640, 67.200], ["M7", 140.640, 86.400], ["M7", 140.640, 105.600], ["M7", 140.640, 124.800], ["M7", 140.640, 144.000], ["M7", 140.640, 163.200], ["M7", 140.640, 182.400], ["M7", 140.640, 201.600], ["M7", 140.640, 220.800], ["M7", 140.640, 240.000], ["M7", 140.640, 259.200], ["M7", 140.640, 278.400], ["M7", 131.040, 9.600], ["M7", 131.040, 28.800], ["M7", 131.040, 48.000], ["M7", 131.040, 67.200], ["M7", 131.040, 86.400], ["M7", 131.040, 105.600], ["M7", 131.040, 124.800], ["M7", 131.040, 144.000], ["M7", 131.040, 163.200], ["M7", 131.040, 182.400], ["M7", 131.040, 201.600], ["M7", 131.040, 220.800], ["M7", 131.040, 240.000], ["M7", 131.040, 259.200], ["M7", 131.040, 278.400], ["M7", 121.440, 9.600], ["M7", 121.440, 28.800], ["M7", 121.440, 48.000], ["M7", 121.440, 67.200], ["M7", 121.440, 86.400], ["M7", 121.440, 105.600], ["M7", 121.440, 124.800], ["M7", 121.440, 144.000], ["M7", 121.440, 163.200], ["M7", 121.440, 182.400], ["M7", 121.440, 201.600], ["M7", 121.440, 220.800], ["M7", 121.440, 240.000], ["M7", 121.440, 259.200], ["M7", 121.440, 278.400], ["M7", 111.840, 9.600], ["M7", 111.840, 28.800], ["M7", 111.840, 48.000], ["M7", 111.840, 67.200], ["M7", 111.840, 86.400], ["M7", 111.840, 105.600], ["M7", 111.840, 124.800], ["M7", 111.840, 144.000], ["M7", 111.840, 163.200], ["M7", 111.840, 182.400], ["M7", 111.840, 201.600], ["M7", 111.840, 220.800], ["M7", 111.840, 240.000], ["M7", 111.840, 259.200], ["M7", 111.840, 278.400], ["M7", 102.240, 9.600], ["M7", 102.240, 28.800], ["M7", 102.240, 48.000], ["M7", 102.240, 67.200], ["M7", 102.240, 86.400], ["M7", 102.240, 105.600], ["M7", 102.240, 124.800], ["M7", 102.240, 144.000], ["M7", 102.240, 163.200], ["M7", 102.240, 182.400], ["M7", 102.240, 201.600], ["M7", 102.240, 220.800], ["M7", 102.240, 240.000], ["M7", 102.240, 259.200], ["M7", 102.240, 278.400], ["M7", 92.640, 9.600], ["M7", 92.640, 28.800], ["M7", 92.640, 48.000], ["M7", 92.640, 67.200], ["M7", 92.640, 86.400], ["M7", 92.640, 105.600], ["M7", 92.640, 124.800], ["M7", 92.640, 144.000], ["M7", 92.640, 163.200], ["M7", 92.640, 182.400], ["M7", 92.640, 201.600], ["M7", 92.640, 220.800], ["M7", 92.640, 240.000], ["M7", 92.640, 259.200], ["M7", 92.640, 278.400], ["M7", 83.040, 9.600], ["M7", 83.040, 28.800], ["M7", 83.040, 48.000], ["M7", 83.040, 67.200], ["M7", 83.040, 86.400], ["M7", 83.040, 105.600], ["M7", 83.040, 124.800], ["M7", 83.040, 144.000], ["M7", 83.040, 163.200], ["M7", 83.040, 182.400], ["M7", 83.040, 201.600], ["M7", 83.040, 220.800], ["M7", 83.040, 240.000], ["M7", 83.040, 259.200], ["M7", 83.040, 278.400], ["M7", 73.440, 9.600], ["M7", 73.440, 28.800], ["M7", 73.440, 48.000], ["M7", 73.440, 67.200], ["M7", 73.440, 86.400], ["M7", 73.440, 105.600], ["M7", 73.440, 124.800], ["M7", 73.440, 144.000], ["M7", 73.440, 163.200], ["M7", 73.440, 182.400], ["M7", 73.440, 201.600], ["M7", 73.440, 220.800], ["M7", 73.440, 240.000], ["M7", 73.440, 259.200], ["M7", 73.440, 278.400], ["M7", 63.840, 9.600], ["M7", 63.840, 28.800], ["M7", 63.840, 48.000], ["M7", 63.840, 67.200], ["M7", 63.840, 86.400], ["M7", 63.840, 105.600], ["M7", 63.840, 124.800], ["M7", 63.840, 144.000], ["M7", 63.840, 163.200], ["M7", 63.840, 182.400], ["M7", 63.840, 201.600], ["M7", 63.840, 220.800], ["M7", 63.840, 240.000], ["M7", 63.840, 259.200], ["M7", 63.840, 278.400], ["M7", 54.240, 9.600], ["M7", 54.240, 28.800], ["M7", 54.240, 48.000], ["M7", 54.240, 67.200], ["M7", 54.240, 86.400], ["M7", 54.240, 105.600], ["M7", 54.240, 124.800], ["M7", 54.240, 144.000], ["M7", 54.240, 163.200], ["M7", 54.240, 182.400], ["M7", 54.240, 201.600], ["M7", 54.240, 220.800], ["M7", 54.240, 240.000], ["M7", 54.240, 259.200], ["M7", 54.240, 278.400], ["M7", 44.640, 9.600], ["M7", 44.640, 28.800], ["M7", 44.640, 48.000], ["M7", 44.640, 67.200], ["M7", 44.640, 86.400], ["M7", 44.640, 105.600], ["M7", 44.640, 124.800], ["M7", 44.640, 144.000], ["M7", 44.640, 163.200], ["M7", 44.640, 182.400], ["M7", 44.640, 201.600], ["M7", 44.640, 220.800], ["M7", 44.640, 240.000], ["M7", 44.640, 259.200], ["M7", 44.640, 278.400], ["M7", 35.040, 9.600], ["M7", 35.040, 28.800], ["M7", 35.040, 48.000], ["M7", 35.040, 67.200], ["M7", 35.040, 86.400], ["M7", 35.040, 105.600], ["M7", 35.040, 124.800], ["M7", 35.040, 144.000], ["M7", 35.040, 163.200], ["M7", 35.040, 182.400], ["M7", 35.040, 201.600], ["M7", 35.040, 220.800], ["M7", 35.040, 240.000], ["M7", 35.040, 259.200], ["M7", 35.040, 278.400], ["M7", 25.440, 9.600], ["M7", 25.440, 28.800], ["M7", 25.440, 48.000], ["M7", 25.440, 67.200], ["M7", 25.440, 86.400], ["M7", 25.440, 105.600], ["M7", 25.440, 124.800], ["M7", 25.440, 144.000], ["M7", 25.440, 163.200], ["M7", 25.440, 182.400], ["M7", 25.440, 201.600], ["M7", 25.440, 220.800], ["M7", 25.440, 240.000], ["M7", 25.440, 259.200], ["M7", 25.440, 278.400], ["M7", 15.840, 9.600], ["M7", 15.840, 28.800], ["M7", 15.840, 48.000], ["M7", 15.840, 67.200], ["M7", 15.840, 86.400], ["M7", 15.840, 105.600], ["M7", 15.840, 124.800], ["M7", 15.840, 144.000], ["M7", 15.840, 163.200], ["M7", 15.840, 182.400], ["M7", 15.840, 201.600], ["M7", 15.840, 220.800], ["M7", 15.840, 240.000], ["M7", 15.840, 259.200], ["M7", 15.840, 278.400], ["M7", 6.240, 9.600], ["M7", 6.240, 28.800], ["M7", 6.240, 48.000], ["M7", 6.240, 67.200], ["M7", 6.240, 86.400], ["M7", 6.240, 105.600], ["M7", 6.240, 124.800], ["M7", 6.240, 144.000], ["M7", 6.240, 163.200], ["M7", 6.240, 182.400], ["M7", 6.240, 201.600], ["M7", 6.240, 220.800], ["M7", 6.240, 240.000], ["M7", 6.240, 259.200], ["M7", 6.240, 278.400]]
sources.VSS = [["M7", 443.040, 9.600], ["M7", 443.040, 28.800], ["M7", 443.040, 48.000], ["M7", 443.040, 67.200], ["M7", 443.040, 86.400], ["M7", 443.040, 105.600], ["M7", 443.040, 124.800], ["M7", 443.040, 144.000], ["M7", 443.040, 163.200], ["M7", 443.040, 182.400], ["M7", 443.040, 201.600], ["M7", 443.040, 220.800], ["M7", 443.040, 240.000], ["M7", 443.040, 259.200], ["M7", 443.040, 278.400], ["M7", 433.440, 9.600], ["M7", 433.440, 28.800], ["M7", 433.440, 48.000], ["M7", 433.440, 67.200], ["M7", 433.440, 86.400], ["M7", 433.440, 105.600], ["M7", 433.440, 124.800], ["M7", 433.440, 144.000], ["M7", 433.440, 163.200], ["M7", 433.440, 182.400], ["M7", 433.440, 201.600], ["M7", 433.440, 220.800], ["M7", 433.440, 240.000], ["M7", 433.440, 259.200], ["M7", 433.440, 278.400], ["M7", 423.840, 9.600], ["M7", 423.840, 28.800], ["M7", 423.840, 48.000], ["M7", 423.840, 67.200], ["M7", 423.840, 86.400], ["M7", 423.840, 105.600], ["M7", 423.840, 124.800], ["M7", 423.840, 144.000], ["M7", 423.840, 163.200], ["M7", 423.840, 182.400], ["M7", 423.840, 201.600], ["M7", 423.840, 220.800], ["M7", 423.840, 240.000], ["M7", 423.840, 259.200], ["M7", 423.840, 278.400], ["M7", 414.240, 9.600], ["M7", 414.240, 28.800], ["M7", 414.240, 48.000], ["M7", 414.240, 67.200], ["M7", 414.240, 86.400], ["M7", 414.240, 105.600], ["M7", 414.240, 124.800], ["M7", 414.240, 144.000], ["M7", 414.240, 163.200], ["M7", 414.240, 182.400], ["M7", 414.240, 201.600], ["M7", 414.240, 220.800], ["M7", 414.240, 240.000], ["M7", 414.240, 259.200], ["M7", 414.240, 278.400], ["M7", 404.640, 9.600], ["M7", 404.640, 28.800], ["M7", 404.640, 48.000], ["M7", 404.640, 67.200], ["M7", 404.640, 86.400], ["M7", 404.640, 105.600], ["M7", 404.640, 124.800], ["M7", 404.640, 144.000], ["M7", 404.640, 163.200], ["M7", 404.640, 182.400], ["M7", 404.640, 201.600], ["M7", 404.640, 220.800], ["M7", 404.640, 240.000], ["M7", 404.640, 259.200], ["M7", 404.640, 278.400], ["M7", 395.040, 9.600], ["M7", 395.040, 28.800], ["M7", 395.040, 48.000], ["M7", 395.040, 67.200], ["M7", 395.040, 86.400], ["M7", 395.040, 105.600], ["M7", 395.040, 124.800], ["M7", 395.040, 144.000], ["M7", 395.040, 163.200], ["M7", 395.040, 182.400], ["M7", 395.040, 201.600], ["M7", 395.040, 220.800], ["M7", 395.040, 240.000], ["M7", 395.040, 259.200], ["M7", 395.040, 278.400], ["M7", 385.440, 9.600], ["M7", 385.440, 28.800], ["M7", 385.440, 48.000], ["M7", 385.440, 67.200], ["M7", 385.440, 86.400], ["M7", 385.440, 105.600], ["M7", 385.440, 124.800], ["M7", 385.440, 144.000], ["M7", 385.440, 163.200], ["M7", 385.440, 182.400], ["M7", 385.440, 201.600], ["M7", 385.440, 220.800], ["M7", 385.440, 240.000], ["M7", 385.440, 259.200], ["M7", 385.440, 278.400], ["M7", 375.840, 9.600], ["M7", 375.840, 28.800], ["M7", 375.840, 48.000], ["M7", 375.840, 67.200], ["M7", 375.840, 86.400], ["M7", 375.840, 105.600], ["M7", 375.840, 124.800], ["M7", 375.840, 144.000], ["M7", 375.840, 163.200], ["M7", 375.840, 182.400], ["M7", 375.840, 201.600], ["M7", 375.840, 220.800], ["M7", 375.840, 240.000], ["M7", 375.840, 259.200], ["M7", 375.840, 278.400], ["M7", 366.240, 9.600], ["M7", 366.240, 28.800], ["M7", 366.240, 48.000], ["M7", 366.240, 67.200], ["M7", 366.240, 86.400], ["M7", 366.240, 105.600], ["M7", 366.240, 124.800], ["M7", 366.240, 144.000], ["M7", 366.240, 163.200], ["M7", 366.240, 182.400], ["M7", 366.240, 201.600], ["M7", 366.240, 220.800], ["M7", 366.240, 240.000], ["M7", 366.240, 259.200], ["M7", 366.240, 278.400], ["M7", 356.640, 9.600], ["M7", 356.640, 28.800], ["M7", 356.640, 48.000], ["M7", 356.640, 67.200], ["M7", 356.640, 86.400], ["M7", 356.640, 105.600], ["M7", 356.640, 124.800], ["M7", 356.640, 144.000], ["M7", 356.640, 163.200], ["M7", 356.640, 182.400], ["M7", 356.640, 201.600], ["M7", 356.640, 220.800], ["M7", 356.640, 240.000], ["M7", 356.640, 259.200], ["M7", 356.640, 278.400], ["M7", 347.040, 9.600], ["M7", 347.040, 28.800], ["M7", 347.040, 48.000], ["M7", 347.040, 67.200], ["M7", 347.040, 86.400], ["M7", 347.040, 105.600], ["M7", 347.040, 124.800], ["M7", 347.040, 144.000], ["M7", 347.040, 163.200], ["M7", 347.040, 182.400], ["M7", 347.040, 201.600], ["M7", 347.040, 220.800], ["M7", 347.040, 240.000], ["M7", 347.040, 259.200], ["M7", 347.040, 278.400], ["M7", 337.440, 9.600], ["M7", 337.440, 28.800], ["M7", 337.440, 48.000], ["M7", 337.440, 67.200], ["M7", 337.440, 86.400], ["M7", 337.440, 105.600], ["M7", 337.440, 124.800], ["M7", 337.440, 144.000], ["M7", 337.440, 163.200], ["M7", 337.440, 182.400], ["M7", 337.440, 201.600], ["M7", 337.440, 220.800], ["M7", 337.440, 240.000], ["M7", 337.440, 259.200], ["M7", 337.440, 278.400], ["M7", 327.840, 9.600], ["M7", 327.840, 28.800], ["M7", 327.840, 48.000], ["M7", 327.840, 67.200], ["M7", 327.840, 86.400], ["M7", 327.840, 105.600], ["M7", 327.840, 124.800], ["M7", 327.840, 144.000], ["M7", 327.840, 163.200], ["M7", 327.840, 182.400], ["M7", 327.840, 201.600], ["M7", 327.840, 220.800], ["M7", 327.840, 240.000], ["M7", 327.840, 259.200], ["M7", 327.840, 278.400], ["M7", 318.240, 9.600], ["M7", 318.240, 28.800], ["M7", 318.240, 48.000], ["M7", 318.240, 67.200], ["M7", 318.240, 86.400], ["M7", 318.240, 105.600], ["M7", 318.240, 124.800], ["M7", 318.240, 144.000], ["M7", 318.240, 163.200], ["M7", 318.240, 182.400], ["M7", 318.240, 201.600], ["M7", 318.240, 220.800], ["M7", 318.240, 240.000], ["M7", 318.240, 259.200], ["M7", 318.240, 278.400], ["M7", 308.640, 9.600], ["M7", 308.640, 28.800], ["M7", 308.640, 48.000], ["M7", 308.640, 67.200], ["M7", 308.640, 86.400], ["M7", 308.640, 105.600], ["M7", 308.640, 124.800], ["M7", 308.640, 144.000], ["M7", 308.640, 163.200], ["M7", 308.640, 182.400], ["M7", 308.640, 201.600], ["M7", 308.640, 220.800], ["M7", 308.640, 240.000], ["M7", 308.640, 259.200], ["M7", 308.640, 278.400], ["M7", 299.040, 9.600], ["M7", 299.040, 28.800], ["M7", 299.040, 48.000], ["M7", 299.040, 67.200], ["M7", 299.040, 86.400], ["M7", 299.040, 105.600], ["M7", 299.040, 124.800], ["M7", 299.040, 144.000], ["M7", 299.040, 163.200], ["M7", 299.040, 182.400], ["M7", 299.040, 201.600], ["M7", 299.040, 220.800], ["M7", 299.040, 240.000], ["M7", 299.040, 259.200], ["M7", 299.040, 278.400], ["M7", 289.440, 9.600], ["M7", 289.440, 28.800], ["M7", 289.440, 48.000], ["M7", 289.440, 67.200], ["M7", 289.440, 86.400], ["M7", 289.440, 105.600], ["M7", 289.440, 124.800], ["M7", 289.440, 144.000], ["M7", 289.440, 163.200], ["M7", 289.440, 182.400], ["M7", 289.440, 201.600], ["M7", 289.440, 220.800], ["M7", 289.440, 240.000], ["M7", 289.440, 259.200], ["M7", 289.440, 278.400], ["M7", 279.840, 9.600], ["M7", 279.840, 28.800], ["M7", 279.840, 48.000], ["M7", 279.840, 67.200], ["M7", 279.840, 86.400], ["M7", 279.840, 105.600], ["M7", 279.840, 124.800], ["M7", 279.840, 144.000], ["M7", 279.840, 163.200], ["M7", 279.840, 182.400], ["M7", 279.840, 201.600], ["M7", 279.840, 220.800], ["M7", 279.840, 240.000], ["M7", 279.840, 259.200], ["M7", 279.840, 278.400], ["M7", 270.240, 9.600], ["M7", 270.240, 28.800], ["M7", 270.240, 48.000], ["M7", 270.240, 67.200], ["M7", 270.240, 86.400], ["M7", 270.240, 105.600], ["M7", 270.240, 124.800], ["M7", 270.240, 144.000], ["M7", 270.240, 163.200], ["M7", 270.240, 182.400], ["M7", 270.240, 201.600], ["M7", 270.240, 220.800], ["M7", 270.240, 240.000], ["M7", 270.240, 259.200], ["M7", 270.240, 278.400], ["M7", 260.640, 9.600], ["M7", 260.640, 28.800], ["M7", 260.640, 48.000], ["M7", 260.640, 67.200], ["M7", 260.640, 86.400], ["M7", 260.640, 105.600], ["M7", 260.640, 124.800], ["M7", 260.640, 144.000], ["M7", 260.640, 163.200], ["M7", 260.640, 182.400], ["M7", 260.640, 201.600], ["M7", 260.640, 220.800], ["M7", 260.640, 240.000], ["M7", 260.640, 259.200], ["M7", 260.640, 278.400], ["M7", 251.040, 9.600], ["M7", 251.040, 28.800], ["M7", 251.040, 48.000], ["M7", 251.040, 67.200], ["M7", 251.040, 86.400], ["M7", 251.040, 105.600], ["M7", 251.040, 124.800], ["M7", 251.040, 144.000], ["M7", 251.040, 163.200], ["M7", 251.040, 182.400], ["M7", 251.040, 201.600], ["M7", 251.040, 220.800], ["M7", 251.040, 240.000], ["M7", 251.040, 259.200], ["M7", 251.040, 278.400], ["M7", 241.440, 9.600], ["M7", 241.440, 28.800], ["M7", 241.440, 48.000], ["M7", 241.440, 67.200], ["M7", 241.440, 86.400], ["M7", 241.440, 105.600], ["M7", 241.440, 124.800], ["M7", 241.440, 144.000], ["M7", 241.440, 163.200], ["M7", 241.440, 182.400], ["M7", 241.440, 201.600], ["M7", 241.440, 220.800], ["M7", 241.440, 240.000], ["M7", 241.440, 259.200], ["M7", 241.440, 278.400], ["M7", 231.840, 9.600], ["M7", 231.840, 28.800], ["M7", 231.840, 48.000], ["M7", 231.840, 67.200], ["M7", 231.840, 86.400], ["M7", 231.840, 105.600], ["M7", 231.840, 124.800], ["M7", 231.840, 144.000], ["M7", 231.840, 163.200], ["M7", 231.840, 182.400], ["M7", 231.840, 201.600], ["M7", 231.840, 220.800], ["M7", 231.840, 240.000], ["M7", 231.840, 259.200], ["M7", 231.840, 278.400], ["M7", 222.240, 9.600], ["M7", 222.240, 28.800], ["M7", 222.240, 48.000], ["M7", 222.240, 67.200], ["M7", 222.240, 86.400], ["M7", 222.240, 105.600], ["M7", 222.240, 124.800], ["M7", 222.240, 144.000], ["M7", 222.240, 163.200], ["M7", 222.240, 182.400], ["M7", 222.240, 201.600], ["M7", 222.240, 220.800], ["M7", 222.240, 240.000], ["M7", 222.240, 259.200], ["M7", 222.240, 278.400], ["M7", 212.640, 9.600], ["M7", 212.640, 28.800], ["M7", 212.640, 48.000], ["M7", 212.640, 67.200], ["M7", 212.640, 86.400], ["M7", 212.640, 105.600], ["M7", 212.640, 124.800], ["M7", 212.640, 144.000], ["M7", 212.640, 163.200], ["M7", 212.640, 182.400], ["M7", 212.640, 201.600], ["M7", 212.640, 220.800], ["M7", 212.640, 240.000], ["M7", 212.640, 259.200], ["M7", 212.640, 278.400], ["M7", 203.040, 9.600], ["M7", 203.040, 28.800], ["M7", 203.040, 48.000], ["M7", 203.040, 67.200], ["M7", 203.040, 86.400], ["M7", 203.040, 105.600], ["M7", 203.040, 124.800], ["M7", 203.040, 144.000], ["M7", 203.040, 163.200], ["M7", 203.040, 182.400], ["M7", 203.040, 201.600], ["M7", 203.040, 220.800], ["M7", 203.040, 240.000], ["M7", 203.040, 259.200], ["M7", 203.040, 278.400], ["M7", 193.440, 9.600], ["M7", 193.440, 28.800], ["M7", 193.440, 48.000], ["M7", 193.440, 67.200], ["M7", 193.440, 86.400], ["M7", 193.440, 105.600], ["M7", 193.440, 124.800], ["M7", 193.440, 144.000], ["M7", 193.440, 163.200], ["M7", 193.440, 182.400], ["M7", 193.440, 201.600], ["M7", 193.440, 220.800], ["M7", 193.440, 240.000], ["M7", 193.440, 259.200], ["M7", 193.440, 278.400], ["M7", 183.840, 9.600], ["M7", 183.840, 28.800], ["M7", 183.840, 48.000], ["M7", 183.840, 67.200], ["M7", 183.840, 86.400], ["M7", 183.840, 105.600], ["M7", 183.840, 124.800], ["M7", 183.840, 144.000], ["M7", 183.840, 163.200], ["M7", 183.840, 182.400], ["M7", 183.840, 201.600], ["M7", 183.840, 220.800], ["M7", 183.840, 240.000], ["M7", 183.840, 259.200], ["M7", 183.840, 278.400], ["M7", 174.240, 9.600], ["M7", 174.240, 28.800], ["M7", 174.240, 48.000], ["M7", 174.240, 67.200], ["M7", 174.240, 86.400], ["M7", 174.240, 105.600], ["M7", 174.240, 124.800], ["M7", 174.240, 144.000], ["M7", 174.240, 163.200], ["M7", 174.240, 182.400], ["M7", 174.240, 201.600], ["M7", 174.240, 220.800], ["M7", 174.240, 240.000], ["M7", 174.240, 259.200], ["M7", 174.240, 278.400], ["M7", 164.640, 9.600], ["M7", 164.640, 28.800], ["M7", 164.640, 48.000], ["M7", 164.640, 67.200], ["M7", 164.640, 86.400], ["M7", 164.640, 105.600], ["M7", 164.640, 124.800], ["M7", 164.640, 144.000], ["M7", 164.640, 163.200], ["M7", 164.640, 182.400], ["M7", 164.640, 201.600], ["M7", 164.640, 220.800], ["M7", 164.640, 240.000], ["M7", 164.640, 259.200], ["M7", 164.640, 278.400], ["M7", 155.040, 9.600], ["M7", 155.040, 28.800], ["M7", 155.040, 48.000], ["M7", 155.040, 67.200], ["M7", 155.040, 86.400], ["M7", 155.040, 105.600], ["M7", 155.040, 124.800], ["M7", 155.040, 144.000], ["M7", 155.040, 163.200], ["M7", 155.040, 182.400], ["M7", 155.040, 201.600], ["M7", 155.040, 220.800], ["M7", 155.040, 240.000], ["M7", 155.040, 259.200], ["M7", 155.040, 278.400], ["M7", 145.440, 9.600], ["M7", 145.440, 28.800], ["M7", 145.440, 48.000], ["M7", 145.440, 67.200], ["M7", 145.440, 86.400], ["M7", 145.440, 105.600], ["M7", 145.440, 124.800], ["M7", 145.440, 144.000], ["M7", 145.440, 163.200], ["M7", 145.440, 182.400], ["M7", 145.440, 201.600], ["M7", 145.440, 220.800], ["M7", 145.440, 240.000], ["M7", 145.440, 259.200], ["M7", 145.440, 278.400], ["M7", 135.840, 9.600], ["M7", 135.840, 28.800], ["M7", 135.840, 48.000], ["M7", 135.840, 67.200], ["M7", 135.840, 86.400], ["M7", 135.840, 105.600], ["M7", 135.840, 124.800], ["M7", 135.840, 144.000], ["M7", 135.840, 163.200], ["M7", 135.840, 182.400], ["M7", 135.840, 201.600], ["M7", 135.840, 220.800], ["M7", 135.840, 240.000], ["M7", 135.840, 259.200], ["M7", 135.840, 278.400], ["M7", 126.240, 9.600], ["M7", 126.240, 28.800], ["M7", 126.240, 48.000], ["M7", 126.240, 67.200], ["M7", 126.240, 86.400], ["M7", 126.240, 105.600], ["M7", 126.240, 124.800], ["M7", 126.240, 144.000], ["M7", 126.240, 163.200], ["M7", 126.240, 182.400], ["M7", 126.240, 201.600], ["M7", 126.240, 220.800], ["M7", 126.240, 240.000], ["M7", 126.240, 259.200], ["M7", 126.240, 278.400], ["M7", 116.640, 9.600], ["M7", 116.640, 28.800], ["M7", 116.640, 48.000], ["M7", 116.640, 67.200], ["M7", 116.640, 86.400], ["M7", 116.640, 105.600], ["M7", 116.640, 124.800], ["M7", 116.640, 144.000], ["M7", 116.640, 163.200], ["M7", 116.640, 182.400], ["M7", 116.640, 201.600], ["M7", 116.640, 220.800], ["M7", 116.640, 240.000], ["M7", 116.640, 259.200], ["M7", 116.640, 278.400], ["M7", 107.040, 9.600], ["M7", 107.040, 28.800], ["M7", 107.040, 48.000], ["M7", 107.040, 67.200], ["M7", 107.040, 86.400], ["M7", 107.040, 105.600], ["M7", 107.040, 124.800], ["M7", 107.040, 144.000], ["M7", 107.040, 163.200], ["M7", 107.040, 182.400], ["M7", 107.040, 201.600], ["M7", 107.040, 220.800], ["M7", 107.040, 240.000], ["M7", 107.040, 259.200], ["M7", 107.040, 278.400], ["M7", 97.440, 9.600], ["M7", 97.440, 28.800], ["M7", 97.440, 48.000], ["M7", 97.440, 67.200], ["M7", 97.440, 86.400], ["M7", 97.440, 105.600], ["M7", 97.440, 124.800], ["M7", 97.440, 144.000], ["M7", 97.440, 163.200], ["M7", 97.440, 182.400], ["M7", 97.440, 201.600], ["M7", 97.440, 220.800], ["M7", 97.440, 240.000], ["M7", 97.440, 259.200], ["M7", 97.440, 278.400], ["M7", 87.840, 9.600], ["M7", 87.840, 28.800], ["M7", 87.840, 48.000], ["M7", 87.840, 67.200], ["M7", 87.840, 86.400], ["M7", 87.840, 105.600], ["M7", 87.840, 124.800], ["M7", 87.840, 144.000], ["M7", 87.840, 163.200], ["M7", 87.840, 182.400], ["M7", 87.840, 201.600], ["M7", 87.840, 220.800], ["M7", 87.840, 240.000], ["M7", 87.840, 259.200], ["M7", 87.840, 278.400], ["M7", 78.240, 9.600], ["M7", 78.240, 28.800], ["M7", 78.240, 48.000], ["M7", 78.240, 67.200], ["M7", 78.240, 86.400], ["M7", 78.240, 105.600], ["M7", 78.240, 124.800], ["M7", 78.240, 144.000], ["M7", 78.240, 163.200], ["M7", 78.240, 182.400], ["M7", 78.240, 201.600], ["M7", 78.240, 220.800], ["M7", 78.240, 240.000], ["M7", 78.240, 259.200], ["M7", 78.240, 278.400], ["M7", 68.640, 9.600], ["M7", 68.640, 28.800], ["M7", 68.640, 48.000], ["M7", 68.640, 67.200], ["M7", 68.640, 86.400], ["M7", 68.640, 105.600], ["M7", 68.640, 124.800], ["M7", 68.640, 144.000], ["M7", 68.640, 163.200], ["M7", 68.640, 182.400], ["M7", 68.640, 201.600], ["M7", 68.640, 220.800], ["M7", 68.640, 240.000], ["M7", 68.640, 259.200], ["M7", 68.640, 278.400], ["M7", 59.040, 9.600], ["M7", 59.040, 28.800], ["M7", 59.040, 48.000], ["M7", 59.040, 67.200], ["M7", 59.040, 86.400], ["M7", 59.040, 105.600], ["M7", 59.040, 124.800], ["M7", 59.040, 144.000], ["M7", 59.040, 163.200], ["M7", 59.040, 182.400], ["M7", 59.040, 201.600], ["M7", 59.040, 220.800], ["M7", 59.040, 240.000], ["M7", 59.040, 259.200], ["M7", 59.040, 278.400], ["M7", 49.440, 9.600], ["M7", 49.440, 28.800], ["M7", 49.440, 48.000], ["M7", 49.440, 67.200], ["M7", 49.440, 86.400], ["M7", 49.440, 105.600], ["M7", 49.440, 124.800], ["M7", 49.440, 144.000], ["M7", 49.440, 163.200], ["M7", 49.440, 182.400], ["M7", 49.440, 201.600], ["M7", 49.440, 220.800], ["M7", 49.440, 240.000], ["M7", 49.440, 259.200], ["M7", 49.440, 278.400], ["M7", 39.840, 9.600], ["M7", 39.840, 28.800], ["M7", 39.840, 48.000], ["M7", 39.840, 67.200], ["M7", 39.840, 86.400], ["M7", 39.840, 105.600], ["M7", 39.840, 124.800], ["M7", 39.840, 144.000], ["M7", 39.840, 163.200], ["M7", 39.840, 182.400], ["M7", 39.840, 201.600], ["M7", 39.840, 220.800], ["M7", 39.840, 240.000], ["M7", 39.840, 259.200], ["M7", 39.840, 278.400], ["M7", 30.240, 9.600], ["M7", 30.240, 28.800], ["M7", 30.240, 48.000], ["M7", 30.240, 67.200], ["M7", 30.240, 86.400], ["M7", 30.240, 105.600], ["M7", 30.240, 124.800], ["M7", 30.240, 144.000], ["M7", 30.240, 163.200], ["M7", 30.240, 182.400], ["M7", 30.240, 201.600], ["M7", 30.240, 220.800], ["M7", 30.240, 240.000], ["M7", 30.240, 259.200], ["M7", 30.240, 278.400], ["M7", 20.640, 9.600], ["M7", 20.640, 28.800], ["M7", 20.640, 48.000], ["M7", 20.640, 67.200], ["M7", 20.640, 86.400], ["M7", 20.640, 105.600], ["M7", 20.640, 124.800], ["M7", 20.640, 144.000], ["M7", 20.640, 163.200], ["M7", 20.640, 182.400], ["M7", 20.640, 201.600], ["M7", 20.640, 220.800], ["M7", 20.640, 240.000], ["M7", 20.640, 259.200], ["M7", 20.640, 278.400], ["M7", 11.040, 9.600], ["M7", 11.040, 28.800], ["M7", 11.040, 48.000], ["M7", 11.040, 67.200], ["M7", 11.040, 86.400], ["M7", 11.040, 105.600], ["M7", 11.040, 124.800], ["M7", 11.040, 144.000], ["M7", 11.040, 163.200], ["M7", 11.040, 182.400], ["M7", 11.040, 201.600], ["M7", 11.040, 220.800], ["M7", 11.040, 240.000], ["M7", 11.040, 259.200], ["M7", 11.040, 278.400]]
