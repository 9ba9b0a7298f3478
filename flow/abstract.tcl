# Abstract of a level: LEF, and the timing view of one corner
# Each corner runs in a session of its own, since with several loaded every
# view gets the slow clock-to-output. The SDC is read without a port driver,
# which write_timing_model would count into every arc. The placed bank is
# timed on estimated parasitics with ideal clocks, the routed one on its
# extracted parasitics with the built tree.
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(IN_DB)
set_flow_dont_use
set block [ord::get_db_block]
set name [$block getName]
set port_driver ""
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_flow_rc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

set corner $::env(FLOW_CORNERS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef

  # The north row places the bank MX, which a LEF without SYMMETRY X does not
  # allow, and write_abstract_lef writes none.
  set lef_file [open $out_dir/$name.lef]
  set lef [read $lef_file]
  close $lef_file
  if {![regsub {(\n  CLASS BLOCK ;\n)} $lef "\\1  SYMMETRY X Y ;\n" lef]} {
    error "abstract: no CLASS BLOCK line in the abstract LEF"
  }

  # Each layer's obstruction covers the whole outline. The bloated box of the
  # routed bank reaches lower than the placed bank's, and the top's database
  # is built on the placed abstract while sign-off reads the routed one, which
  # must agree with it.
  set outline [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [format "RECT  0 0 %g %g ;" [expr {double([$outline xMax]) / $dbu}] [expr {double([$outline yMax]) / $dbu}]]
  if {![regexp -indices {\n  OBS\n.*\n  END\n} $lef obstruction]} {
    error "abstract: no OBS section in the abstract LEF"
  }
  lassign $obstruction first last
  set section [string range $lef $first $last]
  regsub -all {RECT[^;]*;} $section $box section
  set lef [string replace $lef $first $last $section]
  set lef_file [open $out_dir/$name.lef w]
  puts -nonewline $lef_file $lef
  close $lef_file
}
write_timing_model -library_name ${name}_$corner -cell_name $name $out_dir/${name}_$corner.lib

# With ideal clocks the placed bank has no tree, yet write_timing_model gives
# its clock pin a max_clock_tree_path of several ns, which the top then takes
# off every clock-to-output arc and so leaves the bank outputs untimed. The
# placed view therefore keeps no clock tree path.
if {![info exists ::env(CLOCK_TREE_BUILT)]} {
  set lib_name $out_dir/${name}_$corner.lib
  set lib_file [open $lib_name]
  set kept {}
  set group {}
  set depth 0
  set dropped 0
  foreach line [split [read $lib_file] "\n"] {
    if {$depth == 0 && [string match "*timing() \{*" $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        if {[string match "*clock_tree_path*" [join $group]]} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
      }
      continue
    }
    lappend kept $line
  }
  close $lib_file
  if {$dropped != 2} {
    error "abstract: expected the min and max clock tree path in $lib_name, found $dropped"
  }
  set lib_file [open $lib_name w]
  puts -nonewline $lib_file [join $kept "\n"]
  close $lib_file
}
