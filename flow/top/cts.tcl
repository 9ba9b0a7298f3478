# Top-level clock tree: spine trunk, early bank taps, register leaf trees, repair
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/top/flow_sdc.tcl
read_db $::env(IN_DB)
set_flow_dont_use
read_sdc $::env(SDC_FILE)
set_flow_rc
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_$vt_tag
set bank_cell BUFx24_ASAP7_75t_$vt_tag
# The tree builder skips a net whose driver is one of its own buffers.
set tap_cell BUFx16f_ASAP7_75t_$vt_tag
set delay_cell BUFx2_ASAP7_75t_$vt_tag

# Bank insertion delay from the bank's slow view
# The clock tree path arcs of the bank's clock pin carry it; we take the mean
# of the early and late one.
set insertions {}
foreach lib $::env(BLOCK_LIBS_SLOW) {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach {-> value} [regexp -all -inline {timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text] {
    lappend insertions $value
  }
}
if {[llength $insertions] != 2} {
  error "cts: expected two clock tree path arcs in the bank view, found [llength $insertions]"
}
set bank_insertion [expr {([lindex $insertions 0] + [lindex $insertions 1]) / 2.0}]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instance_of {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Buffer the given loads of a net at a place and return the buffer's output net
# insert_buffer appends a number to both names, so the net is found from a load.
# Nets and buffers get different names, which a netlist needs.
proc buffer_loads {net pins cell x y name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [get_nets -of_objects [lindex $pins 0]]
}

proc driver_of {net} {
  return [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
}

proc sink_pins {net} {
  return [get_pins -of_objects $net -filter "direction == input"]
}

# Spine and bank columns
# Column k holds u_bank(2k) south and u_bank(2k+1) north, whose clock pins
# face each other across the spine at the same x.
set spine_lo 0
set spine_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "itp_bank"} {
    continue
  }
  regexp {u_bank(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  if {$index % 2 == 0} {
    set spine_lo [expr {max($spine_lo, [$box yMax])}]
    set pin_box [[$inst findITerm clk] getBBox]
    set column_x([expr {$index / 2}]) [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  } else {
    set spine_hi [expr {min($spine_hi, [$box yMin])}]
  }
}
set spine_y [microns [expr {($spine_lo + $spine_hi) / 2}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set entry_y [microns [expr {[$port_box yMax] + [ord::microns_to_dbu 1.0]}]]

# Sinks of clk by column
# Registers go to the nearest column. The east strip's registers join the
# east column.
set clk_net [get_nets clk]
foreach k {0 1 2 3} {
  set bank_pins($k) {}
  set register_pins($k) {}
  set register_x($k) {}
  set register_y($k) {}
}
foreach pin [sink_pins $clk_net] {
  set inst [instance_of $pin]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 0
  foreach k {1 2 3} {
    if {abs($x - $column_x($k)) < abs($x - $column_x($nearest))} {
      set nearest $k
    }
  }
  if {[[$inst getMaster] getName] eq "itp_bank"} {
    lappend bank_pins($nearest) $pin
  } else {
    lappend register_pins($nearest) $pin
    lappend register_x($nearest) $x
    lappend register_y($nearest) $y
  }
}
foreach k {0 1 2 3} {
  puts [format "column %d at x %.1f um: %d bank pins, %d registers" \
    $k $column_x($k) [llength $bank_pins($k)] [llength $register_pins($k)]]
  if {[llength $bank_pins($k)] != 2} {
    error "cts: column $k has [llength $bank_pins($k)] bank clock pins"
  }
}

# Trunks
# An entry buffer at the port feeds the spine's centre, where the clock splits
# into a bank trunk and a register trunk of the same shape. Each runs through a
# repeater at an inner column to a branch point between columns 0 and 1 or 2
# and 3, so every column is the same number of stages and wire from the port.
# The bank trunk is kept short, since it sets how late the registers must be.
proc build_trunk {net groups name} {
  global trunk_cell column_x spine_y
  upvar $groups group
  set west [concat $group(0) $group(1)]
  set east [concat $group(2) $group(3)]
  set repeater_west [buffer_loads $net $west $trunk_cell $column_x(1) $spine_y ${name}_west]
  set repeater_east [buffer_loads $net $east $trunk_cell $column_x(2) $spine_y ${name}_east]
  set branch(0) [buffer_loads $repeater_west $west $trunk_cell \
    [expr {($column_x(0) + $column_x(1)) / 2}] $spine_y ${name}_branch_west]
  set branch(2) [buffer_loads $repeater_east $east $trunk_cell \
    [expr {($column_x(2) + $column_x(3)) / 2}] $spine_y ${name}_branch_east]
  set branch(1) $branch(0)
  set branch(3) $branch(2)
  return [array get branch]
}

set all_banks [concat $bank_pins(0) $bank_pins(1) $bank_pins(2) $bank_pins(3)]
set all_registers [concat $register_pins(0) $register_pins(1) $register_pins(2) $register_pins(3)]
set entry [buffer_loads $clk_net [concat $all_banks $all_registers] $trunk_cell $port_x $entry_y clk_entry]
set centre [buffer_loads $entry [concat $all_banks $all_registers] $trunk_cell $port_x $spine_y clk_centre]
array set bank_branch [build_trunk $centre bank_pins clk_banks]
set register_trunk [buffer_loads $centre $all_registers $trunk_cell $port_x $spine_y clk_registers]
set register_root [driver_of $register_trunk]
array set register_branch [build_trunk $register_trunk register_pins clk_registers]

# Bank pins
# Each bank pin has a buffer of its own just inside the spine, because the
# early abstract gives the pin 107 fF. With BANK_COLUMN_BUFFERS set, each
# column's pair hangs off a buffer of its own at the column: the grade's
# shared branch drove four bank buffers over 200 um of wire, whose far inputs
# reached 88 ps of transition against the 80 ps clock limit (run R27).
set column_buffers [expr {[info exists ::env(BANK_COLUMN_BUFFERS)] && $::env(BANK_COLUMN_BUFFERS)}]
foreach k {0 1 2 3} {
  set bank_buffer($k) {}
  set feed $bank_branch($k)
  if {$column_buffers} {
    set feed [buffer_loads $feed $bank_pins($k) $trunk_cell $column_x($k) $spine_y clk_bank_column_$k]
  }
  foreach pin $bank_pins($k) {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {min(max($y, [microns $spine_lo] + 1.0), [microns $spine_hi] - 1.0)}]
    lappend bank_buffer($k) [driver_of [buffer_loads $feed [list $pin] $bank_cell \
      $column_x($k) $y clk_bank_[get_full_name [$pin instance]]]]
  }
}

# Register taps
# A column buffer on the register trunk drives a tap buffer at the centroid
# of the column's registers, which roots the leaf tree that the tree builder
# grows.
foreach k {0 1 2 3} {
  set column [buffer_loads $register_branch($k) $register_pins($k) $trunk_cell \
    $column_x($k) $spine_y clk_registers_column_$k]
  set count [llength $register_x($k)]
  set tap_x [expr {[tcl::mathop::+ {*}$register_x($k)] / $count}]
  set tap_y [expr {[tcl::mathop::+ {*}$register_y($k)] / $count}]
  set tap_y [expr {min(max($tap_y, [microns $spine_lo] + 2.0), [microns $spine_hi] - 2.0)}]
  set tap($k) [buffer_loads $column $register_pins($k) $tap_cell $tap_x $tap_y clk_tap_$k]
  set tap_buffer($k) [driver_of $tap($k)]
}

# Leaf trees
# Only the register taps and axi_clk get a tree: the trunk above is placed
# already, and the bank pins stay on their own buffers.
set leaf_nets {}
foreach k {0 1 2 3} {
  lappend leaf_nets [get_full_name $tap($k)]
}
lappend leaf_nets axi_clk
clock_tree_synthesis -clk_nets $leaf_nets \
  -root_buf $trunk_cell \
  -buf_list [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag $trunk_cell] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Far sinks of the leaf trees
# The tree builder places its buffers by the shape of the register area, not
# by where each cluster lies, and on the spine's ends and in the channels to
# the port edges it left one buffer driving sinks 70 to 100 um away (run R32:
# lookup_id[0]'s clock pin 71.3 ps at TT, fe_rsp_target[13]'s 95.0 ps, against
# sign-off's 60 ps). Sinks further than 50 um from their driver are grouped
# within 25 um of each other, and each group gets a buffer of its own halfway
# between the driver and the group's centre, which halves the wire in front
# of them. The balances below count the extra stage. On R32's placed tops
# the worst clock pin read 60.0 ps (A) and 62.9 ps (grade) at SS on the
# placement estimate, against 74.8 ps and 104.4 ps without these buffers.
set far_sink_um 50.0
set far_group_um 25.0
proc pin_point {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
  return [list [microns $x] [microns $y]]
}
set far_groups 0
set far_sinks 0
foreach net [get_nets clknet_*] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_point $driver] origin_x origin_y
  set far {}
  foreach pin [sink_pins $net] {
    lassign [pin_point $pin] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    if {$distance > $far_sink_um} {
      lappend far [list $pin $x $y $distance]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] -> seed_x seed_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item -> x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $far_group_um} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set centre_x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    insert_buffer -buffer_cell $trunk_cell -net $net -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [expr {($origin_x + $centre_x) / 2}] [expr {($origin_y + $centre_y) / 2}]] \
      -buffer_name clk_far -net_name clk_far_net
    incr far_groups
    incr far_sinks [llength $group]
    set far $rest
  }
}
puts "far sinks: $far_sinks sinks beyond $far_sink_um um in $far_groups groups, each behind a buffer of its own"
detailed_placement
estimate_parasitics -placement

# Mean nominal arrival at a set of clock pins, at the slow corner
# With both corners loaded, the late arrival is the slow corner's. The SDC's
# late derate scales every stage of the tree, so dividing by it gives the
# nominal arrival, which the flat skew and the port budgets count.
set late_derate 1.05
proc mean_arrival {pins} {
  global late_derate
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] / $late_derate}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Pad a buffer's input with delay buffers
proc pad_input {buffer name count} {
  global delay_cell
  for {set i 0} {$i < $count} {incr i} {
    set inst [[ord::get_db_block] findInst $buffer]
    set pin [get_pins $buffer/A]
    set location [$inst getLocation]
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Delay buffers that close a gap, at least one
proc pads_for {gap step} {
  return [expr {max(1, int(round($gap / $step)))}]
}

# Leaf balance
# The tree builder leaves the leaves of one tap up to 90 ps apart at the slow
# corner. A leaf clocked early against its tap's mean gets delay buffers at
# its buffer's input, which raises the earliest registers toward the mean.
# The delay of one buffer is estimated until the balance below measures it.
set leaf_step 25.0
foreach k {0 1 2 3} {
  set leaves {}
  foreach pin $register_pins($k) {
    set driver [driver_of [get_nets -of_objects $pin]]
    dict lappend leaves $driver $pin
  }
  set tap_mean [mean_arrival $register_pins($k)]
  set raised 0
  dict for {driver pins} $leaves {
    set gap [expr {$tap_mean - [mean_arrival $pins]}]
    if {$gap > $leaf_step / 2 && [llength [get_pins -quiet $driver/A]] == 1} {
      pad_input $driver clk_pad_leaf_$k [pads_for $gap $leaf_step]
      incr raised
    }
  }
  puts [format "leaf balance: column %d, %d leaves, %d raised" $k [dict size $leaves] $raised]
}
detailed_placement
estimate_parasitics -placement

# Balance
# The top's registers sit at a common arrival T, the bank pins at T minus the
# bank's own insertion, and axi_clk's registers at T as well. Delay buffers go
# at the input of each register tap, bank buffer and the axi_clk root until
# each group is within half a buffer of its target, which is set once from the
# latest group so that overshoot does not ratchet it. A chain of delay buffers
# starts stacked on one spot, so each round is legalized before it is timed. The first round takes a
# buffer as 25 ps, and later rounds use the delay of one that was placed.
set axi_pins [sink_pins [get_nets axi_clk]]
set axi_registers [all_registers -clock axi_clk -edge_triggered -clock_pins]
set axi_root [[instance_of [lindex $axi_pins 0]] getName]
foreach k {0 1 2 3} {
  set bank_clock_pins($k) {}
  foreach name {0 1} {
    lappend bank_clock_pins($k) [get_pins u_bank[expr {2 * $k + $name}]/clk]
  }
}
set step 25.0
set measured 0
for {set round 0} {$round < 12} {incr round} {
  foreach k {0 1 2 3} {
    set registers($k) [mean_arrival $register_pins($k)]
    set banks($k) [mean_arrival $bank_clock_pins($k)]
  }
  set axi [mean_arrival $axi_registers]
  if {$round == 0} {
    set target $axi
    foreach k {0 1 2 3} {
      set target [expr {max($target, $registers($k), $banks($k) + $bank_insertion)}]
    }
  }
  set padded 0
  set latest 0.0
  foreach k {0 1 2 3} {
    set latest [expr {max($latest, $registers($k))}]
  }
  set common [expr {$target - $latest}]
  if {$common > $step / 2} {
    pad_input $register_root clk_pad_registers [pads_for $common $step]
    incr padded
  }
  foreach k {0 1 2 3} {
    set gap [expr {$target - $registers($k)}]
    if {$common <= $step / 2 && $gap > $step / 2} {
      pad_input $tap_buffer($k) clk_pad_tap_$k [pads_for $gap $step]
      incr padded
    }
    set gap [expr {$target - $bank_insertion - $banks($k)}]
    if {$gap > $step / 2} {
      foreach buffer $bank_buffer($k) {
        pad_input $buffer clk_pad_bank_$k [pads_for $gap $step]
      }
      incr padded
    }
  }
  set gap [expr {$target - $axi}]
  if {$gap > $step / 2} {
    pad_input $axi_root clk_pad_axi [pads_for $gap $step]
    incr padded
  }
  if {!$padded} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  if {!$measured} {
    set measured 1
    set pad [get_full_name [lindex [get_cells clk_pad_*] 0]]
    set step [expr {([get_property [get_pins $pad/Y] arrival_max_rise] \
      - [get_property [get_pins $pad/A] arrival_max_rise]) / $late_derate}]
    puts [format "balance: a delay buffer adds %.1f ps" $step]
  }
}
puts [format "balance: %d rounds, target %.1f ps, bank insertion %.1f ps, %d delay buffers" \
  $round $target $bank_insertion [llength [get_cells clk_pad_*]]]
foreach k {0 1 2 3} {
  puts [format "  column %d: registers %.1f ps, bank pins %.1f ps" $k $registers($k) $banks($k)]
}
puts [format "  axi_clk registers %.1f ps" $axi]

# Port registers
# Port budgets count from the mean arrival, so a register on a port path that
# its leaf tree clocks early gets delay buffers of its own at its clock pin.
# One clocked late is only reported.
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni {clk axi_clk scan_en}} {
    lappend inputs $port
  }
}
set port_clock_pins {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {![[$end pin] is_top_level_port]} {
    dict set port_clock_pins [get_full_name [[$end pin] instance]] 1
  }
}
foreach end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      dict set port_clock_pins [get_full_name [$pin instance]] 1
      break
    }
  }
}
set clock_mean(clk) [mean_arrival $all_registers]
set clock_mean(axi_clk) [mean_arrival $axi_registers]
set port_window 35.0
set delayed 0
set late {}
foreach name [dict keys $port_clock_pins] {
  set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"]
  if {[llength $pin] != 1 || [[sta::sta_to_db_inst [$pin instance]] isBlock]} {
    continue
  }
  set clock [expr {[lsearch -exact $axi_registers $pin] >= 0 ? "axi_clk" : "clk"}]
  set off [expr {[mean_arrival [list $pin]] - $clock_mean($clock)}]
  if {$off < -$port_window} {
    set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
    for {set i 0} {$i < [pads_for [expr {-$off}] $step]} {incr i} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
        -buffer_name clk_pad_port -net_name clk_pad_port_net
    }
    incr delayed
  } elseif {$off > $port_window} {
    lappend late [format "%s %+.1f ps" $name $off]
  }
}
puts [format "port registers: %d, %d delayed, %d late: %s" \
  [dict size $port_clock_pins] $delayed [llength $late] [join $late ", "]]

detailed_placement
estimate_parasitics -placement

# Port budgets against the built tree, then repair at both corners
read_top_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal

# Useful skew
# Some of the banks' outputs cross the spine to registers that stay short
# after repair but have slack on their own outputs. Those registers get their
# clock later by delay buffers at the clock pin, as far as their launch paths
# allow and no later than the flat skew window of 100 ps from the earliest
# register, less a margin. Port registers keep their place at the mean. Path
# ends do not survive a netlist change, so the endpoints are read first.
set late_ends {}
foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max -$::env(SKEW_THRESHOLD)] {
  set pin [$end pin]
  if {![$pin is_top_level_port]} {
    lappend late_ends [get_full_name [$pin instance]] [expr {[$end slack] * 1e12}]
  }
}
set earliest 1e9
foreach pin [concat $all_registers $axi_registers] {
  set earliest [expr {min($earliest, [mean_arrival [list $pin]])}]
}
set latest_allowed [expr {$earliest + 100.0 - $::env(SKEW_THRESHOLD)}]
set skewed 0
foreach {name slack} $late_ends {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  if {[dict exists $port_clock_pins $name] || [$inst isBlock]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock"]
  if {[llength $clock_pin] != 1} {
    continue
  }
  set room 1e9
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set room [expr {min($room, [get_property $output slack_max] - $::env(SKEW_THRESHOLD))}]
  }
  set window [expr {$latest_allowed - [mean_arrival $clock_pin]}]
  set count [expr {int(min($::env(SKEW_THRESHOLD) - $slack, $room, $window) / $step)}]
  if {$count < 1} {
    continue
  }
  set location [$inst getLocation]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
      -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
      -buffer_name clk_pad_skew -net_name clk_pad_skew_net
  }
  incr skewed
}
detailed_placement
estimate_parasitics -placement
puts "useful skew: $skewed registers delayed"
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

global_connect
write_db $::env(OUT_DB)
