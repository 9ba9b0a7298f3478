# Top-level figures for chip integration at one corner
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)

# Parasitics and constraints, in sign-off's order
# The parasitics are read before the SDC, so that its mean arrivals see the
# wires, and again after it, since a port load that the SDC sets is timed
# wrongly until they are read again.
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
read_spef $::env(SPEF)

set corner $::env(FLOW_CORNERS)
set out [open $::env(REPORT) w]

proc line {text} {
  global out
  puts $out $text
  puts $text
}

# Worst path of a query, or empty
proc worst_path {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_ps {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

line "== musette_itp, $::env(SIGNOFF_MODE) mode, $corner corner"
line "database $::env(IN_DB)"
line "parasitics $::env(SPEF)"
line "constraints $::env(SDC_FILES)"

# Mean clock arrivals
foreach clock {clk axi_clk} {
  set mean($clock) [mean_clock_arrival $clock]
  line [format "mean arrival %s %.1f ps" $clock $mean($clock)]
}

# Crossings between clk and axi_clk, register to register
foreach {from to} {clk axi_clk axi_clk clk} {
  set launch [all_registers -clock $from -clock_pins]
  set capture [all_registers -clock $to -data_pins]
  foreach {check side} {setup max hold min} {
    set path_end [worst_path -from $launch -to $capture -path_delay $side]
    if {$path_end eq ""} {
      error "integration: no $check path from $from to $to"
    }
    line [format "crossing %s %s to %s: %+.1f ps, %s to %s" $check $from $to [slack_ps $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Input paths, the worst of each port
# Ports without a timed path (the unread AXI bits, scan_en held by the mode
# and the resets on the hold side) are left out.
set inputs [all_inputs -no_clocks]
foreach {check side} {setup max hold min} {
  set ports($check) {}
  foreach port $inputs {
    set path_end [worst_path -from $port -path_delay $side]
    if {$path_end ne ""} {
      lappend ports($check) [list [slack_ps $path_end] [get_full_name $port] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![llength $ports($check)]} {
    error "integration: no input path for $check"
  }
  set ports($check) [lsort -real -index 0 $ports($check)]
  line "input $check: [llength $ports($check)] ports timed, the worst"
  foreach entry [lrange $ports($check) 0 4] {
    lassign $entry slack port endpoint
    line [format "  %+.1f ps, %s to %s" $slack $port $endpoint]
  }
}

# Port registers
# Registers one timing stage from a data port, against the mean arrival of
# their clock at the top's own registers, which the port budgets count from.
# The banks are left out, as in the stage reports.
set port_registers {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path_end endpoint]
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
      break
    }
  }
}
set offsets {}
foreach name [dict keys $port_registers] {
  set cell [get_cells $name]
  if {[[sta::sta_to_db_inst $cell] isBlock]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "is_clock"]
  if {[llength $pin] != 1} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "integration: $name is clocked by [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lappend offsets [list [expr {$arrival - $mean($clock)}] $name $clock]
}
if {![llength $offsets]} {
  error "integration: no port register found"
}
set offsets [lsort -real -index 0 $offsets]
set worst [lindex $offsets 0]
if {abs([lindex $offsets end 0]) > abs([lindex $worst 0])} {
  set worst [lindex $offsets end]
}
line [format "port registers: %d, from %+.1f to %+.1f ps of their clock's mean, worst %+.1f ps at %s (%s)" \
  [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] {*}$worst]
close $out
