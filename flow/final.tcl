# Final database, DEF, netlist, parasitics and reports
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc
set out_dir $::env(OUT_DIR)
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt

# Database, DEF and netlist
# Both are written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction under its own name.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $out_dir/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
sdc_on_parasitics foreach corner $corners {read_spef -corner $corner $out_dir/final_$corner.spef}

# Reports on extracted parasitics
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
sta::redirect_file_begin $reports/final_timing.txt
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max
report_tns -min
report_clock_skew
puts [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
report_check_types -max_slew -max_capacitance -violators
report_design_area
sta::redirect_file_end
puts [exec cat $reports/final_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/final_hold.txt
