# Bank floorplan: outline, SRAMs, ports and taps
source $::env(FLOW_DIR)/platform.tcl
read_kit_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design itp_bank
set_flow_dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Content of the core
# Each flop counts at the size of its scan twin, since the scan swap follows
# and the 52% holds for the netlist that is placed.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The core is sized for the scan netlist's cells, the SRAMs and about one tap in
# every 25 um of row at the target utilization, with width twice the height.
# The die has 1.08 um above the core for the ports, so that the M5 straps end
# below them, and 0.54 um below it, so that the lowest rail and its vias lie
# inside the die.
set utilization $::env(UTILIZATION)
set row_height 0.270
set site_width 0.054
set top_margin 1.080
set bottom_margin 0.540
set tap_share [expr {0.108 / 25.0}]
set core_target [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
set core_height [expr {ceil(sqrt($core_target / 2.0) / $row_height) * $row_height}]
set core_width [expr {ceil($core_target / $core_height / $site_width / 2.0) * 2.0 * $site_width}]

# A speed grade keeps release 1.1's core, so that the chip takes either
# grade's abstract.
if {[info exists ::env(BANK_CORE)] && $::env(BANK_CORE) ne ""} {
  lassign $::env(BANK_CORE) core_width core_height
}
set die_height [expr {$bottom_margin + $core_height + $top_margin}]
set core_top [expr {$bottom_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $bottom_margin $core_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2" \
  $core_width $die_height $core_width $core_height $cell_area $macro_area]

# SRAMs
# The four tagged ways form a 2 x 2 block on the south edge around a central
# channel: the west pair is mirrored so that every pin edge faces the channel.
# The history SRAM sits on the south-west corner, mirrored to face its pins
# east toward the SHB and hash logic between it and the block.
proc srams_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set history_srams [srams_named $::env(HISTORY_SRAM)]
set way_srams [srams_named $::env(WAY_SRAMS)]
if {[llength $history_srams] != 1 || [llength $way_srams] != 4} {
  error "floorplan: expected one history and four way SRAMs, found $history_srams and $way_srams"
}
set sram_width 16.720
set sram_height 21.600
set channel_width 20.0
set side_gap 20.0
proc on_site {x} { return [expr {round($x / 0.054) * 0.054}] }
set west_column [on_site [expr {max($core_width / 2.0 - $channel_width / 2.0 - $sram_width, $sram_width + $side_gap)}]]
set east_column [on_site [expr {$west_column + $sram_width + $channel_width}]]
if {$east_column + $sram_width + $side_gap > $core_width} {
  error "floorplan: the SRAM block does not fit in $core_width um"
}
# The two rows of the block stand four cell rows apart: stacked without a gap,
# the upper pair's lowest pin (rdata[0]) lay too close to the lower pair's M4
# obstruction for a wire to leave it, and routing kept two M4 spacing markers
# there (run R7). A hard blockage keeps cells out of the gap, whose rows are
# too short for a tap.
set row_gap [expr {4 * $row_height}]
set lower_row $bottom_margin
set upper_row [expr {$bottom_margin + $sram_height + $row_gap}]
place_macro -macro_name [lindex $history_srams 0] -location [list 0 $lower_row] -orientation MY
lassign $way_srams way0 way1 way2 way3
place_macro -macro_name $way0 -location [list $west_column $lower_row] -orientation MY
place_macro -macro_name $way1 -location [list $east_column $lower_row] -orientation R0
place_macro -macro_name $way2 -location [list $west_column $upper_row] -orientation MY
place_macro -macro_name $way3 -location [list $east_column $upper_row] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
foreach column [list $west_column $east_column] {
  odb::dbBlockage_create $block [expr {round($column * $dbu)}] [expr {round(($lower_row + $sram_height) * $dbu)}] \
    [expr {round(($column + $sram_width) * $dbu)}] [expr {round($upper_row * $dbu)}]
}

# Taps
# Rows under 14 um beside a macro get no tap, so the gaps beside the SRAMs are
# kept wider than that plus the halos.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
  -halo_width_x 2 -halo_width_y 2

# Ports on the spine edge
# From west to east: the result merge, which runs west to the response
# register, then lookup, clock and reset at the middle, then repair and
# training from the spine's middle, and scan at the east end.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "floorplan: no port matches $pattern" }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}
set west_ports [ports_matching {rs_valid rs_id* rs_hit rs_target* rs_conf* rs_bypass rs_nospace init_done
  lk_valid lk_hold lk_pc* lk_priv* lk_id* lk_path* rst_n}]
set east_ports [ports_matching {id_newest* rp_valid rp_id* rp_fix rp_target*
  tr_valid tr_sel tr_id* tr_pc* tr_priv* tr_target* scan_en scan_in* scan_out*}]
set all_ports [concat $west_ports clk $east_ports]
if {[llength $all_ports] != [llength [$block getBTerms]]} {
  error "floorplan: [expr {[llength [$block getBTerms]] - [llength $all_ports]}] ports have no place"
}

# Even M5 track pitch, with the clock on the track nearest the middle
set track_pitch 0.048
set track_offset 0.012
set middle_track [expr {round(($core_width / 2.0 - $track_offset) / $track_pitch)}]
set free_tracks [expr {int(($core_width / 2.0 - 2.0) / $track_pitch)}]
set side_ports [expr {max([llength $west_ports], [llength $east_ports])}]
set step [expr {$free_tracks / $side_ports}]
if {$step < 2} { error "floorplan: $side_ports ports on a side do not fit" }
set pin_length 0.384
set pin_y [expr {$die_height - $pin_length / 2.0}]
proc place_port {name track} {
  global track_pitch track_offset pin_y pin_length
  place_pin -pin_name $name -layer M5 -location [list [expr {$track_offset + $track * $track_pitch}] $pin_y] \
    -pin_size [list 0.024 $pin_length]
}
place_port clk $middle_track
set track [expr {$middle_track - $step}]
foreach name [lreverse $west_ports] {
  place_port $name $track
  incr track -$step
}
set track [expr {$middle_track + $step}]
foreach name $east_ports {
  place_port $name $track
  incr track $step
}
puts "ports: [llength $all_ports] on M5 every [expr {$step * $track_pitch}] um"

write_db $::env(OUT_DB)
