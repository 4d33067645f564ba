#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
COMPARE_PINS_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] pin_edges.tcl]

proc fail {message} {
  puts stderr "compare_pins: $message"
  exit 2
}

set arguments $::env(COMPARE_PINS_ARGS)
if {[llength $arguments] != 2} {
  puts stderr "usage: compare_pins.tcl <a0.odb> <b0.odb>"
  exit 2
}

# Every signal pin must touch exactly one side of the die. A pin on no side
# or on a corner cannot be classified, and the comparison stops.
proc read_pins {revision path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$revision database $path not found or not readable"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$revision database $path not read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$revision database $path holds no block"
  }
  set block [$chip getBlock]
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend layers $layer
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set pins $name [dict create edge supply layers [lsort -unique $layers]]
      continue
    }
    if {[llength $shapes] == 0} {
      fail "$revision pin $name has no shape"
    }
    set bounds [$bterm getBBox]
    set edges [pin_edges $bterm $die]
    if {[llength $edges] != 1} {
      set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
      fail [format "%s pin %s at (%.3f %.3f %.3f %.3f) touches %s of the die" $revision $name \
        [expr {[$bounds xMin] * $scale}] [expr {[$bounds yMin] * $scale}] [expr {[$bounds xMax] * $scale}] \
        [expr {[$bounds yMax] * $scale}] [expr {[llength $edges] ? [join $edges " and "] : "no edge"}]]
    }
    dict set pins $name [dict create edge [lindex $edges 0] layers [lsort -unique $layers] \
      shapes [lsort $shapes] along [expr {[$bounds xMin] + [$bounds xMax]}]]
  }
  return [list [$block getDbUnitsPerMicron] [$die yMax] $pins]
}

proc describe {shapes} {
  global dbu
  set words {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend words [format "%s (%.3f %.3f %.3f %.3f)" $layer \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  join $words ", "
}

lassign $arguments a0_path b0_path
lassign [read_pins A0 $a0_path] dbu a0_top a0
lassign [read_pins B0 $b0_path] b0_dbu b0_top b0
if {$dbu != $b0_dbu} {
  fail "A0 has $dbu and B0 $b0_dbu database units per um"
}
puts [format "compare_pins: A0 %s (north edge %.3f um), B0 %s (north edge %.3f um)" \
  $a0_path [expr {$a0_top / double($dbu)}] $b0_path [expr {$b0_top / double($dbu)}]]

# presence
set missing 0
foreach {revision pins other} [list B0 $a0 $b0 A0 $b0 $a0] {
  foreach name [lsort [dict keys $pins]] {
    if {![dict exists $other $name]} {
      puts "missing in $revision: $name"
      incr missing
    }
  }
}

# pins by name
set moved 0
set counts [dict create west 0 east 0 south 0 north 0 supply 0]
set a0_north {}
set b0_north {}
set north_errors 0
foreach name [lsort [dict keys $a0]] {
  set edge [dict get $a0 $name edge]
  dict incr counts $edge
  if {![dict exists $b0 $name]} {
    continue
  }
  set before [dict get $a0 $name]
  set after [dict get $b0 $name]
  if {($edge eq "supply") != ([dict get $after edge] eq "supply")} {
    puts "$name is a [expr {$edge eq "supply" ? "supply" : "signal"}] pin in A0 and not in B0"
    incr missing
    continue
  }
  switch $edge {
    supply {}
    north {
      if {[dict get $after edge] ne "north"} {
        puts "north pin $name is on the [dict get $after edge] edge in B0"
        incr north_errors
      } elseif {[dict get $before layers] ne [dict get $after layers]} {
        puts "north pin $name changed layer: [dict get $before layers] in A0, [dict get $after layers] in B0"
        incr north_errors
      } else {
        lappend a0_north [list [dict get $before along] $name]
        lappend b0_north [list [dict get $after along] $name]
      }
    }
    default {
      if {[dict get $before layers] ne [dict get $after layers]} {
        puts "$edge pin $name changed layer: [dict get $before layers] in A0, [dict get $after layers] in B0"
        incr moved
      } elseif {[dict get $before shapes] ne [dict get $after shapes]} {
        puts "$edge pin $name moved: [describe [dict get $before shapes]] in A0, [describe [dict get $after shapes]] in B0"
        incr moved
      }
    }
  }
}

# north order
# Two north pins with the same centre x have no order, so each one is an
# error rather than an arbitrary rank.
foreach {revision list} [list A0 $a0_north B0 $b0_north] {
  set previous ""
  foreach entry [lsort -integer -index 0 $list] {
    lassign $entry along name
    if {$previous ne "" && [lindex $previous 0] == $along} {
      puts [format "north pins %s and %s share x %.3f um in %s" [lindex $previous 1] $name \
        [expr {$along / 2.0 / $dbu}] $revision]
      incr north_errors
    }
    set previous $entry
  }
}
set rank 0
foreach before [lsort -integer -index 0 $a0_north] after [lsort -integer -index 0 $b0_north] {
  if {[lindex $before 1] ne [lindex $after 1]} {
    puts "north rank $rank from the west: [lindex $before 1] in A0, [lindex $after 1] in B0"
    incr north_errors
  }
  incr rank
}

puts [format "compare_pins: A0 pins west %d, east %d, south %d, north %d, supply %d (presence only)" \
  [dict get $counts west] [dict get $counts east] [dict get $counts south] [dict get $counts north] [dict get $counts supply]]
puts "FIGURE pins_missing $missing"
puts "FIGURE pins_moved $moved"
puts "FIGURE north_order_errors $north_errors"
if {$missing || $moved || $north_errors} {
  puts "compare_pins: FAIL"
  exit 1
}
puts "compare_pins: PASS"
