# Clock wiring held fixed while revision B's touched nets are routed
# The router reroutes regular wires beside the nets that it routes, clock
# wires too, but routes no special net and keeps special wiring as it is. So
# for each detailed_route, every clock net becomes special with a copy of its
# wires as special wiring, and its own wire is set aside and put back after.
set held_clock_wires {}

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
      error "clock_wires: clock net [$net getName] has a wire without shapes"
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
    error "clock_wires: no routed clock net"
  }
  puts "clock_wires: [expr {[llength $held_clock_wires] / 2}] clock nets held"
}

proc release_clock_wires {} {
  global held_clock_wires
  foreach {net held} $held_clock_wires {
    lassign $held wire guides
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] != 0} {
      error "clock_wires: held clock net [$net getName] was routed"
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
  puts "clock_wires: [expr {[llength $held_clock_wires] / 2}] clock nets released"
  set held_clock_wires {}
}

# Each detailed_route of the stage script that follows holds the clock wiring
rename detailed_route route_with_clock_wires
proc detailed_route {args} {
  hold_clock_wires
  route_with_clock_wires {*}$args
  release_clock_wires
}

# The stage script
# It is evaluated here rather than sourced, so that a stage that starts
# itself again in a new session (the ECO stage's timing round) starts this
# file and holds the clock wiring there too.
set stage_file [open $::env(HELD_STAGE_SCRIPT)]
set stage_script [read $stage_file]
close $stage_file
eval $stage_script
