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
    $wire detach
    $net setSpecial
    lappend held_clock_wires $net $wire
  }
  if {$held_clock_wires eq {}} {
    error "clock_wires: no routed clock net"
  }
  puts "clock_wires: [expr {[llength $held_clock_wires] / 2}] clock nets held"
}

proc release_clock_wires {} {
  global held_clock_wires
  foreach {net wire} $held_clock_wires {
    if {[$net getWire] ne "NULL"} {
      error "clock_wires: held clock net [$net getName] was routed"
    }
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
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
