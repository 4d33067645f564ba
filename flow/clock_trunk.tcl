# The clock enters at the south centre and runs along the south band, and a
# branch goes up each slice's channel and each of the west and east columns
# (Kuchipudi-IC architecture, Power and clock tree). The trunk is built here,
# before the tree builder: a root buffer by the clock pin drives one trunk
# buffer in the south band west of the centre and one east of it, and each of
# these drives the branch buffers of three columns, also in the south band:
# the west column, slice 0 and slice 1, and slice 2, slice 3 and the east
# column. A column is bounded by the data macros' west and east edges, and
# every sink of the clock port goes to the branch of the column it stands in.
# A column with no sink of its own gets no branch buffer. The tree builder
# then builds its trees below these nets, up the columns, and the trunk's
# buffers stay where they were put until it is done.

namespace eval clock_trunk {
  variable cell BUFx12_ASAP7_75t_L
}

proc clock_trunk::buffer {block name x y} {
  variable cell
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes an instance's name: the written netlist would declare the
# name twice in one module, which no Verilog reader takes.
proc clock_trunk::drive {block inst name loads} {
  if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    error "clock trunk: the name $name is taken"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

# Builds the trunk on the clock port's net and returns its buffers. Columns are bounded by the data macros' west and east edges.
proc clock_trunk::build {block clock_net} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]

  # slices from their macros, west to east
  set edges {}
  set band_top {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_slice([0-3])\.} [$inst getName] -> slice]} {
      error "clock trunk: macro [$inst getName] belongs to no slice"
    }
    set box [$inst getBBox]
    dict lappend edges $slice [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    if {![llength $band_top] || $bottom < $band_top} {
      set band_top $bottom
    }
  }
  if {[dict size $edges] != 4} {
    error "clock trunk: macros of [dict size $edges] slices, expected 4"
  }
  # column bounds and the x of each branch buffer
  set bounds [list $core_x0]
  set centres {}
  foreach slice [lsort [dict keys $edges]] {
    set xs [dict get $edges $slice]
    lappend bounds [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
  }
  lappend bounds $core_x1
  # west column, slices 0 to 3, east column
  set columns [list [list [lindex $bounds 0] [lindex $bounds 1]]]
  for {set slice 0} {$slice < 4} {incr slice} {
    lassign [lrange $bounds [expr {1 + 2 * $slice}] [expr {2 + 2 * $slice}]] x0 x1
    lappend columns [list $x0 $x1]
  }
  lappend columns [list [lindex $bounds end-1] [lindex $bounds end]]
  set y [expr {($core_y0 + $band_top) / 2.0}]

  # sinks by column
  set driver {}
  set sinks [dict create]
  for {set column 0} {$column < 6} {incr column} {
    dict set sinks $column {}
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "clock trunk: the clock port's net has an instance driver"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column 5
    for {set index 0} {$index < 5} {incr index} {
      if {$x < [lindex $columns $index 1]} {
        set column $index
        break
      }
    }
    dict lappend sinks $column $iterm
  }
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }

  set pin [[$block findBTerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set branch_x {}
  foreach column $columns {
    lappend branch_x [expr {([lindex $column 0] + [lindex $column 1]) / 2.0}]
  }
  set west_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1] + [lindex $branch_x 2]) / 3.0}]
  set east_x [expr {([lindex $branch_x 3] + [lindex $branch_x 4] + [lindex $branch_x 5]) / 3.0}]

  set root [buffer $block clock_trunk_root $pin_x [expr {$core_y0 + 0.5}]]
  [$root findITerm A] connect $clock_net
  set west [buffer $block clock_trunk_west $west_x $y]
  set east [buffer $block clock_trunk_east $east_x $y]
  drive $block $root clock_trunk_net [list [$west findITerm A] [$east findITerm A]]
  # A column without a sink of its own (the east column's registers hang on
  # clock gates that stand west of it) gets no branch buffer.
  set branches {{} {}}
  for {set column 0} {$column < 6} {incr column} {
    set loads [dict get $sinks $column]
    puts [format "clock trunk: column %d at x %.1f um, %d sinks" $column [lindex $branch_x $column] [llength $loads]]
    if {![llength $loads]} continue
    set inst [buffer $block clock_branch_$column [lindex $branch_x $column] $y]
    lset branches [expr {$column / 3}] [concat [lindex $branches [expr {$column / 3}]] [list [$inst findITerm A]]]
    drive $block $inst clock_branch_net_$column $loads
  }
  drive $block $west clock_trunk_west_net [lindex $branches 0]
  drive $block $east clock_trunk_east_net [lindex $branches 1]
  return [concat [list $root $west $east] [lmap iterm [concat {*}$branches] {$iterm getInst}]]
}

# After legalisation the trunk stays where it is: the tree builder would
# otherwise move each branch buffer to the middle of its sinks and take the
# trunk out of the south band.
proc clock_trunk::fix {insts} {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
}

# and is placed like any cell once the trees are built
proc clock_trunk::release {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}
