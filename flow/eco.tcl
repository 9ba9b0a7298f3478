# ECO on the routed database: router markers, then setup, hold and slew misses
# A timing round runs only when the extracted timing misses at either corner,
# and then routes just the nets that it touched. Extraction drops the
# router's patches from the session's database, so a clean database is copied
# as it was read, and an edited one is written before the extraction that
# checks it.
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc

# The bank routes up to M6 and the top up to M7
set top_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Router markers
# The wires of every signal net in a marker that the routing stage left are
# taken out and routed again in their guides.
set marker_nets {}
set routing_report $reports/detail_route_drc.rpt
if {![file exists $routing_report]} {
  error "eco: no marker report from the routing stage, $routing_report"
}
set report_file [open $routing_report]
foreach line [split [read $report_file] "\n"] {
  if {![regexp {srcs:(.*)} $line -> sources]} {
    continue
  }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marker net $name is not in the database"
    }
    if {![$net isSpecial] && $name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $report_file
set edited 0
if {[llength $marker_nets]} {
  foreach name $marker_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $reports/eco_markers_drc.rpt -droute_end_iter 10 -verbose 1
  puts "eco: [llength $marker_nets] nets in markers routed again"
  write_db $::env(OUT_DB)
  set edited 1
}

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 typical
proc extract {} {
  global platform_dir corners reports
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $reports/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $reports/eco.spef
  }
}
extract

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0}]
}

# file copy keeps the input's date, which would leave the copy older than its
# stamp and the stage out of date for make.
if {![misses]} {
  if {!$edited} {
    file copy -force $::env(IN_DB) $::env(OUT_DB)
    file mtime $::env(OUT_DB) [clock seconds]
  }
  exit
}

# Edits
# Fillers come out so that new cells find room, and only the nets that
# the edits touched are routed again. The router stops after ten passes,
# as in the routing stage.
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$cells_before - [llength [$block getInsts]]}]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
repair_timing -setup -hold -setup_margin 0 -hold_margin 0 -repair_tns 100
detailed_placement
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before + $fill_removed}] instances added"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
set fillers {}
foreach vt $vt_list {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $::env(OUT_DB)
extract
misses
