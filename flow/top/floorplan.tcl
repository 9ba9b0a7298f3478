# Top-level floorplan: die from the bank outline, banks, keep-out, pins and guides

source $::env(FLOW_DIR)/platform.tcl
read_kit_lefs
read_verilog $::env(TOP_NETLIST)
link_design musette_itp
set_flow_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_w [$site getWidth]
set row_h [$site getHeight]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# Outline from the bank abstract
set bank_master [$db findMaster itp_bank]
set bank_w [$bank_master getWidth]
set bank_h [$bank_master getHeight]

# The edge margin is 15 rows (4.05 um). Banks stand on a 0.432 um grid in x,
# eight sites and nine M5 tracks, so that their M5 pins lie on the top's
# tracks: off the grid, the router found no access point for the clock pins
# of four banks (run R10).
set margin [expr {15 * $row_h}]
set bank_grid [expr {8 * $site_w}]
set margin_x [snap $margin $bank_grid]
set channel [snap [um 10] $site_w]
set spine [snap [um 45] $row_h]
set east_strip [snap [um 22] $site_w]
set pitch_x [snap [expr {$bank_w + $channel}] $bank_grid]
set row_end [expr {$margin_x + 3 * $pitch_x + $bank_w}]
set die_w [snap [expr {$row_end + $east_strip}] $site_w]
set south_y $margin
set north_y [expr {$south_y + [snap [expr {$bank_h + $spine}] $row_h]}]
set spine_lo [expr {$south_y + $bank_h}]
set spine_hi $north_y
set die_h [expr {$north_y + $bank_h + $margin}]

# The core stands two rows and ten sites inside the die, so that the edge
# rails get their vias and the banks stay on the row grid. On the south edge
# it stands six rows in, so that the M5 pins there can turn before the first
# rail: every rail has a via stack up to each M7 strap, and in run R11 eight
# pins under a strap found no way past the lowest one.
set inset [expr {2 * $row_h}]
set south_inset [expr {6 * $row_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h]] \
  -core_area [list [ord::dbu_to_microns $inset] [ord::dbu_to_microns $south_inset] \
    [ord::dbu_to_microns [expr {$die_w - $inset}]] [ord::dbu_to_microns [expr {$die_h - $inset}]]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Banks
# Column k holds the pair u_bank(2k) south and u_bank(2k+1) north, with banks
# 0 and 1 at the west end. The result merge ORs the banks in index order, so
# its terms follow the spine eastward from the response register, and the two
# banks of a pair meet the broadcast at the same point of the spine.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "itp_bank"} {
    continue
  }
  if {![regexp {u_bank(\d+)$} [$inst getName] -> index]} {
    error "bank instance [$inst getName] has no index"
  }
  set column [expr {$index / 2}]
  set x [expr {$margin_x + $column * $pitch_x}]
  if {$index % 2 == 0} {
    $inst setOrient R0
    $inst setLocation $x $south_y
  } else {
    $inst setOrient MX
    $inst setLocation $x $north_y
  }
  $inst setPlacementStatus FIRM
  dict set bank_at $column [expr {$index % 2}] $inst
}
if {[dict size $bank_at] != 4} {
  error "expected four bank columns, found [dict size $bank_at]"
}

# Process monitor keep-out
# Rows are cut back from the corner before the taps go in, so that no rail,
# tap or cell reaches it. Routing below M6 is blocked there.
set keepout [um 20]
set keep_x [expr {$die_w - $keepout}]
set keep_y [expr {$die_h - $keepout}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set sites [expr {($keep_x - [$box xMin]) / $site_w}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_w
}
odb::dbBlockage_create $block $keep_x $keep_y $die_w $die_h
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $keep_x $keep_y $die_w $die_h
}

# Taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$vt_tag \
  -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x 1.08 -halo_width_y 1.08

# Top pins
# Each group is laid out from its start along the edge in bus order, one pin
# every few tracks. Pins on the south edge use M5, on the west and east edges M4.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ ""} [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_edge_pins {names edge layer center pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set i 0
  foreach name $names {
    set along [ord::dbu_to_microns [expr {round($start + $i * $pitch)}]]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.5 0.024} }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along]; set size {0.5 0.024} }
      south { set location [list $along 0]; set size {0.024 0.5} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

set spine_mid [expr {($spine_lo + $spine_hi) / 2}]
set mouth {}
for {set k 1} {$k <= 3} {incr k} {
  set west_bank [[dict get $bank_at [expr {$k - 1}] 0] getBBox]
  set east_bank [[dict get $bank_at $k 0] getBBox]
  lappend mouth [expr {([$west_bank xMax] + [$east_bank xMin]) / 2}]
}
set lane_h [um 0.288]
set lane_v [um 0.144]

# Fetch on the west edge at the spine, requests south of responses
set fetch [concat [ports_matching {fe_req_*}] [ports_matching {fe_rsp_*}]]
place_edge_pins $fetch west M4 $spine_mid $lane_h

# Training, repair, the clock and the reset at the middle channel, next to the
# ID tracking on the spine. Each bank's scan ports go to whichever outer
# channel is nearer that bank's own scan pins, the top's chains, scan_en and
# itp_ready to the outer ones as well.
set beats [concat [ports_matching {tr_*}] [ports_matching {rp_*}]]
set half [expr {[llength $beats] / 2}]
set south_groups [list itp_ready \
  [concat [lrange $beats 0 [expr {$half - 1}]] clk rst_n [lrange $beats $half end]] {}]
foreach name [ports_matching {scan_*}] {
  set nearest 2
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne $bank_master} {
        continue
      }
      set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      set nearest [expr {abs($x - [lindex $mouth 0]) < abs($x - [lindex $mouth 2]) ? 0 : 2}]
    }
  }
  lset south_groups $nearest [concat [lindex $south_groups $nearest] [list $name]]
}
for {set k 0} {$k < 3} {incr k} {
  place_edge_pins [lindex $south_groups $k] south M5 [lindex $mouth $k] $lane_v
}

# Privilege, AXI clock and the slave on the east edge beside the strip
set control [concat [ports_matching {pv_*}] axi_clk axi_rst_n [ports_matching {s_axi_*}]]
place_edge_pins $control east M4 $spine_mid $lane_h

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# Placement guides
# Soft blockages cover both bank rows with their channels and margins, so the
# global placer keeps the top logic on the spine and in the east strip, while
# repair buffers may still go into the channels.
[odb::dbBlockage_create $block 0 0 $row_end $spine_lo] setSoft
[odb::dbBlockage_create $block 0 $spine_hi $row_end $die_h] setSoft

puts [format "die %.3f x %.3f um, banks %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h] \
  [ord::dbu_to_microns $bank_w] [ord::dbu_to_microns $bank_h] \
  [ord::dbu_to_microns [expr {$pitch_x - $bank_w}]] [ord::dbu_to_microns [expr {$spine_hi - $spine_lo}]]]

write_db $::env(OUT_DB)
