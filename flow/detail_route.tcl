# Detailed route, antennas and filler
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc
set reports $::env(REPORT_DIR)

# The bank routes up to M6 and the top up to M7
set top_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Route
# The router stops after ten passes. In R7 it reached two markers by its
# seventh pass and held them through the remaining 57, about 20 minutes.
detailed_route -output_drc $reports/detail_route_drc.rpt \
  -droute_end_iter 10 -verbose 1
write_db [file rootname $::env(OUT_DB)]_unfilled.odb

# Antennas
# ASAP7 defines no antenna rules, so a repair round starts only when the
# check finds a net.
if {[check_antennas -report_file $reports/detail_route_antennas.txt]} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/detail_route_drc.rpt \
    -droute_end_iter 10 -verbose 1
  check_antennas -report_file $reports/detail_route_antennas.txt
}

# Filler
# Plain fillers only, of every threshold voltage in use so that each gap
# matches its neighbours' implant: decap cells placed after routing can break
# spacing to the M1 wires beside them.
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(OUT_DB)
