source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(B0_FROM)/eco.odb
set a0_block [[$a0_db getChip] getBlock]
set a0_core [$a0_block getCoreArea]

# north band
# Every cell starts at its A0 place. Above the macro row the band is scaled
# in y to B0's lower height, so that the cells keep their order and their
# neighbours, and the tree's buffers stay among their sinks. Cell origins
# from the band's bottom to A0's top row map to the band's bottom to B0's.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scale [expr {double([$core yMax] - $row_height - $band_bottom) / ([$a0_core yMax] - $row_height - $band_bottom)}]

set placed 0
set scaled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set a0_inst [$a0_block findInst [$inst getName]]
  if {$a0_inst eq "NULL"} {
    error "[$inst getName] is not in A0's database"
  }
  lassign [$a0_inst getLocation] x y
  if {$y > $band_bottom} {
    set y [expr {$band_bottom + round(($y - $band_bottom) * $scale)}]
    incr scaled
  }
  $inst setOrient [$a0_inst getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
puts [format "global placement: %d cells at their A0 places, %d of them in the north band scaled by %.4f from y = %.3f um" \
  $placed $scaled $scale [expr {$band_bottom / double($dbu)}]]

# legalise
# No mirroring, which doesn't repeat from run to run (flow/cts.tcl).
detailed_placement -report_file_name $::env(REPORTS_DIR)/legalise_b0.json
check_placement -verbose

global_connect
write_db $::env(FLOW_BUILD)/global.odb
