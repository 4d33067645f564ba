source [file join [file dirname [info script]] libs.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(B0_FROM)/eco.v
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a0 layout
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $::env(B0_FROM)/eco.odb
set a0_block [[$a0_db getChip] getBlock]
if {[$a0_block getDbUnitsPerMicron] != $dbu} {
  error "A0 has [$a0_block getDbUnitsPerMicron] database units per um, B0 $dbu"
}
set a0_die [$a0_block getDieArea]
set a0_core [$a0_block getCoreArea]

# A0's fillers and taps come with the netlist and belong to A0's rows, so they
# are removed here. taps.tcl places the taps of B0's rows.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# every cell of the netlist must be in A0's layout, as the same cell
proc area {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set a0_inst [$a0_block findInst [$inst getName]]
  if {$a0_inst eq "NULL"} {
    error "[$inst getName] of A0's netlist is not in A0's database"
  }
  if {[[$a0_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    error "[$inst getName] is [[$inst getMaster] getName] in A0's netlist and [[$a0_inst getMaster] getName] in A0's database"
  }
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
  }
  incr cells
}

# b0 strip
# Derived as in the A0 floorplan (Physical design, B0 strip), from A0's core
# and macros.
set a0_row [lindex [$a0_block getRows] 0]
set site [[$a0_row getSite] getName]
set row_height [expr {[[$a0_row getSite] getHeight] / double($dbu)}]
set macro_area 0.0
set a0_tap_area 0.0
set a0_cells 0
foreach inst [$a0_block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { set a0_tap_area [expr {$a0_tap_area + [area $master]}] }
    default { incr a0_cells }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  }
}
if {$a0_cells != $cells} {
  error "A0's database has $a0_cells cells and macros, its netlist $cells"
}
set core_width [expr {[$a0_core dx] / double($dbu)}]
set core_height [expr {[$a0_core dy] / double($dbu)}]
set b0_strip [expr {round(($core_width * $core_height - $macro_area) / 11.0 / $core_width / $row_height) * $row_height}]
set strip [expr {round($b0_strip * $dbu)}]

# outline
# Only the north edge moves. Die and core keep A0's west, east and south
# edges and A0's margin above the core.
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}
initialize_floorplan -site $site \
  -die_area [list [microns [$a0_die xMin]] [microns [$a0_die yMin]] [microns [$a0_die xMax]] [microns [expr {[$a0_die yMax] - $strip}]]] \
  -core_area [list [microns [$a0_core xMin]] [microns [$a0_core yMin]] [microns [$a0_core xMax]] [microns [expr {[$a0_core yMax] - $strip}]]]
source $::env(MAKE_TRACKS)

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box a0_box} [list die $die $a0_die core $core $a0_core] {
  if {[$box xMin] != [$a0_box xMin] || [$box yMin] != [$a0_box yMin] || [$box xMax] != [$a0_box xMax] ||
      [$box yMax] != [$a0_box yMax] - $strip} {
    error "B0 $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) is not A0's less the strip of $strip"
  }
}

# macros at A0's places
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set a0_inst [$a0_block findInst [$inst getName]]
  $inst setOrient [$a0_inst getOrient]
  $inst setLocation {*}[$a0_inst getLocation]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set a0_box [$a0_inst getBBox]
  if {[$box xMin] != [$a0_box xMin] || [$box yMin] != [$a0_box yMin] || [$box xMax] != [$a0_box xMax] ||
      [$box yMax] != [$a0_box yMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not at its A0 place inside the B0 core"
  }
  incr macros
}

# pins
# Every signal pin takes A0's shapes. Those on A0's north edge are moved
# down by the strip, so they keep their x, layer and order.
set copied 0
set moved 0
foreach a0_bterm [$a0_block getBTerms] {
  if {[$a0_bterm getSigType] in {POWER GROUND}} continue
  set name [$a0_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "A0 pin $name is not a port of A0's netlist"
  }
  set bounds [$a0_bterm getBBox]
  set edges 0
  foreach side [list [expr {[$bounds xMin] <= [$a0_die xMin]}] [expr {[$bounds xMax] >= [$a0_die xMax]}] \
      [expr {[$bounds yMin] <= [$a0_die yMin]}] [expr {[$bounds yMax] >= [$a0_die yMax]}]] {
    incr edges $side
  }
  if {$edges != 1} {
    error "A0 pin $name touches $edges edges of the die"
  }
  set shift [expr {[$bounds yMax] >= [$a0_die yMax] ? $strip : 0}]
  foreach a0_bpin [$a0_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$a0_bpin getBoxes] {
      odb::dbBox_create $bpin [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]
    }
    $bpin setPlacementStatus [$a0_bpin getPlacementStatus]
  }
  incr copied
  if {$shift} {
    incr moved
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin in A0's database"
  }
}

source [file join [file dirname [info script]] taps.tcl]

# B0's rows must be A0's below the B0 north edge, cut the same way
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set a0_rows {}
foreach row [$a0_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [$core yMax]} {
    lappend a0_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
}
if {[lsort $rows] ne [lsort $a0_rows]} {
  error "B0 has [llength $rows] rows and A0 [llength $a0_rows] below the B0 north edge, not the same"
}

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area [$inst getMaster]]}]
  }
}
set b0_height [microns [$core dy]]
set free_area [expr {$core_width * $b0_height - $macro_area}]
puts [format "floorplan: A0 core %.3f x %.3f um, macros %.1f um2, b0 strip %.2f um (%d rows)" \
  $core_width $core_height $macro_area $b0_strip [expr {round($b0_strip / $row_height)}]]
puts [format "floorplan: B0 core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2)" $core_width $b0_height \
  [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts [format "floorplan: %d macros and %d pins from A0, %d of them moved down, %d fillers and taps removed, %d rows" \
  $macros $copied $moved $removed [llength $rows]]
puts [format "floorplan: cells %.1f um2 and taps %.1f um2 in %.1f um2 free, utilisation %.1f%% (A0 %.1f%%)" \
  $cell_area $tap_area $free_area [expr {100.0 * ($cell_area + $tap_area) / $free_area}] \
  [expr {100.0 * ($cell_area + $a0_tap_area) / ($core_width * $core_height - $macro_area)}]]

write_db $::env(FLOW_BUILD)/floorplan.odb
