# Markers between held clock wires and signal wires, cleared in a session of
# their own
# The held routes of eco/hold_clock_tree.tcl leave corner-spacing and
# end-of-line markers between A's clock wires and new signal wires, which the
# router neither avoids nor sees in the session of the route. Read in a new
# session, its own check finds them (20 on the bank of run R21). The signal
# nets in them are routed again inside guides over their pins, with every
# clock net as fixed regular wiring, so that the router checks every rule
# against the clock wires and moves none of them, and from the second route
# on with a routing blockage at each marker that the last route left. Each
# clock wire is compared with its state at the stage's input, and a changed
# one stops the stage. The check and the route each run in a
# session of their own: routed in the session of the check, the same nets on
# the same database left 167 markers after the first pass and 31 after the
# fifth, against none after the second in a session of its own. The
# database is then checked again in a new session, up to CLEAR_ROUNDS routes
# in all. The stage's own session reads no database: it starts each check
# and each route in turn and waits for it, so that only one database is held
# at a time. The first check writes every clock wire of the stage's input,
# and each route compares the clock wires with that file.
source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/hold_clock_tree.tcl
set step [expr {[info exists ::env(CLEAR_STEP)] ? $::env(CLEAR_STEP) : "drive"}]
set rounds $::env(CLEAR_ROUNDS)
set reports $::env(REPORT_DIR)
set wires_file $reports/cleared_clock_wires.txt

# A check or a route in a session of its own
proc session {step round} {
  exec env CLEAR_STEP=$step CLEAR_ROUND=$round \
    openroad -no_init -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
}

if {$step eq "drive"} {
  foreach old [glob -nocomplain $reports/cleared_*] {
    file delete $old
  }
  file delete -force $::env(OUT_DB)
  for {set round 1} {1} {incr round} {
    session check $round
    set nets_channel [open $reports/cleared_round${round}_nets.txt]
    lassign [read $nets_channel] signal_names clock_names
    close $nets_channel
    if {![llength $signal_names]} {
      break
    }
    if {$round > $rounds} {
      error "clear_clock_markers: markers against clock nets remain after $rounds routes"
    }
    session route $round
  }
  # file copy keeps the input's date, which would leave the copy older than
  # its stamp and the stage out of date for make.
  if {$round == 1} {
    file copy -force $::env(IN_DB) $::env(OUT_DB)
    file mtime $::env(OUT_DB) [clock seconds]
  }
  puts "clear_clock_markers: no marker against clock nets after [expr {$round - 1}] routes"
  exit
}

set round $::env(CLEAR_ROUND)
read_db [expr {$round == 1 ? $::env(IN_DB) : $::env(OUT_DB)}]
set top_layer [expr {[info exists ::env(TOP_ROUTING_LAYER)] ? $::env(TOP_ROUTING_LAYER) : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# Columns of 20 um tiles over the die
# The router's check over the whole bank took over 20 GB, and each call
# reads the design again, so it runs once for each column.
proc check_boxes {} {
  set block [ord::get_db_block]
  set tile [ord::microns_to_dbu 20.0]
  set die [$block getDieArea]
  set boxes {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
    lappend boxes [list $x [$die yMin] [expr {min($x + $tile, [$die xMax])}] [$die yMax]]
  }
  return $boxes
}

# The router's check over the die: the signal nets and the clock nets of the
# markers that hold both
proc clock_markers {report} {
  global round
  set block [ord::get_db_block]
  set report_file [open $report w]
  foreach box [check_boxes] {
    drt::check_drc -box $box -output_file $report.box
    set box_file [open $report.box]
    puts -nonewline $report_file [read $box_file]
    close $box_file
  }
  close $report_file
  file delete $report.box
  set signals [dict create]
  set clocks [dict create]
  set count 0
  set all 0
  set report_file [open $report]
  foreach line [split [read $report_file] "\n"] {
    if {![regexp {srcs:(.*)} $line -> sources]} continue
    incr all
    set marker_clocks {}
    set marker_signals {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "clear_clock_markers: marker net $name is not in the database"
      }
      if {[$net getSigType] eq "CLOCK"} {
        lappend marker_clocks $net
      } elseif {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend marker_signals $net
      }
    }
    if {![llength $marker_clocks] || ![llength $marker_signals]} continue
    incr count
    foreach net $marker_clocks {
      dict set clocks $net 1
    }
    foreach net $marker_signals {
      dict set signals $net 1
    }
  }
  close $report_file
  if {$all == 0 && [file size $report] > 0} {
    error "clear_clock_markers: no marker read from a report that is not empty, $report"
  }
  puts "clear_clock_markers: round $round, $count of $all markers against clock nets,\
    [dict size $signals] signal nets and [dict size $clocks] clock nets in them"
  return [list [dict keys $signals] [dict keys $clocks]]
}

# A clock net's wire as fixed wiring
# The router takes a net whose first path is FIXED as fixed: it checks every
# spacing rule against its wire and routes the others round it, but never
# moves it. Released as plain regular wiring, the wire of
# clknet_0_g_way[0].u_way_sram.clk moved in the bank's first route of run
# R32, and the stage stopped. The net gets a new wire that opens with a
# one-point FIXED path and then holds the held wire's own paths, and the
# held wire is put back after the route.
proc fixed_wire {net wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  if {[$decoder next] != 0} {
    error "clear_clock_markers: the wire of [$net getName] does not open with a path"
  }
  set layer [$decoder getLayer]
  while {[set opcode [$decoder next]] ni {4 5}} {
    if {$opcode == 12} {
      error "clear_clock_markers: the wire of [$net getName] has no point"
    }
  }
  lassign [$decoder getPoint] x y
  set fixed [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED
  $encoder addPoint $x $y
  $encoder end
  $fixed append $wire
  if {[wire_shape_list $fixed] ne [wire_shape_list $wire]} {
    error "clear_clock_markers: the fixed wire of [$net getName] differs from its held wire"
  }
}

# A signal net's route guides over the box of its pins, 2 um wider on each
# side, on every routing layer
# In its old guides, net2985 of R33's bank came back from each route with the
# same end-of-line marker against clknet_leaf_56 on M3, beside clock wires
# that the router may not move.
proc guides_over_pins {net} {
  global top_layer
  set margin [ord::microns_to_dbu 2.0]
  set die [[ord::get_db_block] getDieArea]
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set x1 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}]
  set y1 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}]
  set x2 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}]
  set y2 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]
  $net clearGuides
  set last [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $last} {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
}

# Route guides taken from a net's own wire
# The guides kept from A's route do not cover the pins of some leaf clock
# nets, and the router stops on them (DRT-0218, run R20's fifth try).
proc guides_from_wire {net} {
  set half [ord::microns_to_dbu 0.05]
  set shapes [wire_shape_list [$net getWire]]
  $net clearGuides
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      set box [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        odb::dbGuide_create $net $layer $layer $box 0
      }
    } else {
      lassign $shape -> layer x1 y1 x2 y2
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
  }
}

set nets_file $reports/cleared_round${round}_nets.txt
if {$step eq "check"} {
  if {$round == 1} {
    puts "clear_clock_markers: [write_clock_wires $wires_file] clock wires of the input written"
  }
  lassign [clock_markers $reports/cleared_round${round}_markers.rpt] signals clocks
  set nets_channel [open $nets_file w]
  puts $nets_channel [list [lmap net $signals {$net getName}] [lmap net $clocks {$net getName}]]
  close $nets_channel
  exit
}

set nets_channel [open $nets_file]
lassign [read $nets_channel] signal_names clock_names
close $nets_channel
set signals [lmap name $signal_names {$block findNet $name}]
set clocks [lmap name $clock_names {$block findNet $name}]
if {"NULL" in $signals || "NULL" in $clocks} {
  error "clear_clock_markers: a net of $nets_file is not in the database"
}

foreach net $signals {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  guides_over_pins $net
}

# Every clock net is routed beside as fixed wiring, not only those of the
# markers: with the others held as special wiring, R33's bank went from 16
# markers against clock nets to 2, 5 and 2 in its next checks, since the
# router also moves wires beside the nets that it routes, and the moved
# wires met held clock wires that it does not check against.
hold_clock_wires
set released {}
foreach {net kept} $held_clock_wires {
  lassign $kept wire guides
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  fixed_wire $net $wire
  guides_from_wire $net
  lappend released $net $guides $wire
}
set held_clock_wires {}

# Blockages at the markers that a route of this stage left
# From the second route on, each marker between a clock net and a signal net
# gets a routing blockage on its layer, 0.1 um wider on each side, for that
# route only, so that the signal net's shapes leave that spot. In guides
# over its pins, _10456_ of R33's B top came back from four routes with the
# same corner-spacing marker against clknet_leaf_139 on M3 beside
# _21009_'s pin, which the router in the session of the route does not
# count.
set blockages {}
set grow [ord::microns_to_dbu 0.1]
set marker_file [open $reports/cleared_round${round}_markers.rpt]
set marker_lines [split [read $marker_file] "\n"]
close $marker_file
if {$round == 1} {
  set marker_lines {}
}
set kinds {}
foreach line $marker_lines {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set kinds [lmap {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      expr {$net eq "NULL" ? "none" : [$net getSigType]}
    }]
  }
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer_name]
      && "CLOCK" in $kinds && "SIGNAL" in $kinds} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "clear_clock_markers: no layer $layer_name"
    }
    lappend blockages [odb::dbObstruction_create $block $layer \
      [expr {[ord::microns_to_dbu $x1] - $grow}] [expr {[ord::microns_to_dbu $y1] - $grow}] \
      [expr {[ord::microns_to_dbu $x2] + $grow}] [expr {[ord::microns_to_dbu $y2] + $grow}]]
  }
}
route_with_clock_wires -output_drc $reports/cleared_round${round}_drc.rpt -droute_end_iter 10 -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
release_clock_wires
set changed [changed_clock_wires $wires_file]
if {[llength $changed]} {
  error "clear_clock_markers: the route changed the wires of [llength $changed] clock nets: [lrange $changed 0 9]"
}
foreach {net guides wire} $released {
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
puts "clear_clock_markers: round $round routed [llength $signals] signal nets again beside\
  [expr {[llength $released] / 3}] clock nets as fixed regular wiring, [llength $clocks] of them in\
  markers, [llength $blockages] blockages at markers; $::compared_clock_wires clock wires as at the stage's input"
write_db $::env(OUT_DB)
