# Fill data branches. Each bit of the fill unit's write data drives one data
# macro in every slice, four pins across the whole macro row. Left to the
# resizer, each such net became a chain of BUFx12f and BUFx6f buffers that
# crossed the row at mid height, so that 774 buffers sat in the slice
# channels, up to 306 in one, between the macros' pins (run 24). Here every
# bit gets one buffer per slice at the north mouth of that slice's channel,
# which drives the slice's macro pin, so that the long part of the net runs in
# the north band, where the resizer may buffer it further.
namespace eval fill_branches {
  variable cell BUFx2_ASAP7_75t_R
}

proc fill_branches::insert {block} {
  variable cell
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "fill_branches: no cell $cell"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # each slice's channel from its macros
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_slice(\d)\.} [$inst getName] -> slice]} {
      error "fill_branches: macro [$inst getName] belongs to no slice"
    }
    lappend macros $inst
    lappend boxes($slice) [$inst getBBox]
  }
  foreach slice [array names boxes] {
    lassign $boxes($slice) first second
    if {[$first xMin] > [$second xMin]} {
      lassign [list $second $first] first second
    }
    set mouth_x($slice) [expr {([$first xMax] + [$second xMin]) / 2 - [$master getWidth] / 2}]
    set mouth_y($slice) [expr {[$first yMax] + 2 * $row_height}]
  }

  # nets that drive macro data inputs in more than one slice
  set nets [dict create]
  foreach inst $macros {
    regexp {^u_slice(\d)\.} [$inst getName] -> slice
    foreach iterm [$inst getITerms] {
      if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict lappend nets $net $slice $iterm
    }
  }
  set count 0
  set index 0
  dict for {net loads} $nets {
    set slices [lsort -unique [dict keys $loads]]
    if {[llength $slices] < 2} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![string match u_fill_unit.* $driver]} {
      error "fill_branches: [$net getName] drives macros in slices $slices from '$driver', not from the fill unit"
    }
    foreach slice $slices {
      set name fill_branch_${slice}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType SIGNAL
      [$buffer findITerm A] connect $net
      foreach {load_slice iterm} $loads {
        if {$load_slice != $slice} continue
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      $buffer setLocation $mouth_x($slice) $mouth_y($slice)
      $buffer setPlacementStatus PLACED
      incr count
    }
    incr index
  }
  puts "fill_branches: $count buffers on $index nets"
  if {$index == 0} {
    error "fill_branches: no fill data net found"
  }
  return $count
}
