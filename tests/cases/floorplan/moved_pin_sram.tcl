# Bad case: a bank with one signal pin one track east and one SRAM one site east
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Pin
set bterm [$block findBTerm {id_newest[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set shape [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$shape
$bpin setPlacementStatus $status

# SRAM
set sram [$block findInst u_history_sram.u_macro]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$sram getLocation] x y
# ODB refuses a new origin for a FIRM instance, so the SRAM is unfixed for the move
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + $site_width}] $y
$sram setPlacementStatus $status

write_db $::env(OUT_DB)
