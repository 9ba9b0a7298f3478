# Flat timing of the top with every bank copy, one corner and one mode a session

# Kit views
# platform.tcl is written for openroad, whose command also takes the tool's name.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source $::env(FLOW_DIR)/platform.tcl
if {[llength $corners] != 1} { error "flat_timing: name exactly one corner, not '$corners'" }
set corner [lindex $corners 0]
set mode $::env(SIGNOFF_MODE)
set scratch $::env(REPORT).work

# Text of a report command
proc report_text {args} {
  global scratch
  {*}$args > $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  file delete $scratch
  return $text
}

# Netlists
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes musette_itp
set banks [get_cells -filter "ref_name == itp_bank" *]
if {[llength $banks] != 8} { error "flat_timing: expected eight itp_bank copies, found [llength $banks]" }

# Parasitics of both levels
proc read_parasitics {banks} {
  read_spef $::env(TOP_SPEF)
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $::env(BANK_SPEF)
  }
}

# Parasitics before the constraints
# The SDC picks the register that port delays count from by its clock
# arrival, so the wires are annotated first. They are read again after it,
# since the timer takes in the SDC's port loads only on a fresh read.
read_parasitics $banks

# Clock gates in shift
# With SE held at 1 the timer turns off the kit ICG's unconditional arc,
# which is its only rising one, and every gated register goes unclocked.
# Every clock gate's SE pin is therefore set to 0 before the SDC is read,
# which leaves the enable undecided and the gate passing both edges with the
# same delays. In func scan_en holds them at 0 anyway. Set only after the
# SDC, they were still at 1 when the SDC picked the register that port
# delays count from by its clock arrival, so in shift that pick saw only the
# ungated registers (runs R19 and R22), and the hold margins of the ports
# read about 9 ps (SS) and 3 ps (FF) too good.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
}

# Constraints
# The top's SDC derates no SRAM, since the top holds none. The banks' SRAMs
# have only a typical view, so here, as in the bank's own SDC, their delays
# take 10% each way and their setup and hold checks grow by 10%.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
foreach gate $gates {
  set test_enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $test_enable] ne "0"} {
    error "flat_timing: [get_full_name $test_enable] is at [sta::pin_sim_logic_value $test_enable] after the SDC"
  }
}

# The registers that the SDC's port delays count from, by clock
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set comma [string first , $key]
  dict set references [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]
}

# Port paths
# Port delays count from the mean arrival at every register of the flat
# design here, and not at the top's own registers as at sign-off, which
# judges these paths. They are grouped apart and only reported.
group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]

# Parasitics with the port loads
read_parasitics $banks

# Drivers without parasitics
# A port bit that the bank leaves unused has a driver but no load and no net
# in the extraction, so only drivers with loads count.
set annotation [report_text report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "flat_timing: unreadable parasitic annotation report:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} { error "flat_timing: no pin or port $name" }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr loads }
    }
    $edges finish
  }
  if {$loads} { lappend unannotated $name }
}

# Report
set report [open $::env(REPORT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "banks [llength $banks]"
puts $report "unannotated_drivers [llength $unannotated]"
foreach name [lrange $unannotated 0 9] { puts $report "unannotated $name" }
puts $report "clock_gates [llength $gates]"
dict for {clock pin} $references {
  puts $report "reference $clock pin $pin"
}

# Endpoint slacks by path group, from a report in the end format
proc group_slacks {side args} {
  set slacks [dict create]
  set group ""
  set text [report_text report_checks -path_delay $side -endpoint_path_count 1 -format end {*}$args]
  foreach line [split $text "\n"] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} continue
    if {[regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} $line -> slack]} {
      if {$group eq ""} { error "flat_timing: endpoint outside a path group: $line" }
      dict lappend slacks $group $slack
    }
  }
  return $slacks
}

# Slack, inside and across the levels and at the ports
foreach {check side} {setup max hold min} {
  set worst [group_slacks $side -group_path_count 1]
  set failing [group_slacks $side -group_path_count 10000000 -slack_max 0]
  foreach scope {internal ports} {
    set wns ""
    set tns 0.0
    set count 0
    dict for {group values} $worst {
      if {($group in {input_ports output_ports}) != ($scope eq "ports")} continue
      set value [tcl::mathfunc::min {*}$values]
      if {$wns eq "" || $value < $wns} { set wns $value }
    }
    dict for {group values} $failing {
      if {($group in {input_ports output_ports}) != ($scope eq "ports")} continue
      foreach value $values {
        if {$value < 0} {
          set tns [expr {$tns + $value}]
          incr count
        }
      }
    }
    puts $report "${check}_${scope}_wns_ps [expr {$wns eq "" ? "none" : $wns}]"
    puts $report [format "%s_%s_tns_ps %.2f" $check $scope $tns]
    puts $report "${check}_${scope}_failing $count"
  }
}

# Hold at the inputs
# For every input that starts the worst hold path to some endpoint, least
# slack first (the summary gives ten): its hold slack from the flat mean, and
# the hold that it needs counted from its clock's edge at the clock pin,
# which is the time at which the port delay's register sees that edge early,
# less the slack. Every input's hold delay is 0 ps in the SDC. The paths are
# read out first, since a pin's arrival asked for among them frees them (the
# timer crashed on the next path).
set port_holds {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1] {
  set port [get_full_name [get_property $path_end startpoint]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $port_holds $port] || $slack < [lindex [dict get $port_holds $port] 0]} {
    dict set port_holds $port [list $slack [get_name [get_property $path_end startpoint_clock]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
}
if {![dict size $port_holds]} {
  error "flat_timing: no hold path from an input"
}
foreach {port values} [lsort -stride 2 -index {1 0} -real [dict get $port_holds]] {
  lassign $values slack clock endpoint
  if {![dict exists $references $clock]} {
    error "flat_timing: no register for the port delays of $clock"
  }
  set launch [get_property [get_pins [dict get $references $clock]] arrival_min_rise]
  puts $report [format "port_hold %s clock %s slack_ps %.2f needed_ps %.2f endpoint %s" \
    $port $clock $slack [expr {$launch - $slack}] $endpoint]
}

# Worst paths
set paths $::env(PATHS)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths

# Clock arrival, midway between early and late
# Empty where no clock edge arrives.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e9 || abs($late) > 1e9} { return "" }
  return [expr {($early + $late) / 2.0}]
}

# Register clock pins
# Clock gates are no sinks of the tree, and the SRAMs are listed apart.
proc register_pins {args} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins {*}$args] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || $cell eq "fakeram7_128x64"} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# Flat skew by clock, and each level's mean
set all_pins [register_pins]
set clocked [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  set earliest ""
  set latest ""
  set levels [dict create]
  foreach pin [register_pins -clock $clock] {
    set value [latency [get_pins $pin]]
    if {$value eq ""} continue
    dict set clocked $pin 1
    lappend values $value
    if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
    if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
    set level [lindex [split $pin /] 0]
    if {![regexp {^u_bank\d+$} $level]} { set level top }
    dict lappend levels $level $value
  }
  if {![llength $values]} {
    puts $report "clock $name registers 0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set means($name) $mean
  puts $report [format "clock %s registers %d earliest_ps %.2f latest_ps %.2f mean_ps %.2f spread_ps %.2f earliest %s latest %s" \
    $name [llength $values] [lindex $earliest 1] [lindex $latest 1] $mean \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 0] [lindex $latest 0]]
  dict for {level level_values} $levels {
    puts $report [format "level %s clock %s registers %d mean_ps %.2f earliest_ps %.2f latest_ps %.2f" \
      $level $name [llength $level_values] [expr {[tcl::mathop::+ {*}$level_values] / [llength $level_values]}] \
      [tcl::mathfunc::min {*}$level_values] [tcl::mathfunc::max {*}$level_values]]
  }
}
set unclocked 0
foreach pin $all_pins {
  if {![dict exists $clocked $pin]} {
    if {$unclocked < 10} { puts $report "unclocked $pin" }
    incr unclocked
  }
}
puts $report "registers [llength $all_pins]"
puts $report "unclocked_registers $unclocked"

# SRAM clock pins, against their clock's register mean
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *] {
  set pin [get_pins [get_full_name $sram]/clk]
  set value [latency $pin]
  if {$value eq ""} {
    puts $report "sram [get_full_name $sram] clock none"
    continue
  }
  set clocks [get_property $pin clocks]
  set name [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  set offset [expr {[info exists means($name)] ? $value - $means($name) : 0.0}]
  puts $report [format "sram %s clock %s latency_ps %.2f offset_ps %+.2f" [get_full_name $sram] $name $value $offset]
}
puts $report "end"
close $report
