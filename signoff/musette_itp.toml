include = ["signoff/musette_itp.limits.toml", "signoff/musette_itp.bumps.toml"]
design = "design.json"

# The routed bank's views; CI runs on the placed bank's abstract
[vars]
bank_views = "build/itp_bank/views"

# axi_clk is clk divided by 2 outside the block, in phase with it
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/musette_itp/synth.v"
odb = "build/musette_itp/final.odb"
gds = "build/musette_itp/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/musette_itp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/musette_itp.sdc"]

# Ports that the specification gives no budget, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Partitions and memories
[[macro]]
name = "itp_bank"
lef = "$bank_views/itp_bank.lef"
gds = "build/itp_bank/final.gds"
lib = { slow = "$bank_views/itp_bank_slow.lib", fast = "$bank_views/itp_bank_fast.lib", typical = "$bank_views/itp_bank_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Power window of the workload run
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Bump array, written by the power grid stage
[[rebuilt]]
committed = "signoff/musette_itp.bumps.toml"
built = "build/musette_itp/reports/power_sources.toml"
