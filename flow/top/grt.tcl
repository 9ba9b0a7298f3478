# Top-level global route, with repair on its parasitics at both corners
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top/flow_sdc.tcl
read_db $::env(IN_DB)
set_flow_dont_use
read_top_sdc $::env(SDC_FILE)
set_flow_rc
set reports $::env(REPORT_DIR)

# Layer RC of the top's estimate
# The platform's table gives M2 46 ohm/um, and the routed top extracts at
# 30 ohm/um, as the kit's extraction rules say. The spine's long M2 nets then
# read tens of ps slow, and the worst path -40 ps here against +28 ps once
# extracted (run R14).
foreach {layer resistance capacitance} $::env(LAYER_RC) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Signals on M2 to M7, M8 and M9 left to the grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)

# Worst of both corners; the stage report splits them
proc report_slack {label} {
  puts "$label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
sdc_on_parasitics estimate_parasitics -global_routing
report_slack routed

# Repair
# Long two-pin nets in the channels are routed on M3 at about 60 ohm/um, far
# above the estimate, and in run R13 three of 100 to 115 um ended 163 to
# 183 ps at their loads. No wire stays longer than MAX_WIRE_LENGTH.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Hold buffers can lengthen a net after its slew was repaired: in run R12
# three pins ended over the limit on extracted parasitics. A second pass
# repairs them before the router fixes the wires.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/grt_congestion_repaired.rpt
estimate_parasitics -global_routing
sdc_on_parasitics estimate_parasitics -global_routing
report_slack repaired
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

global_connect
write_db $::env(OUT_DB)
