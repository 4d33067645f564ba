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
      global_route -start_incremental
      set target [clock_balance::run core_clk $clock_net $level 1 $target]
      detailed_placement
      global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_${level}_$pass.rpt
      if {$clock_balance::count == $count && [b0_connections] eq $moved} break
    }
  }
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  clock_report core_clk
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
