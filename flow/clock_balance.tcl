# The tree builder balances the 383 gated branches only coarsely, so each
# branch is balanced afterwards by a chain of delay buffers ahead of its clock
# gate, sized from the measured arrival of its registers at the slow corner.
# Branches that come out late are moved to an earlier tree net nearby.

namespace eval clock_balance {
  variable delay_cell BUFx2_ASAP7_75t_L
  variable leaf_cell BUFx4_ASAP7_75t_L
  variable count 0
}

proc clock_balance::is_tree_cell {inst} {
  return [string match {*BUF*} [[$inst getMaster] getName]]
}

# odb escapes brackets in names and OpenSTA does not
proc clock_balance::name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# flip-flops, not clock gates or macros
proc clock_balance::is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc clock_balance::loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers below a net, through tree buffers but not through clock gates
proc clock_balance::registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        lappend nets [output_net $inst]
      } elseif {[is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# tree nets from the clock port down to the gates, with a driver location
proc clock_balance::trunk_nets {clock_net} {
  set found {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} continue
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      lappend nets $output
      lappend found [list $output $inst]
    }
  }
  return $found
}

# slow-corner arrival at a pin, or nothing where no clock arrives. The
# timing update comes first, since the arrivals are read from the timer's paths.
proc clock_balance::pin_arrival {name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  set corners [lindex [dict values $arrival] 0]
  if {![dict exists $corners slow]} {
    return {}
  }
  return [dict get $corners slow]
}

proc clock_balance::candidates {clock_net} {
  set candidates {}
  foreach pair [trunk_nets $clock_net] {
    lassign $pair net driver
    set arrival [pin_arrival [$driver getName]/Y]
    if {[llength $arrival]} {
      lappend candidates [list $net $driver $arrival]
    }
  }
  return $candidates
}

# slow-corner arrival of every register, by instance name
proc clock_balance::register_arrivals {clock} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners slow]
  }
  return $arrivals
}

proc clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A chain of delay buffers ahead of clock pins on one net. The last buffer
# of a chain that drives registers or a macro is a BUFx4, since a BUFx2 there
# gave clock pin slews up to 126 ps at TT (run 22), and a macro's clock pin
# (about 25 fF) came 40 to 70 ps late on the global routes (run 23).
proc clock_balance::delay_pins {iterms buffers} {
  variable delay_cell
  variable leaf_cell
  variable count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lappend pins [get_pins [pin_name $iterm]]
    set box [$iterm getBBox]
    set x [expr {$x + [$box xMin] / double($dbu) / [llength $iterms]}]
    set y [expr {$y + [$box yMin] / double($dbu) / [llength $iterms]}]
  }
  for {set step 0} {$step < $buffers} {incr step} {
    set strong [expr {[llength $iterms] > 1 || [[[[lindex $iterms 0] getInst] getMaster] isBlock]}]
    set cell [expr {$step == $buffers - 1 && $strong ? $leaf_cell : $delay_cell}]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_delay_$count -net_name clock_delay_net_$count
    incr count
  }
}

proc clock_balance::pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# connections through the timer
proc clock_balance::connect {iterm net} {
  set pin [get_pins [pin_name $iterm]]
  if {[$iterm getNet] ne "NULL"} {
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
  }
  connect_pin [get_full_name [get_nets [$net getName]]] $pin
}

# the tree net within reach of a point whose arrival is latest but not after
# a time
proc clock_balance::earlier_net {candidates x y latest reach} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    if {$arrival > $latest} continue
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    if {![llength $best] || $arrival > [lindex $best 1]} {
      set best [list $net $arrival]
    }
  }
  return $best
}

# the tree net whose driver is nearest a point
proc clock_balance::nearest_net {candidates x y} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net driver arrival
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# Branches are the clock gates with the registers below them, the nets of
# ungated registers and the macros, each with its offset from the target.
# Leaves are the nets that drive registers. A macro is balanced to the
# registers like a clock gate, since the skew target counts macro clock pins
# too. Its 50 ps input hold falls on the address and write paths, which have
# room for hold buffers.
proc clock_balance::branches {clock_net level} {
  set block [ord::get_db_block]
  set branches {}
  set groups {}
  if {$level eq "gates"} {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set registers [registers_below [[$inst findITerm GCLK] getNet]]
        if {[llength $registers]} {
          lappend branches [list [list [$inst findITerm CLK]] [lmap register $registers {name_of $register}] 0.0]
        }
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend branches [list [list [$inst findITerm clk]] {} 0.0]
      }
    }
    set registers [registers_below $clock_net]
  } else {
    set registers {}
    foreach inst [$block getInsts] {
      if {[is_register $inst]} {
        lappend registers $inst
      }
    }
  }
  foreach register $registers {
    set iterm [$register findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $groups {
    lappend branches [list $iterms [lmap iterm $iterms {name_of [$iterm getInst]}] 0.0]
  }
  return $branches
}

proc clock_balance::run {clock clock_net level passes {target {}}} {
  set block [ord::get_db_block]
  set reach [expr {40 * [$block getDbUnitsPerMicron]}]
  set branches [branches $clock_net $level]
  puts "clock balance: [llength $branches] $level"

  # A gate's branch is placed by its latest register and a leaf by its mean,
  # so that the leaves then only need delaying. The target is the 98th
  # percentile of the registers' branches, so that a few late ones don't set
  # it. Late clock gates and macros are moved to an earlier net instead, at
  # most twice, and only while they have no delay chain, which a move would
  # leave without a load. The wire to the new net can make a branch late
  # again, which the second move mends.
  # A leaf's last buffer drives all its registers, so a leaf starts slower.
  set delay [expr {$level eq "gates" ? 17e-12 : 25e-12}]
  set candidates {}
  set previous {}
  set delayed {}
  set moved_count {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    dict set moved_count $index 0
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals [register_arrivals $clock]
    set positions {}
    set registered {}
    foreach branch $branches {
      lassign $branch iterms names
      if {![llength $names]} {
        lappend positions [pin_arrival [pin_name [lindex $iterms 0]]]
        continue
      }
      set values [lmap name $names {dict get $arrivals $name}]
      lappend positions [expr {$level eq "gates" ? [tcl::mathfunc::max {*}$values] : [mean $values]}]
      lappend registered [lindex $positions end]
    }
    if {![llength $target]} {
      set sorted [lsort -real $registered]
      set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
    }
    if {![llength $candidates]} {
      set candidates [candidates $clock_net]
    }

    # Delay of one buffer, measured once on the first chains. A leaf's first
    # buffer drives all its registers and is the slowest in its chain, so a
    # later pass rather delays too little than too much.
    set steps {}
    foreach index [dict keys $previous] {
      lassign [dict get $previous $index] before buffers
      lappend steps [expr {([lindex $positions $index] - $before) / $buffers}]
    }
    if {$pass == 1 && [llength $steps] >= 10} {
      set delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }

    set previous {}
    set added 0
    set moves {}
    set spread {}
    set index 0
    foreach branch $branches position $positions {
      lassign $branch iterms names offset
      lappend spread [expr {$position - $target - $offset}]
      set early [expr {$target + $offset - $position}]
      if {$early > 0.7 * $delay} {
        set buffers [expr {max(1, int($early / $delay + ($pass ? 0.3 : 0.0)))}]
        delay_pins $iterms $buffers
        dict set previous $index [list $position $buffers]
        dict set delayed $index 1
        incr added $buffers
      } elseif {$level eq "gates" && $early < -10e-12 && [llength $iterms] == 1 && ![dict exists $delayed $index]
                && [dict get $moved_count $index] < 2} {
        set iterm [lindex $iterms 0]
        set box [$iterm getBBox]
        set arrival [pin_arrival [pin_name $iterm]]
        set best {}
        if {[llength $arrival]} {
          set best [earlier_net $candidates [$box xMin] [$box yMin] [expr {$arrival + $early}] $reach]
        }
        if {[llength $best]} {
          lappend moves $iterm [lindex $best 0]
          dict incr moved_count $index
        }
      }
      incr index
    }

    # moves after the chains, since insert_buffer after a connection stops
    # with EST-0104 until the parasitics are estimated again
    foreach {iterm net} $moves {
      connect $iterm $net
    }
    set moved [expr {[llength $moves] / 2}]
    puts [format "clock balance: $level pass %d, target %.1f ps, buffer %.1f ps, branches %+.1f to %+.1f ps, %d buffers added, %d moved" \
      $pass [expr {$target * 1e12}] [expr {$delay * 1e12}] [expr {[tcl::mathfunc::min {*}$spread] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$spread] * 1e12}] $added $moved]
    if {!$added && !$moved} break
  }
  return $target
}
