# 900 MHz grade (ps), read ahead of each level's constraints and revision B's

set clk_period 1111

# Spine split
# Of the 1,076 ps left after uncertainty the top keeps its share of release
# 1.1's split, and the bank's input logic and clock-to-output get the rest.
set spine_top_budget 660
