# ECO on the routed database: router markers, then setup, hold and slew misses
# A timing round runs only when the extracted timing misses at either corner,
# and then routes just the nets that it touched. Extraction drops the
# router's patches from the session's database, so a clean database is copied
# as it was read, an edited one is written before the extraction that checks
# it, and the timing round runs in a session of its own on that database and
# the extracted SPEF. Routed in the extracting session, every net was routed
# anew (run R13, 642,948 markers in the router's first pass).
source $::env(FLOW_DIR)/platform.tcl
set round [info exists ::env(ECO_SPEF)]
read_db [expr {$round ? $::env(ECO_DB) : $::env(IN_DB)}]
set_flow_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc

# The bank routes up to M6 and the top up to M7. Clock nets that this stage
# routes again start on M4, or on CLOCK_MIN_LAYER where it is set.
set top_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "M6"}]
set clock_min_layer [expr {[info exists ::env(CLOCK_MIN_LAYER)] ? $::env(CLOCK_MIN_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer -clock $clock_min_layer-$top_layer
set reports $::env(REPORT_DIR)
set block [ord::get_db_block]

# Router markers
# The wires of every signal net in a marker that the routing stage left are
# taken out and routed again in their guides. A marker against a supply net
# can sit under a via stack of the grid: in run R16 the two cells of one net
# lay on either side of a VSS rail, both under the stack of an M7 strap, and
# no route crossed the rail between them. Such cells are moved clear of the
# stack first, with every other cell locked.
proc read_markers {path} {
  set markers {}
  set report_file [open $path]
  foreach line [split [read $report_file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list $names [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
    }
  }
  close $report_file
  return $markers
}

proc overlap {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}]
}

# Route guides over the box of a net's pins, 2 um wider on each side, on
# every routing layer
# The guides of net10007 in R32's A top ran on M3 in a column of global
# cells that lies mostly over u_bank2's edge, and its routes in them met the
# bank's VDD pin on M6, once by spacing and then, routed again in the same
# guides, by a short.
proc guides_over_pins {net} {
  global top_layer
  set margin [ord::microns_to_dbu 2.0]
  set die [[ord::get_db_block] getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x1 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}]
  set y1 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}]
  set x2 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}]
  set y2 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]
  $net clearGuides
  set tech [ord::get_db_tech]
  set last [[$tech findLayer $top_layer] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $last} {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
}

# A detailed route whose markers are cleared
# The router can end an ECO route with markers left: R32's A top ended with
# a short on M6 between net10007 and u_bank2's VDD pin (2 markers), which
# sign-off's lvs and routing then found. The signal nets in the markers lose
# their wires, get guides over their pins on every layer, and are routed
# again, up to three times; markers left after that stop the stage. Where the clock wiring is held (revision B), a
# marker with no net but held clock nets and supplies is left to
# eco/clear_clock_markers.tcl, which checks and clears those in a session of
# its own.
proc route_clean {report} {
  set block [ord::get_db_block]
  set held [info exists ::held_clock_wires]
  set base [file rootname $report]
  detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  for {set round 1} {1} {incr round} {
    set again {}
    set stuck 0
    set left 0
    foreach marker [read_markers $report] {
      set nets {}
      foreach name [lindex $marker 0] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: marker net $name is not in the database"
        }
        if {![$net isSpecial] && !($held && [$net getSigType] eq "CLOCK")} {
          lappend nets $name
        }
      }
      if {![llength $nets]} {
        if {$held} { incr left } else { incr stuck }
        continue
      }
      foreach name $nets {
        if {$name ni $again} {
          lappend again $name
        }
      }
    }
    if {$stuck || ($round > 3 && [llength $again])} {
      error "eco: router markers left in $report: [llength $again] signal nets in them, $stuck with none"
    }
    if {![llength $again]} {
      if {$left} {
        puts "eco: $left router markers in $report against held clock wires only"
      }
      return
    }
    foreach name $again {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      guides_over_pins $net
    }
    puts "eco: router markers in $report, [llength $again] nets in them routed again: [lrange $again 0 9]"
    set report ${base}_again$round.rpt
    detailed_route -output_drc $report -droute_end_iter 10 -verbose 1
  }
}

set marker_nets {}
set stacked [dict create]
set edited 0
set routing_report $reports/detail_route_drc.rpt
if {!$round} {
  if {![file exists $routing_report]} {
    error "eco: no marker report from the routing stage, $routing_report"
  }
  foreach marker [read_markers $routing_report] {
    lassign $marker names box
    lassign $box x1 y1 x2 y2
    set supplies {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: marker net $name is not in the database"
      }
      if {[$net isSpecial]} {
        lappend supplies $net
      } elseif {$name ni $marker_nets} {
        lappend marker_nets $name
      }
    }

    # Extent of the supply shapes at the marker
    set stack_left {}
    set stack_right {}
    foreach supply $supplies {
      foreach swire [$supply getSWires] {
        foreach shape [$swire getWires] {
          if {[overlap $shape $x1 $y1 $x2 $y2] && [$shape xMax] - [$shape xMin] < 2000} {
            lappend stack_left [$shape xMin]
            lappend stack_right [$shape xMax]
          }
        }
      }
    }
    if {![llength $stack_left]} {
      continue
    }
    set left [tcl::mathfunc::min {*}$stack_left]
    set right [tcl::mathfunc::max {*}$stack_right]
    foreach name $names {
      set net [$block findNet $name]
      if {[$net isSpecial]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        if {[$cell xMin] < $right && [$cell xMax] > $left && ![dict exists $stacked $inst]} {
          lassign [$inst getLocation] x y
          dict set stacked $inst [list [expr {$x + $right - [$cell xMin]}] $y]
        }
      }
    }
  }
}
if {[dict size $stacked]} {
  remove_fillers
  global_route -start_incremental
  dict for {inst place} $stacked {
    $inst setLocation {*}$place
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $stacked $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [dict keys $stacked] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $marker_nets} {
        lappend marker_nets [$net getName]
      }
    }
  }
  puts "eco: [dict size $stacked] cells under supply via stacks moved: [lmap inst [dict keys $stacked] {$inst getName}]"
}
if {[llength $marker_nets]} {
  foreach name $marker_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[dict size $stacked]} {
    global_route -end_incremental
  }
  route_clean $reports/eco_markers_drc.rpt
  if {[dict size $stacked]} {
    set fillers {}
    foreach vt $vt_list {
      set tag [string map {VT ""} $vt]
      lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
  }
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
  sdc_on_parasitics foreach corner $corners {read_spef -corner $corner $reports/eco.spef}
}

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d slew misses" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0}]
}

if {!$round} {
  extract
  if {![misses] && ![info exists ::env(LATE_CLOCK_REGISTERS)]} {
    # file copy keeps the input's date, which would leave the copy older
    # than its stamp and the stage out of date for make.
    if {!$edited} {
      file copy -force $::env(IN_DB) $::env(OUT_DB)
      file mtime $::env(OUT_DB) [clock seconds]
    }
    exit
  }
  exec env ECO_SPEF=$reports/eco.spef ECO_DB=[expr {$edited ? $::env(OUT_DB) : $::env(IN_DB)}] \
    openroad -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
  exit
}

# Timing round
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
sdc_on_parasitics foreach corner $corners {read_spef -corner $corner $::env(ECO_SPEF)}

# Edits
# Fillers come out so that new cells find room, and only the nets that
# the edits touched are routed again. The router stops after ten passes,
# as in the routing stage.
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_removed [expr {$cells_before - [llength [$block getInsts]]}]

# Pins and places of every signal net, to find the nets that the edits touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Slew and capacitance
# Only nets that miss a limit on the extracted parasitics are repaired, and
# the others are held. With its margin, repair_design also buffers nets that
# meet the limits, and this session cannot time what that costs, since the
# new nets have no parasitics until they are routed and extracted. On R13's
# first routed top a BUFx2 on one such net, from rp_id[0] at 112 ps, took
# setup from +19.9 ps to +0.5 ps (run R14).
set missing {}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    foreach net [get_nets -of_objects $pin] {
      dict set missing [get_full_name $net] 1
    }
  }
}
set held {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {![$db_net isSpecial] && [$db_net getSigType] eq "SIGNAL" && ![dict exists $missing [get_full_name $net]]} {
    lappend held $net
  }
}
set_dont_touch $held
global_route -start_incremental

# Late clock for named registers
# A register whose input path no repair closes, while its own fan-out has
# slack to spare, gets a buffer of its own at its clock pin. Each name is a
# pattern that must match exactly one instance. The buffer is legalized and
# both clock nets are routed again below, with the other new cells, which
# needs the incremental global route to be open when they change (in R29 the
# new net was left without a wire).
if {[info exists ::env(LATE_CLOCK_REGISTERS)]} {
  set late_cell [[ord::get_db] findMaster $::env(LATE_CLOCK_CELL)]
  set index 0
  foreach pattern $::env(LATE_CLOCK_REGISTERS) {
    set matched [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $matched] != 1} {
      error "eco: late clock pattern $pattern matches [llength $matched] instances"
    }
    set register [$block findInst [lindex $matched 0]]
    set clock_pin [$register findITerm CLK]
    set clock_net [$clock_pin getNet]
    set late_net [odb::dbNet_create $block late_clock_$index]
    $late_net setSigType CLOCK
    set buffer [odb::dbInst_create $block $late_cell late_clock_buffer_$index]
    [$buffer findITerm A] connect $clock_net
    $clock_pin disconnect
    $clock_pin connect $late_net
    [$buffer findITerm Y] connect $late_net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: [$register getName] clocked through [$buffer getName]"
    incr index
  }
}

# Clock buffers given a larger cell
# Each item, pattern:cell with commas between items, names one instance by
# a pattern that must match exactly it, and the cell it becomes. The buffer
# is legalized, and both its nets lose their wires below and are routed
# again, whether or not legalizing moves it (a pin that changes shape in
# place keeps its location, which is all that the comparison of pins reads).
set resized_nets {}
if {[info exists ::env(CLOCK_RESIZE)]} {
  foreach item [split $::env(CLOCK_RESIZE) ,] {
    lassign [split $item :] pattern cell
    set matched [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $matched] != 1} {
      error "eco: clock resize pattern $pattern matches [llength $matched] instances"
    }
    set inst [$block findInst [lindex $matched 0]]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "eco: no cell $cell"
    }
    set old [[$inst getMaster] getName]
    if {![$inst swapMaster $master]} {
      error "eco: [$inst getName] cannot become $cell"
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend resized_nets [$net getName]
      }
    }
    puts "eco: [$inst getName] from $old to $cell"
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
unset_dont_touch $held
puts "eco: [dict size $missing] nets over a limit, [llength $held] held"
# Hold is repaired to ECO_HOLD_MARGIN (ps, 0 where it is not set)
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin -repair_tns 100

# Only new and resized cells are legalized, so the others keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The old wires of a net whose pins changed or moved would stay beside its
# new route
set rewired 0
dict for {name terms} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
foreach name $resized_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: wires of $rewired nets taken out"
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before + $fill_removed}] instances added"
route_clean $reports/eco_drc.rpt
foreach net [$block getNets] {
  if {[string match late_clock_* [$net getName]] && [$net getWire] eq "NULL"} {
    error "eco: [$net getName] has no wire after routing"
  }
}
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
