kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "tr_*"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "pv_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[limits]
ir_drop_pct = 1.5

[power]
corner = "SS"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_train_rate_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 113250
