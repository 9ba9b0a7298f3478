include = ["signoff/musette_itp_900.limits.toml", "signoff/musette_itp.bumps.toml"]
design = "build/musette_itp_900/design.json"

# axi_clk is clk divided by 2 outside the block, in phase with it
related_clocks = [["clk", "axi_clk"]]

# The grade's routed bank views
[vars]
bank_views = "build/itp_bank_900/views"

[files]
synth = "build/musette_itp_900/synth.v"
odb = "build/musette_itp_900/final.odb"
gds = "build/musette_itp_900/final.gds"

# Modes, each on the grade's constraints, the top's and revision B's
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/musette_itp.sdc", "constraints/musette_itp_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/musette_itp.sdc", "constraints/musette_itp_b.sdc"]

# Ports that the specification gives no budget, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# AXI4-Lite bits that the registers do not use
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are 32-bit words, so address bits 1 and 0 are not read, and every writable bit lies in bits 3 to 0 of byte 0 (CTRL, EVENTS and CMD), so the other write data and the strobes of bytes 1 to 3 are not read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# Partitions and memories
[[macro]]
name = "itp_bank"
lef = "$bank_views/itp_bank.lef"
gds = "build/itp_bank_900/final.gds"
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

# Bump array, written by the power grid stage as in release 1.1
[[rebuilt]]
committed = "signoff/musette_itp.bumps.toml"
built = "build/musette_itp_900/reports/power_sources.toml"
