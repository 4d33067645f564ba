#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
POWER_SOURCES_ARGS="$*" exec openroad -no_init -no_splash -threads 1 -exit "$0"

proc fail {message} {
  puts stderr "power_sources: $message"
  exit 2
}

set arguments $::env(POWER_SOURCES_ARGS)
if {[llength $arguments] != 1} {
  puts stderr "usage: power_sources.tcl <routed.odb>"
  exit 2
}
set path [lindex $arguments 0]
if {![file isfile $path] || ![file readable $path]} {
  fail "$path not found or not readable"
}
if {[catch {read_db $path} message]} {
  fail "$path not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$path holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# The block's supply pins are its M7 straps. Every second strap of each net,
# from the west, is fed at y = 10, 30, 50 um and so on, wherever the strap
# covers that height.
set layer M7
set first_point 10.0
set point_pitch 20.0

puts "# printed by scripts/power_sources.tcl from the routed database:"
puts "# every second $layer strap of each net, points [format %g $point_pitch] um apart along it"
puts "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$path has no net $name"
  }

  # straps by their x range, each with the y ranges of its pieces
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDX] >= [$box getDY]} {
        fail "$name has a horizontal $layer shape at ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
      }
      dict lappend straps [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
  }
  if {[dict size $straps] < 2} {
    fail "$name has [dict size $straps] $layer straps"
  }

  puts "sources.$name = \["
  set index 0
  foreach strap [lsort -integer -index 0 [dict keys $straps]] {
    if {$index % 2 == 0} {
      lassign $strap left right
      set x [format %.3f [expr {($left + $right) / 2.0 / $dbu}]]
      set top [tcl::mathfunc::max {*}[lmap span [dict get $straps $strap] {lindex $span 1}]]
      set points {}
      for {set y $first_point} {$y * $dbu <= $top} {set y [expr {$y + $point_pitch}]} {
        foreach span [dict get $straps $strap] {
          if {$y * $dbu >= [lindex $span 0] && $y * $dbu <= [lindex $span 1]} {
            lappend points [format {["%s", %s, %.1f]} $layer $x $y]
            break
          }
        }
      }
      if {![llength $points]} {
        fail "$name strap at x $x um has no point"
      }
      puts "  [join $points {, }],"
    }
    incr index
  }
  puts "\]"
}
