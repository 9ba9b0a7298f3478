# deliberate test bug: the checks arm at the first low of rst_n
s/reset_low_edges == 2'd3/reset_low_edges == 2'd0/
