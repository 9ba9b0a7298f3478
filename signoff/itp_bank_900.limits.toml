kind = "block"
kit = "asap7"
cells = 38000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 9230
