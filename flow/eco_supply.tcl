# Supply via stacks at the route stage's spacing violations
# The M5 straps come down to the M2 rails through a via stack at every rail,
# every 5.4 um. At the channels' mouths a signal wire on the M3 track beside
# a stack's M3 pad stays too close to it after the router's last pass (run
# 31: 16 of the 20 violations). Such a stack is taken out, so its rail joins
# the straps at the neighbouring stacks, 5.4 um either side.
source $::env(PLATFORM_TCL)
read_db $::env(FLOW_BUILD)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers between a supply net and another net on M2 to M4
set markers {}
set entries {}
set file [open $::env(ECO_DRC)]
set nets {}
set entry {}
while {[gets $file line] >= 0} {
  append entry $line \n
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    set nets [regexp -all -inline {net:(VDD|VSS)\y} $sources]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    set supply {}
    if {$layer in {M2 M3 M4}} {
      foreach {match net} $nets {
        lappend supply [list $net [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      }
    }
    lappend markers {*}$supply
    lappend entries [list $entry $supply]
    set nets {}
    set entry {}
  }
}
close $file

# the stack whose M2 to M3 via lies within 0.1 um of a marker
set reach [expr {round(0.1 * $dbu)}]
set stacks [dict create]
proc marker_stacks {block marker reach} {
  lassign $marker name x0 y0 x1 y1
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach ||
          [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match VIA23* [$via getName]]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend found "$name $x $y"
    }
  }
  return $found
}
set marker_keys [dict create]
foreach marker $markers {
  dict set marker_keys $marker [marker_stacks $block $marker $reach]
  foreach key [dict get $marker_keys $marker] {
    dict set stacks $key [split $key]
  }
}

# A stack stays where its rail has no other one. In run 33 the rails in
# slice 3's channel, between two macros, met the straps at one stack each,
# and LVS found the rail open once it was taken out.
proc rail_stacks {block name x y} {
  set rail {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" &&
          [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        set rail [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$rail eq {}} {
    error "eco_supply: no $name rail on M2 at ($x, $y)"
  }
  set found {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match VIA23* [$via getName]]} continue
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($centre_y - $y) <= 10 && $centre_x >= [lindex $rail 0] && $centre_x <= [lindex $rail 1]} {
        lappend found $centre_x
      }
    }
  }
  return $found
}
dict for {key stack} $stacks {
  lassign $stack name x y
  set others 0
  foreach other [rail_stacks $block $name $x $y] {
    if {abs($other - $x) > 10 && ![dict exists $stacks "$name $other $y"]} {
      incr others
    }
  }
  if {!$others} {
    puts [format "eco_supply: %s stack at (%.3f, %.3f) um stays, its rail has no other" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict unset stacks $key
  }
}

# every via and pad at that point, M2 to M5
set removed 0
dict for {key stack} $stacks {
  lassign $stack name x y
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($centre_x - $x) > 10 || abs($centre_y - $y) > 10} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![regexp {^VIA(23|34|45)} [$via getName]]} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  puts [format "eco_supply: %s stack at (%.3f, %.3f) um removed" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "eco_supply: [llength $markers] supply markers, [dict size $stacks] stacks, $removed shapes removed"

# the violations that stand, for the later rounds
set file [open $::env(REPORTS_DIR)/$::env(ECO_REPORT) w]
set left 0
foreach item $entries {
  lassign $item entry supply
  set mended [llength $supply]
  foreach marker $supply {
    set gone 0
    foreach key [dict get $marker_keys $marker] {
      if {[dict exists $stacks $key]} {
        set gone 1
      }
    }
    if {!$gone} {
      set mended 0
    }
  }
  if {!$mended} {
    puts -nonewline $file $entry
    incr left
  }
}
close $file
puts "eco_supply: $left of [llength $entries] violations stand"
write_db $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)
