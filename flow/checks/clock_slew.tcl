# Transition at every pin of the clock nets, one level and one corner a session
source $::env(FLOW_DIR)/platform.tcl
if {[llength $corners] != 1} { error "clock_slew: name exactly one corner, not '$corners'" }
set corner [lindex $corners 0]

# Database, constraints and extracted parasitics
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(LEVEL)} {
  error "clock_slew: $::env(IN_DB) holds [$block getName], not $::env(LEVEL)"
}
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }
set_flow_rc
read_spef $::env(SPEF)

# Nets that the tree marks as clock
set clock_nets 0
set marked_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  incr marked_pins [llength [$net getITerms]]
}
if {!$clock_nets} { error "clock_slew: $::env(IN_DB) has no net marked CLOCK" }

# Pins judged
# Every pin of a marked net counts, and so does a pin that the timer places in
# a clock network on any other net. The outputs of the tree's dummy loads have
# no net, and are only counted.
set scene [lindex [sta::scenes] 0]
set report [open $::env(REPORT) w]
set found_marked 0
set unmarked 0
set unconnected 0
set unannotated 0
foreach pin [get_pins -hierarchical *] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    if {[sta::is_clock $pin]} { incr unconnected }
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr found_marked
  } elseif {[sta::is_clock $pin]} {
    incr unmarked
  } else {
    continue
  }
  if {![sta::parasitics_annotated $pin $scene]} { incr unannotated }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $report [format "pin %s net %s slew_ps %.2f" [get_full_name $pin] [$net getName] $slew]
}
if {$found_marked != $marked_pins} {
  error "clock_slew: found $found_marked of the $marked_pins pins on marked clock nets"
}

puts $report "level $::env(LEVEL)"
puts $report "corner $corner"
puts $report "clock_nets $clock_nets"
puts $report "marked_pins $marked_pins"
puts $report "unmarked_pins $unmarked"
puts $report "unconnected_pins $unconnected"
puts $report "unannotated_pins $unannotated"
puts $report "end"
close $report
