# Kit views, corners and parasitics for every OpenROAD stage
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_list $::env(FLOW_VT)
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
suppress_message STA 1212
# Fast and slow views of a few cells differ in their arcs
suppress_message STA 1111

# Liberty files of one corner
proc corner_libs {corner} {
  global lib_dir vt_list
  set process [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vt_list {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  set blocks BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($blocks)]} { lappend files {*}$::env($blocks) }
  return $files
}

# Physical views, for a stage that starts from a netlist
proc read_kit_lefs {} {
  global platform_dir vt_list
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_128x64.lef
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
  }
}

# Timing views
# The kit's cells are read first so that the session's units are ps and fF.
# The SRAM has a typical view only, which serves every corner and which the
# SDC derates.
set sram_lib $lib_dir/fakeram7_128x64.lib
if {[llength $corners] == 1} {
  foreach lib [corner_libs [lindex $corners 0]] { read_liberty $lib }
  read_liberty $sram_lib
} else {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $sram_lib
  }
}

# Cells kept out of repair, once a design is linked
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# Constraints again on the session's parasitics
# Port delays count from the register nearest the mean clock arrival, chosen
# as the SDC is read. Read before any wire is estimated, that register sat
# 6 ps off the one chosen on the wires of the grade's top at global route,
# so the grade's top reads its SDC again once the parasitics are in, and then
# loads them again, since a later set_load is timed wrongly until they are.
proc sdc_on_parasitics {args} {
  if {![info exists ::env(SDC_ON_PARASITICS)]} {
    return
  }
  read_sdc $::env(SDC_FILE)
  uplevel 1 $args
}

# Wire parasitics
# Clock wires are estimated on M5 (about 19 ohm/um) rather than the kit's
# average of 51 ohm/um, which overstates the tree's insertion delay.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Primary threshold voltage tag, for tie, tap and buffer cells
set vt_tag [string map {VT ""} [lindex $vt_list 0]]

# Every supply pin on the grid
proc check_supplies {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} { error "pdn: $unconnected supply pins unconnected" }
}

# Repair after global placement: port buffers, ties, slew and setup
# The slew margin makes repair aim well below the 160 ps limit, so that few
# nets sit between the B revision's 120 ps and 160 ps.
proc repair_placed {} {
  global vt_tag
  estimate_parasitics -placement
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_tag
  repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$vt_tag/L
  repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$vt_tag/H
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
}

# Placed reports at the slow corner with estimated parasitics
proc report_placed {reports} {
  file mkdir $reports
  estimate_parasitics -placement
  report_wns > $reports/placed_wns.txt
  report_tns > $reports/placed_tns.txt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $reports/placed_setup.txt
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    > $reports/placed_endpoints.txt
  report_check_types -max_slew -max_capacitance -violators > $reports/placed_electrical.txt
  sta::redirect_file_begin $reports/placed_area.txt
  report_design_area
  sta::redirect_file_end
  foreach file {placed_wns placed_tns placed_area} {
    puts [string trim [exec cat $reports/$file.txt]]
  }
}
