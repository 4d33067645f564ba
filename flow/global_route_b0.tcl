# B0 may change A0's netlist only by sizing and buffering, so every timing
# repair of A0's global-route stage runs here without pin swaps, gate
# cloning and buffer removal (with them, a B0 trial swapped pins on 22 cells
# and cloned 6).
rename repair_timing repair_timing_a0
proc repair_timing {args} {
  repair_timing_a0 {*}$args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# The tree is balanced again on the first global routes, ahead of the
# stage's first repair. In run 39 the tree stage left 43.0 / 44.2 ps of
# skew (SS / FF) on placement parasitics, and the global routes made it
# 106.4 / 72.0 ps: the registers of six tag and queue entry gates in the
# north band came 20 to 80 ps later than on the placement estimate, two of
# them behind clock nets 21 um across that the global router took round
# congestion in short M4 and M5 steps, and the fill unit's refill data
# registers 33 ps later (run 41). In run 41's trial this step took the
# skew to 79.2 / 62.6 ps, and the stage ended at 82.2 / 63.8 ps with
# setup -24.9 ps (run 39: 109.7 / 73.4 ps and -113.6 ps).
# The balance of the tree stage (flow/clock_balance_b0.tcl) then runs on
# global-route parasitics, one pass at a time, each inside an incremental
# global route, so that the next pass measures the routes of the chains and
# moves of the last. As in flow/scan_hold.tcl, the arrivals are measured on
# global-route parasitics and the buffers inserted on placement parasitics,
# since on global-route parasitics every insert_buffer updates the routes
# of the nets that it changes. A legalisation comes first: insert_buffer
# in an incremental global route places the new buffer with the legaliser,
# which crashed (SIGFPE in pointOffMacro) where it had not run yet in the
# session.
rename repair_design repair_design_a0
proc repair_design {args} {
  if {![info exists ::b0_balanced]} {
    set ::b0_balanced 1
    b0_balance_on_routes
  }
  repair_design_a0 {*}$args
}

proc b0_balance_on_routes {} {
  source [file join $::env(FLOW_ROOT) flow clock_balance_b0.tcl]
  proc clock_balance::register_arrivals {clock} {
    estimate_parasitics -global_routing
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
      dict set arrivals [string map {\\ {}} [get_full_name [$pin instance]]] [dict get $corners slow]
    }
    estimate_parasitics -placement
    return $arrivals
  }
  detailed_placement
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set target {}
  foreach {level passes} {gates 3 leaves 2} {
    for {set pass 0} {$pass < $passes} {incr pass} {
      set count $clock_balance::count
      set moved [b0_connections]
      set edits $::b0_chain_edits
      if {$level eq "gates"} {
        global_route -start_incremental
        set target [b0_shorten_chains core_clk $clock_net $target]
        detailed_placement
        global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_chains_$pass.rpt
      }
      global_route -start_incremental
      set target [clock_balance::run core_clk $clock_net $level 1 $target]
      detailed_placement
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_${level}_$pass.rpt
      if {$clock_balance::count == $count && [b0_connections] eq $moved && $::b0_chain_edits == $edits} break
    }
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  clock_report core_clk
}

# A branch behind one of A0's delay chains that comes late on the global
# routes is not moved (flow/clock_balance_b0.tcl), since the chain would be
# left without a load. Its chain is shortened instead, at the start of each
# gate pass: buffers are removed from the chain's head, as many as leave the
# branch nearest the target by the arrivals along the chain on the global
# routes, and the last buffer, which drives the pins, stays. In run 41 the
# latest branch, 62 ps late, was the fill unit's refill data gate behind
# such a chain. A trial that also moved a chain's head to an earlier tree
# net, where removing buffers was not enough, left 46.0 / 46.8 ps of skew
# against 29.2 / 42.4 ps with one such step ahead of the passes (run 44),
# and its latest gate branch after the last gate pass was 32.2 ps after the
# target, against 13.8 ps. Branches are
# the gate level's (gates, macros and the nets of ungated registers), and
# the target is the balance's own, which the passes keep.
set ::b0_chain_edits 0
proc b0_shorten_chains {clock clock_net target} {
  set arrivals [clock_balance::register_arrivals $clock]
  set branches [clock_balance::branches $clock_net gates]
  set positions {}
  foreach branch $branches {
    lassign $branch iterms names
    if {[llength $names]} {
      lappend positions [tcl::mathfunc::max {*}[lmap name $names {dict get $arrivals $name}]]
    } else {
      lappend positions {}
    }
  }
  if {![llength $target]} {
    set registered [lsort -real [lsearch -all -inline -not -exact $positions {}]]
    set target [lindex $registered [expr {int(0.98 * ([llength $registered] - 1))}]]
  }

  # arrivals along the chains on the global routes, then the edits on
  # placement parasitics as in the passes
  estimate_parasitics -global_routing
  set edits {}
  set heads {}
  foreach branch $branches position $positions {
    lassign $branch iterms names
    if {![llength $names]} {
      set position [clock_balance::pin_arrival [clock_balance::pin_name [lindex $iterms 0]]]
      if {![llength $position]} continue
    }
    set late [expr {$position - $target}]
    if {$late < 10e-12} continue
    set chain [b0_chain [[lindex $iterms 0] getNet]]
    if {![llength $chain] || [dict exists $heads [[lindex $chain 0] getName]]} continue
    dict set heads [[lindex $chain 0] getName] 1
    set head_in [clock_balance::pin_arrival [[lindex $chain 0] getName]/A]
    if {![llength $head_in]} continue
    # drop the first n buffers, as many as leave the branch nearest the
    # target: the delay from the head's input to the output of buffer n-1
    set drop 0
    set left $late
    for {set n 1} {$n < [llength $chain]} {incr n} {
      set out [clock_balance::pin_arrival [[lindex $chain [expr {$n - 1}]] getName]/Y]
      if {![llength $out]} break
      if {abs($late - ($out - $head_in)) < abs($left)} {
        set drop $n
        set left [expr {$late - ($out - $head_in)}]
      }
    }
    lappend edits [list [lrange $chain 0 [expr {$drop - 1}]] [lindex $chain $drop] $late $left [llength $chain]]
  }
  estimate_parasitics -placement
  set removed 0
  foreach edit $edits {
    lassign $edit dropped head late left length
    foreach buffer $dropped {
      b0_remove_buffer $buffer
      incr removed
      incr ::b0_chain_edits
    }
    puts [format "clock balance: chain to %s, %.1f ps late, %d of %d buffers removed, %+.1f ps left" \
      [$head getName] [expr {$late * 1e12}] [llength $dropped] $length [expr {$left * 1e12}]]
  }
  puts [format "clock balance: chains, target %.1f ps, %d late chains, %d buffers removed" \
    [expr {$target * 1e12}] [llength $edits] $removed]
  return $target
}

# the delay chain that drives a net, head first, or nothing where the net's
# driver is not a chain buffer; every buffer but the last drives only the next
proc b0_chain {net} {
  set chain {}
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![llength $driver] || ![string match clock_delay_* [$driver getName]]} break
    if {[llength $chain] && [llength [clock_balance::loads $net]] != 1} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# a buffer out of a chain: its loads move to its input net
proc b0_remove_buffer {buffer} {
  set name [$buffer getName]
  set in [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set out [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out -filter "direction == input"]
  foreach pin $loads {
    disconnect_pin [get_full_name $out] $pin
  }
  disconnect_pin $in [get_pins $name/A]
  delete_instance [get_cells $name]
  delete_net $out
  foreach pin $loads {
    connect_pin $in $pin
  }
}

# the clock pins of the gates and macros with their nets, to see whether a
# pass moved one
proc b0_connections {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend found [[[$inst findITerm CLK] getNet] getName]
    } elseif {[$master isBlock]} {
      lappend found [[[$inst findITerm clk] getNet] getName]
    }
  }
  return $found
}

source [file join [file dirname [info script]] global_route.tcl]
