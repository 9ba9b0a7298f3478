include = "signoff/itp_bank_900.limits.toml"
design = "build/itp_bank_900/design.json"

[files]
synth = "build/itp_bank_900/synth.v"
odb = "build/itp_bank_900/final.odb"
gds = "build/itp_bank_900/final.gds"

# Modes, each on the grade's constraints, the bank's and revision B's
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/itp_bank.sdc", "constraints/itp_bank_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/itp_bank.sdc", "constraints/itp_bank_b.sdc"]

# Partition budgets of the grade, derived in the implementation plan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# Unread address bits
[[allow]]
what = "unread_input"
names = ["lk_pc[0]", "lk_pc[1]", "lk_pc[2]", "lk_pc[3]", "tr_pc[0]", "tr_pc[1]", "tr_pc[2]", "tr_pc[3]"]
reason = "the partition interface carries the whole branch address, while the bank's key, index and tag hashes use bits 46 to 4; bits 3 to 1 enter only the bank select at the top, and bit 0 nothing"

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.sv"]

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
