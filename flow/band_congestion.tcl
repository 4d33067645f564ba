source [file join [file dirname [info script]] libs.tcl]
read_db $::env(CONGESTION_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set stem [file rootname [file tail $::env(CONGESTION_ODB)]]

# global route as in the flow report
# The wires of a routed database are removed first, so that any database is
# routed from its placement alone.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt

# bands from the macro row
set macro_bottom [$core yMax]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
if {$macro_top <= $macro_bottom} {
  error "no macro row in $::env(CONGESTION_ODB)"
}
set bands [list south [$core yMin] $macro_bottom macros $macro_bottom $macro_top north $macro_top [$core yMax]]

# usage and capacity of each gcell and layer as the router leaves them in
# the database, by the band that holds the gcell's centre
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "the global route left no gcell grid"
}
set tech [[ord::get_db] getTech]
set layers {}
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
set grid_x [$grid getGridX]
set grid_y [concat [$grid getGridY] [[$block getDieArea] yMax]]
foreach {band bottom top} $bands {
  set gcells($band) 0
  set full($band) 0
  set over($band) 0
  foreach layer $layers {
    set usage($band,[$layer getName]) 0
    set capacity($band,[$layer getName]) 0
  }
}
for {set row 0} {$row < [llength $grid_y] - 1} {incr row} {
  set y [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2.0}]
  set band ""
  foreach {name bottom top} $bands {
    if {$y >= $bottom && $y < $top} {
      set band $name
    }
  }
  if {$band eq ""} continue
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    incr gcells($band)
    set at_capacity 0
    set over_capacity 0
    foreach layer $layers {
      set used [$grid getUsage $layer $column $row]
      set room [$grid getCapacity $layer $column $row]
      incr usage($band,[$layer getName]) [expr {int($used)}]
      incr capacity($band,[$layer getName]) [expr {int($room)}]
      if {$room > 0 && $used >= $room} {
        set at_capacity 1
      }
      if {$used > $room} {
        set over_capacity 1
      }
    }
    incr full($band) $at_capacity
    incr over($band) $over_capacity
  }
}

foreach {band bottom top} $bands {
  if {!$gcells($band)} {
    error "no gcell in the $band band"
  }
  set used 0
  set room 0
  set by_layer {}
  foreach layer $layers {
    set name [$layer getName]
    incr used $usage($band,$name)
    incr room $capacity($band,$name)
    lappend by_layer [format "%s %.1f%%" $name [expr {$capacity($band,$name) ? 100.0 * $usage($band,$name) / $capacity($band,$name) : 0.0}]]
  }
  puts [format "congestion: %-6s band y %.3f to %.3f um, %5d gcells, usage %.1f%% (%s), %d gcells (%.1f%%) with a full layer, %d over capacity" \
    $band [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $gcells($band) \
    [expr {100.0 * $used / $room}] [join $by_layer ", "] $full($band) [expr {100.0 * $full($band) / $gcells($band)}] $over($band)]
}
