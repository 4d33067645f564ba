#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
VARIANT_ARGS="$*" exec openroad -no_init -no_splash -threads 2 -exit "$0"

proc fail {message} {
  puts stderr "variant: $message"
  exit 2
}

set arguments $::env(VARIANT_ARGS)
if {[llength $arguments] != 3} {
  puts stderr "usage: variant.tcl west_moved|north_swapped|layer_changed|pin_removed|pin_off_edge|b0_like <source.odb> <target.odb>"
  exit 2
}
lassign $arguments kind source target
if {![file isfile $source]} {
  fail "$source not found"
}
read_db $source
set block [ord::get_db_block]
set die [$block getDieArea]

proc pins_on {edge} {
  global block die
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bounds [$bterm getBBox]
    switch $edge {
      west { set hit [expr {[$bounds xMin] == [$die xMin]}]; set along [$bounds yMin] }
      north { set hit [expr {[$bounds yMax] == [$die yMax]}]; set along [$bounds xMin] }
    }
    if {$hit} {
      lappend found [list $along $bterm]
    }
  }
  lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Each pin is rebuilt from its own shapes, shifted or on another layer, so
# that nothing else of the pin or its net changes.
proc shift_pin {bterm dx dy {new_layer ""}} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$new_layer ne ""} {
      set layer $new_layer
    }
    odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }
  $bpin setPlacementStatus PLACED
}

proc layer_of {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

switch $kind {
  west_moved {
    # the lowest west pin, two tracks up
    set bterm [lindex [pins_on west] 0]
    set layer [[ord::get_db_tech] findLayer [layer_of $bterm]]
    set grid [[$block findTrackGrid $layer] getGridY]
    set step [expr {2 * ([lindex $grid 1] - [lindex $grid 0])}]
    shift_pin $bterm 0 $step
    puts "variant: [$bterm getName] on [$layer getName] moved up by $step dbu"
  }
  north_swapped {
    # the third and fifth north pins from the west, which share a layer
    set north [pins_on north]
    set first [lindex $north 2]
    set second [lindex $north 4]
    if {[layer_of $first] ne [layer_of $second]} {
      fail "[$first getName] and [$second getName] are on different layers"
    }
    set dx [expr {[[$second getBBox] xMin] - [[$first getBBox] xMin]}]
    shift_pin $first $dx 0
    shift_pin $second [expr {-$dx}] 0
    puts "variant: [$first getName] and [$second getName] swapped, $dx dbu apart"
  }
  layer_changed {
    # the second west and second north pins, in place on the other layer of their edge
    foreach edge {west north} other {{M4 M6} {M5 M7}} {
      set bterm [lindex [pins_on $edge] 1]
      set layer [layer_of $bterm]
      set swapped [lindex [lsearch -inline -all -not $other $layer] 0]
      shift_pin $bterm 0 0 [[ord::get_db_tech] findLayer $swapped]
      puts "variant: [$bterm getName] moved from $layer to $swapped"
    }
  }
  pin_removed {
    # the last south pin from the west
    set south {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getBBox] yMin] == [$die yMin] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend south [list [[$bterm getBBox] xMin] $bterm]
      }
    }
    set bterm [lindex [lsort -integer -index 0 $south] end 1]
    set name [$bterm getName]
    odb::dbBTerm_destroy $bterm
    puts "variant: $name removed"
  }
  pin_off_edge {
    # the lowest west pin, 1 um into the die
    set bterm [lindex [pins_on west] 0]
    shift_pin $bterm 1000 0
    puts "variant: [$bterm getName] moved 1000 dbu east, off the west edge"
  }
  b0_like {
    # The die top comes down by 27 rows and the rows above the new core top
    # go with it. Supply straps are left as they are.
    set strip [expr {27 * 270}]
    set north [pins_on north]
    set top [expr {[$die yMax] - $strip}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $top]
    set removed 0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMax] > $top - 2160} {
        odb::dbRow_destroy $row
        incr removed
      }
    }
    foreach bterm $north {
      shift_pin $bterm 0 [expr {-$strip}]
    }
    puts "variant: die top at $top dbu, $removed rows removed, [llength $north] north pins moved down by $strip dbu"
  }
  default {
    fail "unknown variant $kind"
  }
}

write_db $target
