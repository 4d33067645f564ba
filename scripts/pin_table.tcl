#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
PIN_TABLE_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

source [file join [file dirname [info script]] pin_edges.tcl]

proc fail {message} {
  puts stderr "pin_table: $message"
  exit 2
}

set arguments $::env(PIN_TABLE_ARGS)
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts stderr "usage: pin_table.tcl <design.odb> \[<table.csv>|<table.txt>\]"
  exit 2
}
lassign $arguments database output
if {![file isfile $database] || ![file readable $database]} {
  fail "$database not found or not readable"
}
if {[catch {read_db $database} message]} {
  fail "$database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

# Supply pins are straps over the core rather than edge pins, so they get one
# row per strap under the edge name "supply", ordered by x.
set rows [dict create west {} east {} north {} south {} supply {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend rows supply [list [expr {[$box xMin] + [$box xMax]}] $name $direction supply \
          [[$box getTechLayer] getName] [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
      }
    }
    continue
  }

  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[llength $layers] == 0} {
    fail "pin $name has no shape"
  }
  set bounds [$bterm getBBox]
  set edges [pin_edges $bterm $die]
  if {[llength $edges] != 1} {
    fail "pin $name touches [expr {[llength $edges] ? [join $edges " and "] : "no edge"}] of the die"
  }
  set edge [lindex $edges 0]
  set x [expr {[$bounds xMin] + [$bounds xMax]}]
  set y [expr {[$bounds yMin] + [$bounds yMax]}]
  dict lappend rows $edge [list [expr {$edge in {west east} ? $y : $x}] $name $direction $edge \
    [join [lsort -unique $layers] " "] $x $y]
}

# centres are kept in half database units until printed
set table {}
foreach edge {west east north south supply} {
  foreach row [lsort -integer -index 0 [dict get $rows $edge]] {
    lassign $row along name direction edge layer x y
    lappend table [list $name $direction $edge $layer [microns [expr {$x / 2.0}]] [microns [expr {$y / 2.0}]]]
  }
}

set header {name direction edge layer x_um y_um}
if {$output eq ""} {
  set channel stdout
} elseif {[catch {open $output w} channel]} {
  fail "$output not written: $channel"
}
if {[string match *.csv $output]} {
  puts $channel [join $header ,]
  foreach row $table {
    puts $channel [join $row ,]
  }
} else {
  set format "%-24s %-9s %-6s %-5s %9s %9s"
  puts $channel [format $format {*}$header]
  foreach row $table {
    puts $channel [format $format {*}$row]
  }
}
if {$channel ne "stdout"} {
  close $channel
}
puts stderr [format "pin_table: %d rows from %s (die %s x %s um)" [llength $table] $database \
  [microns [$die dx]] [microns [$die dy]]]
