# Bank clock tree, SRAM clocks on the register tree, repair at both corners
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set_flow_dont_use
read_sdc $::env(SDC_FILE)
set_flow_rc
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Reset last at the clock gate
# The enable holds the gate open while rst_n is low, and rst_n comes from the
# port with the 700 ps budget of every spine input, while the gate's clock is
# the earliest in the bank. The RTL keeps the other terms on a net of their
# own, so rst_n should reach ENA through at most two gates after its buffers.
# With it three gates deep, run R7 missed the gate by 160 ps, so the stage
# stops if synthesis has buried it again.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gate $inst }
}
if {[llength $gate] != 1} { error "cts: expected one clock gate, found [llength $gate]" }
set reset_nets [list [[$block findBTerm rst_n] getNet]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      lappend reset_nets [[$load findITerm Y] getNet]
    }
  }
}
set frontier [list [[$gate findITerm ENA] getNet]]
set reset_depth 0
for {set depth 1} {$depth <= 2 && !$reset_depth} {incr depth} {
  set next {}
  foreach net $frontier {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[$iterm getNet] in $reset_nets} { set reset_depth $depth }
      lappend next [$iterm getNet]
    }
  }
  set frontier $next
}
if {!$reset_depth} { error "cts: rst_n is more than two gates from the clock gate's enable" }
puts "cts: rst_n reaches the clock gate's enable through $reset_depth gate(s)"

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks the SRAMs
# well ahead of the registers that feed them and costs hold buffers on every
# SRAM input. Their pins come off the gated clock now and go back on a leaf
# of the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set pin [$inst findITerm clk]
  lappend srams $inst
  set gated_net [$pin getNet]
  $pin disconnect
}
if {[llength $srams] != 5} { error "cts: expected five SRAMs, found [llength $srams]" }

# Tree
# The clock pin is at the middle of the north edge, and the clock gate sits at
# the centre of the bank. The builder gives the gate a branch of its own from
# the pin, builds one tree for the 234 free registers along the spine edge and
# one for the gated registers below the gate, and pads the free tree's root
# with delay buffers until both reach their registers together. Dummy loads
# bought no skew here (28.2 ps of spread without them, 27.4 ps with 300), so
# none are added.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt_tag \
  -buf_list "BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12_ASAP7_75t_$vt_tag" \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# SRAM clocks from the register tree
# Each SRAM takes a buffer of the leaf size on the parent net of the leaf
# buffer nearest its clock pin, so that it sees the same stages and about the
# same arrival as the registers around it.
proc distance {point other} {
  lassign $point x y
  lassign $other u v
  return [expr {abs($x - $u) + abs($y - $v)}]
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set drives_register 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} { lappend leaf_buffers $inst }
}
set gated_leaves {}
foreach inst $leaf_buffers {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gated_leaves $inst
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$vt_tag]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set nearest ""
  foreach leaf $gated_leaves {
    set leaf_point [[$leaf findITerm Y] getAvgXY]
    set leaf_point [lrange $leaf_point 1 2]
    if {$nearest eq "" || [distance $pin_point $leaf_point] < $best} {
      set nearest $leaf
      set best [distance $pin_point $leaf_point]
    }
  }
  set parent_net [[$nearest findITerm A] getNet]
  set name [string map {. _ \\ "" [ "" ] ""} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set leaf_net [odb::dbNet_create $block clknet_sram_$name]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  lassign $pin_point x y
  $buffer setLocation [expr {$x - 2 * [$sram_buffer getWidth]}] [expr {$y - [$sram_buffer getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked from [$parent_net getName] through [$buffer getName]"
}
global_connect
detailed_placement

# Timing on the built tree
# The SDC is read again so that the port delays count from the tree's mean
# arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair at both corners
# The hold margin covers the B revision's 5 ps more of hold uncertainty, the
# 4 to 6 ps by which a block's hold reads worse in flat timing, and the change
# from estimated to extracted parasitics.
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold buffer share of the cell area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# Reports
sta::redirect_file_begin $reports/cts_timing.txt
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
puts [exec cat $reports/cts_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/cts_hold.txt

global_connect
write_db $::env(OUT_DB)
