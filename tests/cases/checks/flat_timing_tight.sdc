# musette_itp constraints made to fail flat timing and flat skew
source constraints/musette_itp.sdc

# Margins 400 ps short
# The setup uncertainty takes 400 ps off every path, as a shorter clock
# period would.
set_clock_uncertainty -setup 435 [all_clocks]
set_clock_uncertainty -hold 405 [all_clocks]

# One bank's clock tree 60% slow
set_timing_derate -early 1.6 -cell_delay [get_cells u_bank5/clkbuf_*]
set_timing_derate -late 1.6 -cell_delay [get_cells u_bank5/clkbuf_*]
