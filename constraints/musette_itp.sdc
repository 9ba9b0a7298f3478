# musette_itp constraints (ps, fF)

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow sets none and times the
# functional clocks with scan_en left free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "musette_itp.sdc: unknown mode $sdc_mode"
}

# Clocks
# A speed grade's constraints set clk_period before these are read.
if {![info exists clk_period]} {
  set clk_period 1176
}
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name axi_clk -period 10000 [get_ports axi_clk]
} else {
  create_clock -name clk -period $clk_period [get_ports clk]
  create_generated_clock -name axi_clk -divide_by 2 -source [get_ports clk] [get_ports axi_clk]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode
# Holds the scan enable for the mode, which also holds the clock gates' SE
# pins; the flow leaves it free.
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

# Electrical
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# Port drivers and loads
# Timing views are written with port_driver set to "", since
# write_timing_model would count the driver into every arc.
if {![info exists port_driver]} {
  set port_driver BUFx2_ASAP7_75t_R
}
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# Inputs of one direction matching a pattern
proc ports_of {direction pattern} {
  return [get_ports -filter "direction == $direction" $pattern]
}

# Fetch, west edge
set outside [at_mean_arrival clk]
set fetch_inputs [ports_of input fe_*]
set fetch_outputs [ports_of output fe_*]
set_input_delay {*}$outside -max 470 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 470 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# Training and repair, south edge
set_input_delay {*}$outside -max 640 [get_ports tr_*]
set_input_delay {*}$outside -min 0 [get_ports tr_*]
set_input_delay {*}$outside -max 600 [get_ports rp_*]
set_input_delay {*}$outside -min 0 [get_ports rp_*]

# Core ready, south edge
# A registered flag that the core samples beside its retire logic, so it gets
# the tightest output budget of the block's core-clock outputs.
set_output_delay {*}$outside -max 470 [get_ports itp_ready]
set_output_delay {*}$outside -min 0 [get_ports itp_ready]

# Privilege events, east edge
set_input_delay {*}$outside -max 590 [get_ports pv_*]
set_input_delay {*}$outside -min 0 [get_ports pv_*]

# Scan, south edge
# The specification gives the scan ports no budget, so they get the 470 ps of
# every such port. They are timed in the functional mode too, since the scan
# flops' SI arcs hold whatever SE is, and each of them runs from the south
# edge to a chain end inside a partition or on the far side of the spine.
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# AXI4-Lite, east edge
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [ports_of input s_axi_*]
set axi_outputs [ports_of output s_axi_*]
set_input_delay {*}$axi_outside -max 1180 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1180 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# Both resets are asynchronous and go straight into their two-flop
# synchronizers. Each is clocked at its port only so that the bound below
# applies: the wire to the first flop gets one core-clock period, and there is
# no hold relation to check.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
