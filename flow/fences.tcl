# Fences for global placement. Each slice's north tags are held to its column
# in the north band, its south tags to its column in the south band and the
# rest of the slice to its channel. The fetch queues and the request crossbar
# go to the west column, the return crossbar to the east column. The fill
# unit and the top level stay outside every fence, in a strip along the north
# edge. Global placement honours a fence only as a power domain's group, and
# it places each fence on its own within the fence's bounding box, seeing only
# the fence's own cells. The fences are therefore disjoint rectangles clear of
# the macros' halos, where the rows stop.
namespace eval fences {
  variable halo 1.08
}

proc fences::unit_of_name {name} {
  if {[regexp {^u_slice(\d)\.u_tags_(north|south)\.} $name -> slice band]} {
    return slice${slice}_$band
  }
  if {[regexp {^u_slice(\d)\.} $name -> slice]} {
    return slice$slice
  }
  if {[regexp {^(u_queue\d|u_request_crossbar)\.} $name]} {
    return west
  }
  if {[regexp {^u_return_crossbar\.} $name]} {
    return east
  }
  return ""
}

# A port buffer joins the unit of the cells on its inner net.
proc fences::unit_of_buffer {inst units} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $units $name]} {
        return [dict get $units $name]
      }
    }
  }
  return ""
}

proc fences::by_left {first second} {
  expr {[$first xMin] - [$second xMin]}
}

proc fences::is_movable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match CORE* [$master getType]] && ![$inst isFixed]}]
}

proc fences::create {block} {
  variable halo
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {round($halo * $dbu)}]

  # columns and channels from the macros
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_slice(\d)\.} [$inst getName] -> slice]} {
      error "fences: macro [$inst getName] belongs to no slice"
    }
    lappend macros($slice) [$inst getBBox]
  }
  foreach slice {0 1 2 3} {
    lassign [lsort -command fences::by_left $macros($slice)] west east
    set column(left,$slice) [$west xMin]
    set column(right,$slice) [$east xMax]
    set channel(left,$slice) [expr {[$west xMax] + $halo}]
    set channel(right,$slice) [expr {[$east xMin] - $halo}]
    set macro_bottom [$west yMin]
    set macro_top [$west yMax]
  }

  # units by name, then the port buffers by their neighbours
  set units [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![is_movable $inst]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set unit [unit_of_buffer $inst $units]
    if {$unit ne ""} {
      dict set units [$inst getName] $unit
    }
  }

  # north strip
  # It holds the cells of no fence at half the row utilisation, in whole rows.
  set free_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![is_movable $inst] || [dict exists $units [$inst getName]]} continue
    set master [$inst getMaster]
    set free_area [expr {$free_area + [$master getWidth] * double([$master getHeight])}]
    incr count
  }
  set strip_utilisation 0.5
  set strip_rows [expr {int(ceil($free_area / $strip_utilisation / [$core dx] / $row_height))}]
  set fence_top [expr {[$core yMax] - $strip_rows * $row_height}]
  puts [format "fences: %d cells outside the fences, %.1f um2, north strip of %d rows from y = %.3f um" \
    $count [expr {$free_area / $dbu / $dbu}] $strip_rows [expr {$fence_top / double($dbu)}]]

  set boxes [dict create \
    west [list [$core xMin] [$core yMin] [expr {$column(left,0) - $halo}] $fence_top] \
    east [list [expr {$column(right,3) + $halo}] [$core yMin] [$core xMax] $fence_top]]
  foreach slice {0 1 2 3} {
    dict set boxes slice${slice}_south [list $column(left,$slice) [$core yMin] \
      $column(right,$slice) [expr {$macro_bottom - $halo}]]
    dict set boxes slice$slice [list $channel(left,$slice) $macro_bottom $channel(right,$slice) $macro_top]
    dict set boxes slice${slice}_north [list $column(left,$slice) [expr {$macro_top + $halo}] \
      $column(right,$slice) $fence_top]
  }
  foreach unit [dict keys $boxes] {
    set region [odb::dbRegion_create $block fence_$unit]
    odb::dbBox_create $region {*}[dict get $boxes $unit]
    set group [odb::dbGroup_create $block fence_$unit]
    $group setType POWER_DOMAIN
    $region addGroup $group
    set domain [odb::dbPowerDomain_create $block fence_$unit]
    $domain setGroup $group
    set groups($unit) $group
  }
  dict for {name unit} $units {
    $groups($unit) addInst [$block findInst $name]
  }

  # A fence's placer sees only its members, so the tap cells inside a fence
  # join it as obstacles.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict for {unit unit_box} $boxes {
      lassign $unit_box left bottom right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        $groups($unit) addInst $inst
        break
      }
    }
  }

  foreach unit [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $unit] left bottom right top
    set area [expr {($right - $left) * double($top - $bottom) / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$groups($unit) getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts [format "fences: %-13s %7.1f um2, %5d cells of %6.1f um2 with taps (%.0f%%)" $unit $area \
      [llength [$groups($unit) getInsts]] $cell_area [expr {100.0 * $cell_area / $area}]]
  }
}

# placed locations of the movable cells, one Tcl list a line
proc fences::write_locations {block file} {
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {![is_movable $inst]} continue
    puts $out [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $out
}

proc fences::read_locations {block file} {
  set in [open $file]
  set count 0
  while {[gets $in line] >= 0} {
    lassign $line name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fences: no instance $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  close $in
  return $count
}
