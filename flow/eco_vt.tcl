# Vt round of the ECO: every repair is a swap between the LVT, RVT and SLVT
# masters of one layout, so no wire moves and the extracted parasitics of
# the round before stay those of the result. Sourced by eco_find.tcl with
# the database, the constraints and the round's SPEF loaded.
#
# Order: the clock tree's buffers (skew and port registers) in a session of
# their own, then setup, slew and hold on the new clock, and setup again for
# what the hold step took.

set block [ord::get_db_block]
set db [ord::get_db]

# the flavours from slow to fast, by their master's suffix
set vt_order {R L SL}

proc vt_of {name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    return $flavour
  }
  return ""
}

# The master of the next flavour in the direction given (1 faster, -1
# slower) with the same layout, or "" where there is none or SLVT is full.
proc vt_next {inst step} {
  set name [[$inst getMaster] getName]
  set flavour [vt_of $name]
  if {$flavour eq ""} {
    return ""
  }
  set index [expr {[lsearch -exact $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return ""
  }
  set flavour [lindex $::vt_order $index]
  if {$flavour eq "SL" && $::vt_slvt_full} {
    return ""
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavour" other
  if {[$::db findMaster $other] eq "NULL" || ![eco_same_layout $name $other]} {
    return ""
  }
  return $other
}

set vt_slvt_limit 32.0
set vt_slvt_margin 1.0
proc vt_update_share {} {
  lassign [eco_slvt_share] slvt cells
  set ::vt_slvt_full [expr {100.0 * $slvt / $cells >= $::vt_slvt_limit - $::vt_slvt_margin}]
}
vt_update_share


# The pins of each path found, taken before any other query, since a query
# that times the design again frees the paths that find_timing_paths gave.
# The timer lists a path's pins from its endpoint back; they are returned
# from the start.
proc vt_paths {args} {
  set paths {}
  foreach path_end [find_timing_paths {*}$args] {
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    if {[lindex $pins 0] eq [get_full_name [$path_end pin]]} {
      set pins [lreverse $pins]
    }
    if {[lindex $pins end] ne [get_full_name [$path_end pin]]} {
      error "eco vt: a path's pins neither begin nor end at its endpoint [get_full_name [$path_end pin]]"
    }
    lappend paths [list [$path_end slack] $pins]
  }
  return $paths
}


# the database instance of a cell named as the timer names it
proc vt_inst {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {$cell eq ""} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

# Slacks that the timer reports, and the limits of find_timing_paths, are
# in the constraints' time unit (ps here); clock latencies are in seconds.
proc ps {value} {
  return [sta::time_sta_ui [expr {$value * 1e-12}]]
}

set vt_swaps {}
proc vt_swap {inst master why} {
  set from [[$inst getMaster] getName]
  replace_cell [$inst getName] $master
  dict lappend ::vt_swaps $why [list [$inst getName] $from $master]
  if {[string match *_SL $master]} {
    vt_update_share
  }
}

proc vt_count {why} {
  if {[dict exists $::vt_swaps $why]} {
    return [llength [dict get $::vt_swaps $why]]
  }
  return 0
}

proc vt_report {step} {
  foreach corner {slow fast} {
    lassign [eco_slack $corner max] setup setup_ends setup_total
    lassign [eco_slack $corner min] hold hold_ends hold_total
    puts [format "eco vt %s %s: setup %+.1f ps, %d ends; hold %+.1f ps, %d ends; %d slew misses" $step $corner \
      $setup $setup_ends $hold $hold_ends [llength [eco_limit_misses $corner max_slew $::env(REPORTS_DIR)/eco_vt_$corner.rpt]]]
  }
}

vt_report start

# clock tree
# Each buffer and inverter of the tree knows the registers and macro clock
# pins below it. Where every sink below a buffer is late against the mean of
# the registers by more than the step one swap can make, the buffer is
# swapped to a faster flavour, and where every one is early, to a slower
# one; the highest such buffer on each branch goes first, and the tree is
# timed again after each pass. Clock gates and the tree's root stay.
proc vt_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV)} $master] && [vt_of $master] ne ""}]
}

proc vt_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# sinks (clock pin names) below each tree cell, from the root net down, and
# the nearest tree cell above each one
proc vt_sinks_below {net parent} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set inst [$iterm getInst]
    set out [vt_output_net $inst]
    set master [[$inst getMaster] getName]
    if {$out ne "NULL" && ([vt_tree_cell $inst] || [string match ICG* $master])} {
      if {[vt_tree_cell $inst]} {
        set below [vt_sinks_below $out $inst]
        dict set ::vt_below $inst $below
        dict set ::vt_parent $inst $parent
      } else {
        set below [vt_sinks_below $out $parent]
      }
      lappend sinks {*}$below
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# latency of each sink at each corner, the midpoint of early and late, and
# the mean of the flops at each corner (macros left out, as the port
# budgets count it)
proc vt_latencies {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [get_full_name $pin] $corners
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        set vertex [lindex [$pin vertices] 0]
        dict set latency [get_full_name $pin] [dict get [::clock_arrival::at_vertex $vertex rise] core_clk]
      }
    }
  }
  return [list $latency $means]
}

proc vt_skew {latency means} {
  set figures {}
  foreach corner [dict keys $means] {
    set values [lmap {pin corners} $latency {dict get $corners $corner}]
    lappend figures $corner [format "%.1f ps (%.1f to %.1f, mean %.1f)" \
      [expr {1e12 * ([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}] \
      [expr {1e12 * [tcl::mathfunc::min {*}$values]}] [expr {1e12 * [tcl::mathfunc::max {*}$values]}] \
      [expr {1e12 * [dict get $means $corner]}]]
  }
  return $figures
}

set root_net [[$block findBTerm clk] getNet]
set vt_below {}
set vt_parent {}
vt_sinks_below $root_net ""
set tree_cells [dict keys $vt_below]
puts "eco vt: [llength $tree_cells] buffers and inverters in the clock tree"

# The clock step and the data steps run in sessions of their own, since
# the port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read: after the clock step a
# session that went on with the first choice read -0.6 ps of setup at SS,
# and a new session on its database -16.8 ps.
set vt_step $::env(ECO_VT_STEP)
proc vt_finish {} {
  foreach why {clock setup slew hold skew} {
    puts "eco vt: [vt_count $why] swaps for $why"
  }
  set out [open $::env(REPORTS_DIR)/eco_vt_swaps_$::vt_step.txt w]
  dict for {why swaps} $::vt_swaps {
    foreach swap $swaps {
      puts $out "$why [join $swap { }]"
    }
  }
  close $out
  write_db $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)
}

if {$vt_step eq "clock"} {
  # A swap moves a clock buffer's delay by up to about 6 ps at the slow corner
  # and 4 ps at the fast one (BUFx12, LVT to RVT or SLVT). A branch is moved
  # towards the mean where some of its sinks lie outside a band of 15 ps
  # (12 ps at the fast corner) around it and the move takes none of them out
  # of the band on the other side.
  set vt_clock_step {slow 6e-12 fast 4e-12}
  set vt_clock_band {slow 15e-12 fast 12e-12}
  for {set pass 1} {$pass <= 12} {incr pass} {
    lassign [vt_latencies] latency means
    puts "eco vt: clock pass $pass, skew [vt_skew $latency $means]"
    set chosen {}
    foreach inst $tree_cells {
      set low {}
      set high {}
      foreach sink [dict get $vt_below $inst] {
        if {![dict exists $latency $sink]} continue
        dict for {corner time} [dict get $latency $sink] {
          set offset [expr {$time - [dict get $means $corner]}]
          dict set low $corner [expr {[dict exists $low $corner] ? min([dict get $low $corner], $offset) : $offset}]
          dict set high $corner [expr {[dict exists $high $corner] ? max([dict get $high $corner], $offset) : $offset}]
        }
      }
      if {![dict size $low]} continue
      set late 1
      set early 1
      foreach corner {slow fast} {
        set step [dict get $vt_clock_step $corner]
        set band [dict get $vt_clock_band $corner]
        set low_offset [dict get $low $corner]
        set high_offset [dict get $high $corner]
        if {$low_offset - $step <= -$band || ($corner eq "slow" ? $high_offset <= $band : $high_offset <= 0)} {
          set late 0
        }
        if {$high_offset + $step >= $band || ($corner eq "slow" ? $low_offset >= -$band : $low_offset >= 0)} {
          set early 0
        }
      }
      if {$late} {
        set master [vt_next $inst 1]
      } elseif {$early} {
        set master [vt_next $inst -1]
      } else {
        continue
      }
      if {$master ne ""} {
        dict set chosen $inst $master
      }
    }
    # only the highest chosen cell of a branch moves in a pass
    set swapped 0
    dict for {inst master} $chosen {
      set covered 0
      for {set up [dict get $vt_parent $inst]} {$up ne ""} {set up [dict get $vt_parent $up]} {
        if {[dict exists $chosen $up]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        vt_swap $inst $master clock
        incr swapped
      }
    }
    if {!$swapped} break
  }
  lassign [vt_latencies] latency means
  set ordered [lsort -real -stride 2 -index {1 1} $latency]
  foreach {pin corners} [concat [lrange $ordered 0 5] [lrange $ordered end-5 end]] {
    set cells {}
    dict for {inst sinks} $vt_below {
      if {[lsearch -exact $sinks $pin] >= 0} {
        lappend cells "[$inst getName]:[vt_of [[$inst getMaster] getName]]"
      }
    }
    puts [format "eco vt: sink %s at %.1f / %.1f ps, tree cells above: %s" $pin \
      [expr {1e12 * [dict get $corners slow]}] [expr {1e12 * [dict get $corners fast]}] $cells]
  }
  puts "eco vt: clock tree, [vt_count clock] swaps, skew [vt_skew $latency $means]"
  vt_report clock
  vt_finish
  return
}

# setup
# The resizer swaps Vt on the worst paths; registers, clock gates and the
# tree stay as they are.
# On each failing path the cells of the data path go to a faster flavour,
# the slowest stages first, a few cells a path in each pass. Registers,
# clock gates, macros and the clock tree stay.
proc vt_setup {margin} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    set chosen {}
    foreach path [vt_paths -scenes slow -path_delay max -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set stages {}
      set previous 0.0
      foreach name [lindex $path 1] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {[string is double -strict $fall] && (![string is double -strict $arrival] || $fall > $arrival)} {
          set arrival $fall
        }
        if {![string is double -strict $arrival]} continue
        if {[get_property $pin direction] eq "output"} {
          lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
      }
      set taken 0
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set name [lindex $stage 0]
        if {[dict exists $chosen $name]} continue
        set inst [vt_inst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] ||
            [dict exists $::vt_below $inst]} continue
        set master [vt_next $inst 1]
        if {$master eq ""} continue
        dict set chosen $name [list $inst $master]
        break
      }
    }
    dict for {name choice} $chosen {
      vt_swap {*}$choice setup
    }
    puts "eco vt: setup pass $pass, [dict size $chosen] cells swapped"
    if {![dict size $chosen]} break
  }
}
set vt_setup_margin [ps 3]
vt_setup $vt_setup_margin
vt_report setup

# slew
# The driver of a net over Liberty's limit at either corner goes to a faster
# flavour, which drives harder, up to SLVT.
proc vt_slew {} {
  set swapped 0
  set drivers {}
  foreach corner {slow fast} {
    foreach name [eco_limit_misses $corner max_slew $::env(REPORTS_DIR)/eco_vt_slew_$corner.rpt] {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  foreach name [dict keys $drivers] {
    set inst [vt_inst $name]
    if {$inst eq "NULL"} continue
    set master [vt_next $inst 1]
    if {$master ne ""} {
      vt_swap $inst $master slew
      incr swapped
    }
  }
  return [list [dict size $drivers] $swapped]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [vt_slew] drivers swapped
  puts "eco vt: slew pass $pass, $drivers drivers of nets over the limit, $swapped swapped"
  if {!$swapped} break
}
vt_report slew

# hold
# On each failing path, the cell of the data path with the largest delay
# that is not yet the slowest flavour and whose worst setup slack leaves room
# goes to a slower flavour, one cell a path in each pass, and the design is
# timed again. The path as the timer gives it starts at the clock's source,
# so the clock tree's cells are left out by name. The margin of 5 ps covers
# run 28's first Vt round, which left +0.2 ps at FF in the flow and -1.7 ps
# at sign-off on one scan input.
set vt_hold_margin [ps 5]
set vt_setup_room [ps 25]
proc vt_hold {} {
  set chosen {}
  foreach corner {fast slow} {
    foreach path [vt_paths -scenes $corner -path_delay min -slack_max $::vt_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      set stages {}
      set previous ""
      foreach name [lindex $path 1] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_min_rise]
        set fall [get_property $pin arrival_min_fall]
        if {[string is double -strict $fall] && (![string is double -strict $arrival] || $fall < $arrival)} {
          set arrival $fall
        }
        if {![string is double -strict $arrival]} continue
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}] $pin]
        }
        set previous $arrival
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        lassign $stage name delay pin
        if {[dict exists $chosen $name]} break
        set inst [vt_inst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] ||
            [dict exists $::vt_below $inst]} continue
        set room [get_property $pin slack_max]
        if {![string is double -strict $room] || $room < $::vt_setup_room} continue
        set master [vt_next $inst -1]
        if {$master eq ""} continue
        dict set chosen $name [list $inst $master]
        break
      }
    }
  }
  dict for {name choice} $chosen {
    vt_swap {*}$choice hold
  }
  return [dict size $chosen]
}
for {set pass 1} {$pass <= 10} {incr pass} {
  set swapped [vt_hold]
  puts "eco vt: hold pass $pass, $swapped cells swapped"
  if {!$swapped} break
}
vt_report hold

# setup again, for what the slower cells took
vt_setup $vt_setup_margin
vt_report setup_again

# useful skew
# Where a setup path still fails with every cell at its fastest flavour (the
# input paths from l2_req_ready into the fill unit's queue registers after
# run 27's clock step, -16.8 ps), the clock of its capture register is made
# later: the lowest buffer above it that has a slower flavour is swapped, if
# every register below that buffer keeps 15 ps of setup on the paths that it
# launches and 10 ps of hold on those that it captures.
set vt_leaf {}
dict for {inst sinks} $vt_below {
  foreach sink $sinks {
    if {![dict exists $vt_leaf $sink] || [llength [dict get $vt_below [dict get $vt_leaf $sink]]] > [llength $sinks]} {
      dict set vt_leaf $sink $inst
    }
  }
}
# "" where the register has that room, else the pin without it
proc vt_room {sink} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [file dirname $sink]]]
  if {$cell eq ""} {
    return "$sink (not found)"
  }
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < [ps 15]} {
        return "[get_full_name $pin] setup [format %.1f $slack]"
      }
    } elseif {$direction eq "input" && ![get_property $pin is_clock]} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < [ps 10]} {
        return "[get_full_name $pin] hold [format %.1f $slack]"
      }
    }
  }
  return ""
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set chosen {}
  foreach path [vt_paths -scenes slow -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set end [lindex $path 1 end]
    set sink [file dirname $end]/CLK
    if {![dict exists $vt_leaf $sink]} {
      if {$pass == 1} {
        puts "eco vt: $end: no clock buffer above $sink"
      }
      continue
    }
    for {set inst [dict get $vt_leaf $sink]} {$inst ne ""} {set inst [dict get $vt_parent $inst]} {
      if {[dict exists $chosen $inst]} break
      set master [vt_next $inst -1]
      if {$master eq ""} continue
      set short ""
      foreach other [dict get $vt_below $inst] {
        set short [vt_room $other]
        if {$short ne ""} break
      }
      if {$short eq ""} {
        dict set chosen $inst $master
      } elseif {$pass == 1} {
        puts "eco vt: $end: [$inst getName] stays, no room at $short"
      }
      break
    }
  }
  dict for {inst master} $chosen {
    vt_swap $inst $master skew
  }
  puts "eco vt: useful skew pass $pass, [dict size $chosen] clock buffers swapped"
  if {![dict size $chosen]} break
}
vt_report final

vt_finish
