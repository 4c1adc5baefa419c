set build $::env(FLOW_BUILD)
file mkdir $build/check
set pf_db [expr {[info exists ::env(CHECK_PF_DB)] ? $::env(CHECK_PF_DB) : "$build/srq_pf/5_2_place.odb"}]
set top_db [expr {[info exists ::env(CHECK_TOP_DB)] ? $::env(CHECK_TOP_DB) : "$build/srq_top/5_2_place.odb"}]

# wrong orientation: the west ram of the westmost bank turned to R0
set db [odb::dbDatabase_create]
odb::read_db $db $pf_db
set block [[$db getChip] getBlock]
set rams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [lindex [$inst getOrigin] 0] $inst
}]
set ram [lindex [lsort -integer -index 0 $rams] 0 1]
puts "mutant ram_orientation: [$ram getName] from [$ram getOrient] to R0"
$ram setPlacementStatus PLACED
$ram setOrient R0
$ram setPlacementStatus FIRM
odb::write_db $db $build/check/srq_pf_ram_orientation.odb

# wrong side: a lane input of the top moved to the south edge
set db [odb::dbDatabase_create]
odb::read_db $db $top_db
set block [[$db getChip] getBlock]
set bterm [$block findBTerm lane0_req_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
set x [expr {[[$block getDieArea] xCenter] / 2}]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
$bpin setPlacementStatus PLACED
puts "mutant pin_side: lane0_req_valid moved to the south edge"
odb::write_db $db $build/check/srq_top_pin_side.odb
