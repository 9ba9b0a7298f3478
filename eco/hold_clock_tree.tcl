# Clock tree of revision A held through an ECO stage of revision B
# Repair resizes no register, since a resized register takes out the wires
# of its leaf clock net (ten bank registers in run R18's first route). The
# router reroutes regular wires beside the nets that it routes, clock wires
# too, but routes no special net and keeps special wiring as it is. So for
# each detailed_route every clock net becomes special with a copy of its
# wires as special wiring, and its own wire is set aside and put back after.
# Against special wiring the router checks plain spacing only, not corner
# spacing or end-of-line keep-out (19 markers on the bank in run R18), and
# its own check in the session of the route does not see them either (one
# of 20 on the bank, run R21). eco/clear_clock_markers.tcl therefore checks
# the routed database in a session of its own and routes the signal nets in
# such markers again. Sourced with HELD_STAGE_SCRIPT unset, this file only
# defines its procedures and wraps the commands, and runs no stage.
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

# Shapes of a wire, in its order: {via VIA X Y} for a via, and
# {wire LAYER X1 Y1 X2 Y2} for a segment
proc wire_shape_list {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Every routed clock net's wire by name, as {net {shapes}} lines, with
# layers and vias named, so that another session can compare them
proc write_clock_wires {file_name} {
  set channel [open $file_name w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes {}
    foreach shape [wire_shape_list [$net getWire]] {
      lappend shapes [lreplace $shape 1 1 [[lindex $shape 1] getName]]
    }
    puts $channel [list [$net getName] $shapes]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "hold_clock_tree: no routed clock net to write"
  }
  return $count
}

# The clock nets of such a file whose wire in the database is missing or
# differs from the file's in any shape
proc changed_clock_wires {file_name} {
  set block [ord::get_db_block]
  set channel [open $file_name]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {![llength $lines]} {
    error "hold_clock_tree: no clock wire in $file_name"
  }
  set ::compared_clock_wires [llength $lines]
  set changed {}
  foreach line $lines {
    if {[catch {lassign $line name shapes} message] || [llength $line] != 2} {
      error "hold_clock_tree: unread line in $file_name: [string range $line 0 80]"
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      lappend changed $name
      continue
    }
    set now {}
    foreach shape [wire_shape_list [$net getWire]] {
      lappend now [lreplace $shape 1 1 [[lindex $shape 1] getName]]
    }
    if {$now ne $shapes} {
      lappend changed $name
    }
  }
  return $changed
}

proc hold_clock_wires {} {
  global held_clock_wires
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shape_list $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape -> via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape -> layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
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

# Wires taken out before the first route of the stage, for each pin in the
# file ROUTE_CLEAR_PINS (one inst/pin a line), after the router stopped with
# DRT-1231 on that pin
set access_pins_cleared 0
proc clear_access_pins {block} {
  global access_pins_cleared
  if {$access_pins_cleared || ![info exists ::env(ROUTE_CLEAR_PINS)] || ![file exists $::env(ROUTE_CLEAR_PINS)]} {
    return
  }
  set access_pins_cleared 1
  set pin_file [open $::env(ROUTE_CLEAR_PINS)]
  while {[gets $pin_file line] >= 0} {
    set split [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "hold_clock_tree: no instance for $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "hold_clock_tree: no connected pin $line"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "hold_clock_tree: $line is on clock net [$net getName], whose wires are held"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "hold_clock_tree: wire of [$net getName] taken out for $line"
  }
  close $pin_file
}

# Commands of the stage script that follows
rename detailed_route route_with_clock_wires
proc detailed_route {args} {
  clear_access_pins [ord::get_db_block]
  hold_clock_wires
  route_with_clock_wires {*}$args
  release_clock_wires
}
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
if {[info exists ::env(HELD_STAGE_SCRIPT)]} {
  set stage_file [open $::env(HELD_STAGE_SCRIPT)]
  set stage_script [read $stage_file]
  close $stage_file
  eval $stage_script
}
