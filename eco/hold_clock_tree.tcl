# Clock tree of revision A held through an ECO stage of revision B
# Repair resizes no register, since a resized register takes out the wires
# of its leaf clock net (ten bank registers in run R18's first route). The
# router reroutes regular wires beside the nets that it routes, clock wires
# too, but routes no special net and keeps special wiring as it is. So for
# each detailed_route every clock net becomes special with a copy of its
# wires as special wiring, and its own wire is set aside and put back after.
# Against special wiring the router checks plain spacing only, not corner
# spacing or end-of-line keep-out (19 markers on the bank in run R18). The
# router's own check therefore runs after each route, and the signal nets in
# its markers against clock wires are routed again clear of those places.
set held_clock_wires {}

# Every master with a clock pin is barred as a resize target, so that repair
# resizes no register. Holding the registers themselves (set_dont_touch) made
# repair_design stop when it buffered a net with one of them as a load
# (RSZ-3006).
proc hold_clock_sinks {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          lappend names [$master getName]
          break
        }
      }
    }
  }
  foreach name $names {
    set_dont_use [get_lib_cells -quiet */$name]
  }
}

proc hold_clock_wires {} {
  global held_clock_wires
  set block [ord::get_db_block]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    if {[llength [$special getWires]] == 0} {
      error "hold_clock_tree: clock net [$net getName] has a wire without shapes"
    }

    # The router stops on guides of a special net (DRT-0218), so they are
    # kept aside with the wire
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held_clock_wires $net [list $wire $guides]
  }
  if {$held_clock_wires eq {}} {
    error "hold_clock_tree: no routed clock net"
  }
  reset_pin_access $block
  puts "hold_clock_tree: [expr {[llength $held_clock_wires] / 2}] clock nets held"
}

# The router keeps the pin access of the A route for the cells that the ECO
# left alone, and computes it for new and resized ones. With held clock nets
# it then crashed while writing the access points back (dbITerm::
# setAccessPoint, signal 11, after a clean route), so every cell gets its pin
# access computed anew. No shape changes.
proc reset_pin_access {block} {
  set masters [dict create]
  set last_pattern -1
  foreach inst [$block getInsts] {
    set pattern [$inst getPinAccessIdx]
    if {$pattern > $last_pattern} {
      set last_pattern $pattern
    }
    dict set masters [$inst getMaster] 1
    $inst setPinAccessIdx -1
  }
  foreach master [dict keys $masters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set pattern 0} {$pattern <= $last_pattern} {incr pattern} {
          $mpin clearPinAccess $pattern
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  puts "hold_clock_tree: pin access of [dict size $masters] masters cleared, patterns 0 to $last_pattern"
}

proc release_clock_wires {} {
  global held_clock_wires
  foreach {net held} $held_clock_wires {
    lassign $held wire guides
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] != 0} {
      error "hold_clock_tree: held clock net [$net getName] was routed"
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $to_term
    }
  }
  puts "hold_clock_tree: [expr {[llength $held_clock_wires] / 2}] clock nets released"
  set held_clock_wires {}
}

# Spacing rule of the nets routed again beside held clock wires
# One free track on M3 and M4 keeps a new wire clear of the 20 nm corner
# spacing on M3 and the 40 nm corner spacing and end-of-line keep-out on M4.
proc clearance_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule held_clock_clearance]
  if {$rule eq "NULL"} {
    create_ndr -name held_clock_clearance -spacing {M3 0.036 M4 0.048}
    set rule [$block findNonDefaultRule held_clock_clearance]
  }
  return $rule
}

# Signal nets with connections and no wire, which the router routes anew
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Columns of 20 um tiles that the guides and pins of these nets reach
# The router's check over the whole bank took over 20 GB, and each call
# reads the design again, so it runs once for each such column.
proc check_boxes {nets} {
  set block [ord::get_db_block]
  set tile [ord::microns_to_dbu 20.0]
  set margin [ord::microns_to_dbu 1.0]
  set die [$block getDieArea]
  set columns [dict create]
  set boxes {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      lappend boxes [$guide getBox]
    }
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
  }
  foreach box $boxes {
    for {set column [expr {max(0, [$box xMin] - $margin) / $tile}]} \
        {$column <= ([$box xMax] + $margin) / $tile} {incr column} {
      set low [expr {max(0, ([$box yMin] - $margin) / $tile)}]
      set high [expr {([$box yMax] + $margin) / $tile}]
      if {[dict exists $columns $column]} {
        lassign [dict get $columns $column] old_low old_high
        set low [expr {min($low, $old_low)}]
        set high [expr {max($high, $old_high)}]
      }
      dict set columns $column [list $low $high]
    }
  }
  set boxes {}
  foreach column [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $column] low high
    lappend boxes [list [expr {$column * $tile}] [expr {$low * $tile}] \
      [expr {min(($column + 1) * $tile, [$die xMax])}] [expr {min(($high + 1) * $tile, [$die yMax])}]]
  }
  return $boxes
}

# Markers against a clock net near these nets, as the signal nets in them
# and the places: layer and box in database units
proc clock_markers {nets report} {
  set block [ord::get_db_block]
  set boxes [check_boxes $nets]
  set report_file [open $report w]
  foreach box $boxes {
    drt::check_drc -box $box -output_file $report.box
    set box_file [open $report.box]
    puts -nonewline $report_file [read $box_file]
    close $box_file
  }
  close $report_file
  file delete $report.box
  set signal_nets [dict create]
  set places {}
  set report_file [open $report]
  foreach line [split [read $report_file] "\n"] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set clock 0
      set signals {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "hold_clock_tree: marker net $name is not in the database"
        }
        if {[$net getSigType] eq "CLOCK"} {
          set clock 1
        } elseif {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          lappend signals $net
        }
      }
      continue
    }
    if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
    if {!$clock || ![llength $signals]} continue
    foreach net $signals {
      dict set signal_nets $net 1
    }
    lappend places [list $layer [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
  }
  close $report_file
  puts "hold_clock_tree: [llength $places] markers against clock nets in [llength $boxes] columns,\
    [dict size $signal_nets] signal nets in them"
  return [list [dict keys $signal_nets] $places]
}

# Commands of the stage script that follows
# After each route, the signal nets in markers against clock wires near the
# nets routed anew are routed again, up to three times, with obstructions of
# two tracks around each marker on its layer and the clearance rule. Both are
# taken off after the route. The rule itself stays in the database, unused,
# since OpenDB's Tcl commands cannot delete one. A route with the rule on
# every net routed anew stood at 4,054 markers after 20 minutes of its first
# pass, against 427 without it (bank, run R20), and the rule alone routed the
# one net in a bank marker to the same place.
rename detailed_route route_with_clock_wires
proc detailed_route {args} {
  global held_route
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set routed [unrouted_nets]
  hold_clock_wires
  route_with_clock_wires {*}$args
  release_clock_wires
  incr held_route
  set stage [file rootname [file tail $::env(OUT_DB)]]
  if {[info exists ::env(ECO_SPEF)]} {
    append stage _round
  }
  set cleared {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set report $::env(REPORT_DIR)/${stage}_route${held_route}_clock_markers$pass.rpt
    lassign [clock_markers [concat $routed $cleared] $report] nets places
    if {![llength $nets] || $pass == 4} break
    set rule [clearance_rule]
    set obstructions {}
    foreach place $places {
      lassign $place layer_name box
      set layer [$tech findLayer $layer_name]
      set margin [expr {2 * [$layer getPitch]}]
      lassign $box x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block $layer \
        [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    foreach net $nets {
      $net setNonDefaultRule $rule
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared $net
    }
    hold_clock_wires
    route_with_clock_wires {*}$args
    release_clock_wires
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach net $cleared {
    $net setNonDefaultRule NULL
  }
}
set held_route 0
rename repair_design repair_design_with_clock_sinks
proc repair_design {args} {
  hold_clock_sinks
  repair_design_with_clock_sinks {*}$args
}
rename repair_timing repair_timing_with_clock_sinks
proc repair_timing {args} {
  hold_clock_sinks
  repair_timing_with_clock_sinks {*}$args
}

# The stage script
# It is evaluated here rather than sourced, so that a stage that starts
# itself again in a new session (the ECO stage's timing round) starts this
# file and holds the clock wiring there too.
set stage_file [open $::env(HELD_STAGE_SCRIPT)]
set stage_script [read $stage_file]
close $stage_file
eval $stage_script
