# The clear stage's clock-wire comparison on a bad input
# The route of eco/clear_clock_markers.tcl compares every clock wire of the
# database with the file that the stage's first check wrote from its input,
# and stops when one differs. Here the same procedures run on a routed
# database (IN_DB): the file is written as the stage writes it, and the
# database is compared with the file as written, which must give no changed
# net, and with two copies of it, each with one shape moved by one M4 track
# pitch (36 nm): a wire segment of one clock net in the first, a via of
# another in the second. Each of these must name exactly its net. Any other
# outcome is an error.
source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/hold_clock_tree.tcl
read_db $::env(IN_DB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set step [ord::microns_to_dbu 0.036]

set good $out_dir/clock_wires.txt
puts "clock_guard_bad: [write_clock_wires $good] clock wires written from $::env(IN_DB)"
set channel [open $good]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# The first clock net with a segment, and the first other one with a via
proc moved_copy {lines kind skip step file_name} {
  set index 0
  foreach line $lines {
    lassign $line name shapes
    if {$name ne $skip} {
      set shape_index [lsearch -index 0 $shapes $kind]
      if {$shape_index >= 0} {
        set shape [lindex $shapes $shape_index]
        if {$kind eq "wire"} {
          lassign $shape -> layer x1 y1 x2 y2
          set moved [list wire $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]]
        } else {
          lassign $shape -> via x y
          set moved [list via $via [expr {$x + $step}] $y]
        }
        puts "clock_guard_bad: $kind of $name moved: {$shape} -> {$moved}"
        set lines [lreplace $lines $index $index [list $name [lreplace $shapes $shape_index $shape_index $moved]]]
        set channel [open $file_name w]
        puts $channel [join $lines "\n"]
        close $channel
        return $name
      }
    }
    incr index
  }
  error "clock_guard_bad: no clock net with a $kind"
}
set segment_net [moved_copy $lines wire "" $step $out_dir/clock_wires_segment_moved.txt]
set via_net [moved_copy $lines via $segment_net $step $out_dir/clock_wires_via_moved.txt]

set failed 0
foreach {case file_name expected} [list \
  "as written" $good {} \
  "segment moved" $out_dir/clock_wires_segment_moved.txt [list $segment_net] \
  "via moved" $out_dir/clock_wires_via_moved.txt [list $via_net]] {
  set changed [changed_clock_wires $file_name]
  set result [expr {$changed eq $expected ? "as expected" : "NOT as expected"}]
  puts "clock_guard_bad: $case: $::compared_clock_wires compared, [llength $changed] changed {$changed}, $result"
  if {$changed ne $expected} {
    set failed 1
  }
}
if {$failed} {
  error "clock_guard_bad: the comparison did not name exactly the moved nets"
}
puts "clock_guard_bad: the comparison found the moved segment and the moved via, and nothing on the file as written"
