# Deliberate bad case: every bank's clock gate also opened by the next bank's activity, which adds clock edges to idle banks but no error at a port
/^  parameter int SHB_DEPTH = 11/,/^);$/s/^  output logic init_done$/  output logic init_done,\n  output logic activity_out,\n  input  logic activity_in/
s/^  assign clock_enable = !rst_n || bank_activity;$/  assign clock_enable = !rst_n || bank_activity || activity_in;\n  assign activity_out = bank_activity;/
s/^  \/\/ Banks$/  logic [BANKS-1:0] bank_activity;\n\n&/
s/^    \.init_done  (init_done\[0\])$/    .init_done  (init_done[0]),\n    .activity_out (bank_activity[0]),\n    .activity_in  (bank_activity[1])/
s/^    \.init_done  (init_done\[1\])$/    .init_done  (init_done[1]),\n    .activity_out (bank_activity[1]),\n    .activity_in  (bank_activity[2])/
s/^    \.init_done  (init_done\[2\])$/    .init_done  (init_done[2]),\n    .activity_out (bank_activity[2]),\n    .activity_in  (bank_activity[3])/
s/^    \.init_done  (init_done\[3\])$/    .init_done  (init_done[3]),\n    .activity_out (bank_activity[3]),\n    .activity_in  (bank_activity[4])/
s/^    \.init_done  (init_done\[4\])$/    .init_done  (init_done[4]),\n    .activity_out (bank_activity[4]),\n    .activity_in  (bank_activity[5])/
s/^    \.init_done  (init_done\[5\])$/    .init_done  (init_done[5]),\n    .activity_out (bank_activity[5]),\n    .activity_in  (bank_activity[6])/
s/^    \.init_done  (init_done\[6\])$/    .init_done  (init_done[6]),\n    .activity_out (bank_activity[6]),\n    .activity_in  (bank_activity[7])/
s/^    \.init_done  (init_done\[7\])$/    .init_done  (init_done[7]),\n    .activity_out (bank_activity[7]),\n    .activity_in  (bank_activity[0])/
