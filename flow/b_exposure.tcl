# Instances that the B revision's rules would touch, against a share of the level
# Hold endpoints within 5 ps of failing at the fast corner take a buffer, and
# nets slower than 120 ps at the slow corner take a resized or new driver.
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set_flow_dont_use
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_flow_rc
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set scratch $::env(REPORT).work
set touched [dict create]

# Hold endpoints
sta::redirect_file_begin $scratch
report_checks -path_delay min -scenes fast -slack_max 5 -group_path_count 1000000 \
  -endpoint_path_count 1 -format end
sta::redirect_file_end
set hold 0
set handle [open $scratch]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst pin slack]} {
    dict set touched $inst 1
    incr hold
  }
}
close $handle

# Slow nets
set_max_transition 120 [current_design]
sta::redirect_file_begin $scratch
report_check_types -max_slew -violators
sta::redirect_file_end
set slow_nets [dict create]
set handle [open $scratch]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)\s+120\.00\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    error "b_exposure: no pin $name"
  }
  if {$net eq ""} { error "b_exposure: $name has no net" }
  dict set slow_nets [get_full_name $net] $net
}
close $handle
dict for {name net} $slow_nets {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set touched [get_full_name [get_cells -of_objects $driver]] 1
  }
}
file delete $scratch

# Share of the level's instances, taps and fill left out
set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { incr instances }
}
set count [dict size $touched]
set limit [expr {$::env(LIMIT_PCT) / 100.0 * $instances}]
set report [open $::env(REPORT) w]
puts $report [format "hold endpoints within 5 ps at fast  %d" $hold]
puts $report [format "nets over 120 ps at slow            %d" [dict size $slow_nets]]
puts $report [format "instances touched                   %d" $count]
puts $report [format "instances in the level              %d" $instances]
puts $report [format "share                               %.2f%% (limit %s%%)" [expr {100.0 * $count / $instances}] $::env(LIMIT_PCT)]
close $report
puts [exec cat $::env(REPORT)]
if {$count > $limit} {
  error "b_exposure: $count instances exceed [format %.0f $limit]"
}
