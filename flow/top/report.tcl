# Top-level stage report at one corner: slack, clock arrivals and port registers
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top/flow_sdc.tcl
read_db $::env(IN_DB)
read_top_sdc $::env(SDC_FILE)
set_flow_rc
set corner $::env(FLOW_CORNERS)
if {$::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
  sdc_on_parasitics estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "global_routing"} {
  foreach {layer resistance capacitance} $::env(LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 $::env(LAYER_ADJUSTMENT)
  global_route -allow_congestion
  estimate_parasitics -global_routing
  sdc_on_parasitics estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
  sdc_on_parasitics read_spef $::env(PARASITICS)
}

set block [ord::get_db_block]
set stage $::env(STAGE)
set out [open $::env(REPORT_DIR)/${stage}_$corner.txt w]

proc line {text} {
  global out
  puts $out $text
  puts $text
}

# Nominal clock arrival, midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

line "== $stage, $corner corner, $::env(PARASITICS) parasitics"

# Slack
line [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
line "hold endpoints failing: [sta::endpoint_violation_count min], setup: [sta::endpoint_violation_count max]"

# Clock arrivals at the top's registers
# Bank pins count by their flat arrival, which adds the bank's own insertion
# from its view.
set bank_insertion 0.0
foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
  set file [open $lib]
  set text [read $file]
  close $file
  set values [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text]
  if {[llength $values] != 4} {
    error "report: expected two clock tree path arcs in $lib"
  }
  set bank_insertion [expr {([lindex $values 1] + [lindex $values 3]) / 2.0}]
}
set register_clock {}
foreach clock {clk axi_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst isBlock]} {
      continue
    }
    dict set register_clock [get_full_name [$pin instance]] $clock
    lappend times [arrival $pin]
  }
  lassign [summary $times] low mean high
  set mean_at($clock) $mean
  line [format "%s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock [llength $times] $low $high $mean [expr {$high - $low}]]
  if {$clock eq "clk"} {
    set flat_low $low
    set flat_high $high
  }
}
foreach inst [lsort [$block getInsts]] {
  if {![$inst isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set at [arrival $pin]
  set flat [expr {$at + $bank_insertion}]
  set flat_low [expr {min($flat_low, $flat)}]
  set flat_high [expr {max($flat_high, $flat)}]
  line [format "  %s/clk at %.1f ps, flat %.1f ps (%+.1f from the registers' mean)" \
    [$inst getName] $at $flat [expr {$flat - $mean_at(clk)}]]
}
line [format "clk flat skew, registers and bank insertion %.1f ps: %.1f ps" \
  $bank_insertion [expr {$flat_high - $flat_low}]]
sta::redirect_string_begin
report_clock_skew
line [string trim [sta::redirect_string_end]]

# Port registers
# Registers one timing stage from a data port, against their clock's mean.
# scan_en is left out: sign-off holds it constant in both of its modes.
set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni {clk axi_clk scan_en}} {
    lappend inputs $port
  }
}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
      break
    }
  }
}
set worst 0.0
set worst_name ""
set outside 0
set counted 0
foreach name [dict keys $port_registers] {
  if {![dict exists $register_clock $name]} {
    continue
  }
  set clock [dict get $register_clock $name]
  set pins [get_pins -of_objects [get_cells $name] -filter "is_clock"]
  if {[llength $pins] != 1} {
    continue
  }
  incr counted
  set off [expr {[arrival $pins] - $mean_at($clock)}]
  if {abs($off) > 50.0} {
    incr outside
  }
  if {abs($off) > abs($worst)} {
    set worst $off
    set worst_name $name
  }
}
line [format "port registers: %d, %d over 50 ps from their clock's mean, worst %+.1f ps at %s" \
  $counted $outside $worst $worst_name]

# Repair and electrical
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
line "hold buffers: $hold_buffers"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [sta::redirect_string_end]]
line "electrical violators: [expr {$electrical eq "" ? "none" : "\n$electrical"}]"
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
line [string trim [sta::redirect_string_end]]
close $out

sta::redirect_file_begin $::env(REPORT_DIR)/${stage}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
sta::redirect_file_end
