# Branch buffers at the slices' channels. The channels hold the only rows in
# the macro row, between a slice's two macros, so every buffer that the
# resizer adds on a net through the row lands there (run 24: 774 buffers on
# the fill unit's write data; run 26: 555 in slice 2's channel, BUFx16f among
# them on the tag write data). Such nets get their buffers here, outside the
# channels, and the resizer buffers the branches further in the bands.
namespace eval branches {}

# a buffer of master at x, y that takes over the given input pins of net
proc branches::split {block master name net iterms x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType SIGNAL
  [$buffer findITerm A] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc branches::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "branches: no cell $name"
  }
  return $master
}

# each slice's channel: the box between its macros, with its macros
proc branches::channels {block} {
  set channels {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_slice(\d)\.} [$inst getName] -> slice]} {
      error "branches: macro [$inst getName] belongs to no slice"
    }
    dict lappend channels $slice $inst
  }
  dict for {slice macros} $channels {
    lassign [lmap inst $macros {$inst getBBox}] first second
    if {[$first xMin] > [$second xMin]} {
      lassign [list $second $first] first second
    }
    dict set channels $slice [list [$first xMax] [$first yMin] [$second xMin] [$first yMax] $macros]
  }
  return $channels
}

proc branches::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Fill data. Each bit of the fill unit's write data drives one data macro in
# every slice, four pins across the macro row. Every bit gets one buffer per
# slice at the north mouth of that slice's channel, which drives the slice's
# macro pin, so that the long part of the net runs in the north band.
proc branches::fill {block} {
  set master [master BUFx2_ASAP7_75t_R]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set nets [dict create]
  dict for {slice channel} [channels $block] {
    lassign $channel left bottom right top macros
    set mouth($slice) [list [expr {($left + $right) / 2 - [$master getWidth] / 2}] [expr {$top + 2 * $row_height}]]
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        dict lappend nets [$iterm getNet] $slice $iterm
      }
    }
  }
  set count 0
  set index 0
  dict for {net loads} $nets {
    set slices [lsort -unique [dict keys $loads]]
    if {[llength $slices] < 2} continue
    set driver [driver $net]
    if {![string match u_fill_unit.* $driver]} {
      error "branches: [$net getName] drives macros in slices $slices from '$driver', not from the fill unit"
    }
    foreach slice $slices {
      set iterms {}
      foreach {load_slice iterm} $loads {
        if {$load_slice == $slice} {
          lappend iterms $iterm
        }
      }
      split $block $master fill_branch_${slice}_$index $net $iterms {*}$mouth($slice)
      incr count
    }
    incr index
  }
  puts "branches: $count fill data buffers on $index nets"
  if {$index == 0} {
    error "branches: no fill data net found"
  }
}

# Tag write data and enables. A net from a slice's own logic in its channel
# that has 8 or more loads in one of the slice's tag arrays gets a buffer for
# those loads at their centre in the band, so that the resizer's tree for
# them stands in the band.
proc branches::tags {block} {
  set master [master BUFx4f_ASAP7_75t_R]
  set count 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![regexp {^u_slice(\d)\.} [driver $net] -> slice] || [string match u_slice*.u_tags_* [driver $net]]} continue
    foreach band {north south} {
      set iterms {}
      set x 0.0
      set y 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match u_slice${slice}.u_tags_${band}.* [[$iterm getInst] getName]]} continue
        lappend iterms $iterm
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      if {[llength $iterms] < 8} continue
      set x [expr {round($x / [llength $iterms])}]
      set y [expr {round($y / [llength $iterms])}]
      split $block $master tag_branch_${slice}_${band}_$index $net $iterms $x $y
      incr count
    }
    incr index
  }
  puts "branches: $count tag buffers"
  if {$count == 0} {
    error "branches: no tag net found"
  }
}

# Read data. Each bit of a slice's read data leaves its channel through the
# inverter after its register's QN and runs across the macro row to the
# return crossbar in the east column. Driven by an INVx1, the resizer gave
# each such net a buffer at mid-way, in another slice's channel (run 26: 501
# of the 555 in slice 2's). The inverter is made an INVx6 of its own Vt.
proc branches::crossbar_drivers {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set crossbar 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match u_return_crossbar.* $name]} {
        set crossbar 1
      }
    }
    if {!$crossbar || $driver eq "" || ![string match u_slice* [$driver getName]]} continue
    if {![regexp {^INVx[12]_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt]} continue
    $driver swapMaster [master INVx6_ASAP7_75t_$vt]
    incr count
  }
  puts "branches: $count read data inverters made INVx6"
  if {$count == 0} {
    error "branches: no read data inverter found"
  }
}
