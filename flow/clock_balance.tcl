# The tree builder balances the 383 gated branches only coarsely, so each
# branch is balanced afterwards by a chain of delay buffers ahead of its clock
# gate, sized from the measured arrival of its registers at the slow corner.
# Branches that come out late are moved to an earlier tree net nearby.

namespace eval clock_balance {
  variable delay_cell BUFx2_ASAP7_75t_L
  variable count 0
}

proc clock_balance::is_tree_cell {inst} {
  return [string match {*BUF*} [[$inst getMaster] getName]]
}

# odb escapes brackets in names and OpenSTA does not
proc clock_balance::name_of {inst} {
  return [string map {\\ {}} [$inst getName]]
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
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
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

# a chain of delay buffers ahead of clock pins on one net
proc clock_balance::delay_pins {iterms buffers} {
  variable delay_cell
  variable count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x / double($dbu) / [llength $iterms]}]
    set y [expr {$y + $inst_y / double($dbu) / [llength $iterms]}]
  }
  for {set step 0} {$step < $buffers} {incr step} {
    insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_delay_$count -net_name clock_delay_net_$count
    incr count
  }
}

# the tree net near a point whose arrival is latest but not after a time,
# within a reach that doubles until one is found
proc clock_balance::earlier_net {candidates x y latest reach} {
  for {set tries 0} {$tries < 4} {incr tries} {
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
    if {[llength $best]} {
      return $best
    }
    set reach [expr {2 * $reach}]
  }
  return {}
}

# Branches are the clock gates with the registers below them, and the nets of
# ungated registers. Leaves are the nets that drive registers.
proc clock_balance::branches {clock_net level} {
  set block [ord::get_db_block]
  set branches {}
  set groups {}
  if {$level eq "gates"} {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set registers [registers_below [[$inst findITerm GCLK] getNet]]
        if {[llength $registers]} {
          lappend branches [list [list [$inst findITerm CLK]] [lmap register $registers {name_of $register}]]
        }
      }
    }
    set registers [registers_below $clock_net]
  } else {
    set registers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend registers $inst
      }
    }
  }
  foreach register $registers {
    set iterm [$register findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  dict for {net iterms} $groups {
    lappend branches [list $iterms [lmap iterm $iterms {name_of [$iterm getInst]}]]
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
  # percentile of the branches, so that a few late ones don't set it. Late
  # clock gates are moved instead, but only while they have no delay buffers,
  # which a move would leave without a load.
  # A leaf's last buffer drives all its registers, so a leaf starts slower.
  set delay [expr {$level eq "gates" ? 17e-12 : 25e-12}]
  set delayed {}
  set candidates {}
  set previous {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals [register_arrivals $clock]
    set positions {}
    foreach branch $branches {
      set values [lmap name [lindex $branch 1] {dict get $arrivals $name}]
      lappend positions [expr {$level eq "gates" ? [tcl::mathfunc::max {*}$values] : [mean $values]}]
    }
    if {![llength $target]} {
      set sorted [lsort -real $positions]
      set target [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
    }
    if {![llength $candidates]} {
      set candidates [candidates $clock_net]
    }

    # delay of one buffer, from the branches delayed in the last pass
    set steps {}
    foreach index [dict keys $previous] {
      lassign [dict get $previous $index] before buffers
      lappend steps [expr {([lindex $positions $index] - $before) / $buffers}]
    }
    if {[llength $steps] >= 10} {
      set delay [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }

    set previous {}
    set added 0
    set moved 0
    set spread {}
    set index 0
    foreach branch $branches position $positions {
      lassign $branch iterms
      lappend spread [expr {$position - $target}]
      set early [expr {$target - $position}]
      if {$early > 0.7 * $delay} {
        set buffers [expr {max(1, int($early / $delay + ($pass ? 0.3 : 0.0)))}]
        delay_pins $iterms $buffers
        dict set delayed $index 1
        dict set previous $index [list $position $buffers]
        incr added $buffers
      } elseif {$level eq "gates" && $early < -10e-12 && [llength $iterms] == 1 && ![dict exists $delayed $index]} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        set arrival [pin_arrival [$inst getName]/CLK]
        set best {}
        if {[llength $arrival]} {
          set best [earlier_net $candidates {*}[$inst getLocation] [expr {$arrival + $early}] $reach]
        }
        if {[llength $best]} {
          $iterm disconnect
          $iterm connect [lindex $best 0]
          incr moved
        }
      }
      incr index
    }
    puts [format "clock balance: $level pass %d, target %.1f ps, buffer %.1f ps, branches %+.1f to %+.1f ps, %d buffers added, %d moved" \
      $pass [expr {$target * 1e12}] [expr {$delay * 1e12}] [expr {[tcl::mathfunc::min {*}$spread] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$spread] * 1e12}] $added $moved]
    if {!$added && !$moved} break
  }
  return $target
}
