source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(B0_FROM)/eco.odb
set a0_block [[$a0_db getChip] getBlock]

# north band
# Every cell starts at its A0 place. Above the macro row each column of the
# band spreads its A0 rows over B0's lower rows by cumulative cell area, so
# that the rows keep their order and fill the column evenly. A uniform scale
# (run 30) pushed A0's dense lower rows past full, and legalisation moved
# cells up to 12 um. The map is interpolated in x between column centres, so
# that an A0 row stays one sloped row across a column edge.
set band_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_top [expr {[$core yMax] - $row_height}]
set column_width [expr {100 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

proc column_of {x} {
  global core column_width
  expr {($x - [$core xMin]) / $column_width}
}

# cell area by column and A0 row
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set a0_inst [$a0_block findInst [$inst getName]]
  if {$a0_inst eq "NULL"} {
    error "[$inst getName] is not in A0's database"
  }
  lassign [$a0_inst getLocation] x y
  if {$y <= $band_bottom} continue
  set column [column_of [expr {$x + [$master getWidth] / 2}]]
  dict incr row_area($column) $y [expr {[$master getWidth] * [$master getHeight]}]
}

# knots of each column's map, A0 row origin to B0 row origin
# The rows share B0's height from the column's lowest occupied row up in
# proportion to their cell area, each row's image centred on its share.
foreach column [array names row_area] {
  set rows [lsort -integer [dict keys $row_area($column)]]
  set total 0
  dict for {y area} $row_area($column) {
    incr total $area
  }
  set low [lindex $rows 0]
  set height [expr {$band_top + $row_height - $low}]
  set below 0
  set knots($column) {}
  foreach y $rows {
    set area [dict get $row_area($column) $y]
    lappend knots($column) $y [expr {$low + $height * ($below + $area / 2.0) / $total - $row_height / 2.0}]
    incr below $area
  }
}

proc band_map {knots y} {
  lassign $knots y0 mapped0
  if {$y <= $y0} {
    return [expr {$mapped0 + $y - $y0}]
  }
  foreach {y1 mapped1} [lrange $knots 2 end] {
    if {$y <= $y1} {
      return [expr {$mapped0 + ($mapped1 - $mapped0) * double($y - $y0) / ($y1 - $y0)}]
    }
    set y0 $y1
    set mapped0 $mapped1
  }
  return [expr {$mapped0 + $y - $y0}]
}

set placed 0
set mapped_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set a0_inst [$a0_block findInst [$inst getName]]
  lassign [$a0_inst getLocation] x y
  if {$y > $band_bottom} {
    set position [expr {double($x + [$master getWidth] / 2 - [$core xMin]) / $column_width - 0.5}]
    set west [expr {int(floor($position))}]
    set east [expr {$west + 1}]
    set share [expr {$position - $west}]
    if {![info exists knots($west)]} {
      set west $east
    }
    if {![info exists knots($east)]} {
      set east $west
    }
    set mapped [expr {(1 - $share) * [band_map $knots($west) $y] + $share * [band_map $knots($east) $y]}]
    set y [expr {round(min(max($mapped, $band_bottom), $band_top))}]
    incr mapped_cells
  }
  $inst setOrient [$a0_inst getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}

# utilisation of the band's columns in B0's rows, taps included
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom} continue
  for {set x [$box xMin]} {$x < [$box xMax]} {set x $next} {
    set column [column_of $x]
    set next [expr {min([$box xMax], [$core xMin] + ($column + 1) * $column_width)}]
    dict incr free_area $column [expr {($next - $x) * $row_height}]
  }
}
set used_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lindex [$inst getLocation] 1] < $band_bottom} continue
  dict incr used_area [column_of [expr {[lindex [$inst getLocation] 0] + [$master getWidth] / 2}]] \
    [expr {[$master getWidth] * [$master getHeight]}]
}
set utilisation {}
dict for {column area} $free_area {
  if {[dict exists $used_area $column]} {
    lappend utilisation [expr {100.0 * [dict get $used_area $column] / $area}]
  }
}
set utilisation [lsort -real $utilisation]
puts [format "global placement: %d cells at their A0 places, %d of them in the north band from y = %.3f um mapped by cumulative area in %d columns of %.2f um" \
  $placed $mapped_cells [expr {$band_bottom / double($dbu)}] [array size knots] [expr {$column_width / double($dbu)}]]
puts [format "global placement: north band columns %.1f%% to %.1f%% used before legalisation" \
  [lindex $utilisation 0] [lindex $utilisation end]]

# legalise
# No mirroring, which doesn't repeat from run to run (flow/cts.tcl).
detailed_placement -report_file_name $::env(REPORTS_DIR)/legalise_b0.json
check_placement -verbose

global_connect
write_db $::env(FLOW_BUILD)/global.odb
