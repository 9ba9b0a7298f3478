# itp_bank constraints (ps, fF)

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and times the
# functional clock with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "itp_bank.sdc: unknown mode $sdc_mode"
}

# Clock
# A speed grade's constraints set clk_period and spine_top_budget before
# these are read.
if {![info exists clk_period]} {
  set clk_period 1176
}
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period $clk_period
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# Holds the scan enable for the mode, which also holds the bank clock gate's
# SE pin; the flow leaves it free.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Scan enable in the flow
# scan_en changes only between shift and capture, which leaves its tree a
# whole 10 ns shift cycle, so in the flow its setup gets eight capture cycles
# and its hold stays at the launch edge. Hold counts capture cycles, so that
# the edge stays put for axi_clk registers too. The scan shift bench asserts
# that scan_en holds for at least 16 clk cycles after each change. The
# sign-off modes hold it constant.
if {$sdc_mode eq "flow"} {
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold -end 7 -from [get_ports scan_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so its delays take 10% each way and its
# setup and hold checks grow by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# Electrical
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [get_clocks clk]

# Port drivers and loads
# The abstract's timing views are written with port_driver set to "", since
# write_timing_model would count the driver into every arc.
if {![info exists port_driver]} {
  set port_driver BUFx2_ASAP7_75t_R
}
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Spine ports
# Every input comes from the top's broadcast register and crosses up to 550 um
# of spine, and every output runs the OR merge along the spine into the
# response register. Of the 1,141 ps left after uncertainty the top takes
# 700 ps for its register or response logic, repeaters and wire, so the bank
# keeps 441 ps for its input buffering and setup, or for its clock-to-output
# and cancellation gate. The scan ports run along the same spine to the top's
# south-edge ports and take the same split.
source /opt/signoff/sdc.tcl
if {![info exists spine_top_budget]} {
  set spine_top_budget 700
}
set outside [at_mean_arrival clk]
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $spine_top_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_top_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
