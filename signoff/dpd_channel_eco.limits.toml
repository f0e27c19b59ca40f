# Partition A after the continuous-phase ECO, placed four times at the top.
kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[macro]]
name = "fakeram_256x64"

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_tx"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16597
