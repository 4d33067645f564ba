# ECO on the routed database
# The supply via stacks that the route stage's violations name are taken
# out, and the database is extracted and measured. A Vt round then swaps
# masters between the flavours of one layout (clock tree balance, setup,
# slew, hold) and routes nothing. Routed rounds follow while misses are
# left: each extracts the latest database, repairs setup, slew, capacitance
# and hold on those parasitics, and routes the changed nets, while every
# other net, those of the route stage's violations included, keeps its
# wires. The stage ends on a clean round, after its last round, or
# on a round that is not kept (more misses, no fewer misses or violations,
# or a worst slack more than 2 ps worse), whose predecessor is kept. A last
# session routes the nets of the violations that stand between signal wires.
set eco_dir [file dirname [info script]]
proc eco_script {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_dir $script] >@ stdout 2>@ stderr
}
proc eco_session {mode input round args} {
  set start [clock seconds]
  eco_script eco_find.tcl ECO_FIND $mode ECO_INPUT $input ECO_ROUND $round {*}$args
  puts "eco: $mode session of round $round, [expr {([clock seconds] - $start + 30) / 60}] min"
}

# negative slack summed over the failing endpoints, setup and hold at both corners, in ps
proc eco_total {figures} {
  set total 0.0
  foreach corner {slow fast} {
    foreach key {setup_total hold_total} {
      set total [expr {$total + [dict get $figures $corner $key]}]
    }
  }
  return $total
}

# the most that a worst setup or hold slack below zero lost from one set of
# figures to the next, in ps
proc eco_loss {before after} {
  set loss 0.0
  foreach corner {slow fast} {
    foreach key {setup hold} {
      set was [expr {min(0.0, [dict get $before $corner $key])}]
      set now [expr {min(0.0, [dict get $after $corner $key])}]
      set loss [expr {max($loss, $was - $now)}]
    }
  }
  return $loss
}

# failing endpoints and pins over a limit, at both corners
proc eco_misses {figures} {
  set misses 0
  foreach corner {slow fast} {
    foreach key {setup_ends hold_ends slew cap} {
      incr misses [dict get $figures $corner $key]
    }
  }
  return $misses
}

proc eco_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# the signal nets that a report's violations name
proc eco_signal_nets {report} {
  set file [open $report]
  set names {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        if {$name ni {VDD VSS} && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return $names
}

# shorts among them, which LVS sees as well
proc eco_shorts {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type: (Cut )?Short$} [read $file]]
  close $file
  return $count
}

# supply via stacks at the route stage's violations
# (flow/eco_supply.tcl), which also writes the route stage's violations
# that stand once those stacks are gone
eco_script eco_supply.tcl ECO_INPUT final.odb ECO_OUTPUT eco_supply.odb \
  ECO_DRC $::env(REPORTS_DIR)/route_drc.rpt ECO_REPORT eco_supply_drc.rpt

eco_session measure eco_supply.odb 0
source $::env(FLOW_BUILD)/eco_figures.tcl
set best eco_supply.odb
set best_round 0
set best_drc $::env(REPORTS_DIR)/eco_supply_drc.rpt

# The Vt round swaps masters of one layout and routes nothing; it is kept
# if it leaves fewer misses, or as many and less negative slack.
if {[eco_misses $figures]} {
  set misses [eco_misses $figures]
  set total [eco_total $figures]
  eco_session vt eco_supply.odb vt ECO_SPEF eco_0.spef ECO_OUTPUT eco_vt_clock.odb ECO_VT_STEP clock
  eco_session vt eco_vt_clock.odb vt ECO_SPEF eco_0.spef ECO_OUTPUT eco_vt.odb ECO_VT_STEP data
  eco_session measure eco_vt.odb vt
  set before $figures
  source $::env(FLOW_BUILD)/eco_figures.tcl
  if {[eco_misses $figures] < $misses || ([eco_misses $figures] == $misses && [eco_total $figures] > $total)} {
    set best eco_vt.odb
    set best_round vt
  } else {
    puts [format "eco: the Vt round leaves %d misses and %.1f ps against %d and %.1f ps, the routed database is kept" \
      [eco_misses $figures] [eco_total $figures] $misses $total]
    set figures $before
  }
}

# On a database that the route stage left with many violations, the
# router's first pass works the whole die again: in run 8 it took 36 minutes
# and left 8,181 violations against 5,195. Such a database is measured and
# left. A routed round leaves the nets of the route stage's violations as
# they are (see eco_find.tcl), so a round runs only while there are misses
# to repair: with none, it would route nothing and mend nothing. A round is
# kept only if its route leaves no more violations than it started from.
set violations [eco_violations $best_drc]
set rounds [expr {$violations > 200 ? 0 : $::env(ECO_ROUNDS)}]
if {!$rounds} {
  puts "eco: no repair, since the routed database has $violations router violations"
}

for {set round 1} {$round <= $rounds && [eco_misses $figures]} {incr round} {
  if {[catch {eco_session repair $best $round ECO_SPEF eco_$best_round.spef ECO_OUTPUT eco_$round.odb} message]} {
    puts "eco: round $round stopped ([lindex [split $message \n] 0]), round $best_round is kept"
    break
  }
  set round_violations [eco_violations $::env(REPORTS_DIR)/eco_${round}_drc.rpt]
  # In run 28 a round's route left 7 shorts where the route stage had left
  # none, and sign-off's LVS found 4 of them: such a round is not kept.
  set round_shorts [eco_shorts $::env(REPORTS_DIR)/eco_${round}_drc.rpt]
  if {$round_shorts > [eco_shorts $best_drc]} {
    puts "eco: round $round left $round_shorts shorts against [eco_shorts $best_drc], round $best_round is kept"
    break
  }
  set misses [eco_misses $figures]
  set total [eco_total $figures]
  set previous $figures
  eco_session measure eco_$round.odb $round
  source $::env(FLOW_BUILD)/eco_figures.tcl
  # A round is kept if it leaves fewer misses and router violations together
  # and takes no more than 2 ps from a worst slack.
  if {[eco_misses $figures] + $round_violations >= $misses + $violations || [eco_loss $previous $figures] > 2.0} {
    puts [format "eco: round %d leaves %d misses, %d router violations and %.1f ps against %d, %d and %.1f ps, and takes up to %.1f ps of a worst slack; round %s is kept" \
      $round [eco_misses $figures] $round_violations [eco_total $figures] $misses $violations $total \
      [eco_loss $previous $figures] $best_round]
    set figures $previous
    break
  }
  set best eco_$round.odb
  set best_round $round
  set best_drc $::env(REPORTS_DIR)/eco_${round}_drc.rpt
  set violations $round_violations
}

# The violations that stand get sessions of their own (flow/eco_violations.tcl):
# the first routes the signal nets that they name; where its router then
# leaves violations on other nets, the next starts again from the same
# database with those nets added, up to three sessions. A session is kept
# on fewer violations, no more shorts and no more misses, within 2 ps of
# every worst slack. stem names the sessions' databases, reports and
# parasitics; args are further settings of eco_violations.tcl.
proc eco_violation_sessions {stem args} {
  global best best_round best_drc figures
  set standing [eco_violations $best_drc]
  set names [eco_signal_nets $best_drc]
  if {!($standing > 0 && $standing <= 20 && [llength $names])} {
    return
  }
  set input $best
  set input_drc $best_drc
  for {set session 1} {$session <= 3} {incr session} {
    set report $::env(REPORTS_DIR)/eco_${stem}_${session}_drc.rpt
    set start [clock seconds]
    if {[catch {eco_script eco_violations.tcl ECO_INPUT $input ECO_OUTPUT eco_${stem}_$session.odb \
          ECO_NETS $names ECO_REPORT [file tail $report] {*}[string map [list @DRC@ $input_drc] $args]} message]} {
      puts "eco: $stem session $session stopped ([lindex [split $message \n] 0]), round $best_round is kept"
      break
    }
    set left [eco_violations $report]
    puts "eco: $stem session $session routed [llength $names] nets and left $left violations and [eco_shorts $report] shorts against $standing and [eco_shorts $best_drc], [expr {([clock seconds] - $start + 30) / 60}] min"
    if {$left < $standing && [eco_shorts $report] <= [eco_shorts $best_drc]} {
      set previous $figures
      eco_session measure eco_${stem}_$session.odb $stem
      source $::env(FLOW_BUILD)/eco_figures.tcl
      if {[eco_misses $figures] > [eco_misses $previous] || [eco_loss $previous $figures] > 2.0} {
        puts [format "eco: %s session %d leaves %d misses against %d and takes up to %.1f ps of a worst slack, round %s is kept" \
          $stem $session [eco_misses $figures] [eco_misses $previous] [eco_loss $previous $figures] $best_round]
        set figures $previous
      } else {
        set best eco_${stem}_$session.odb
        set best_round $stem
        set best_drc $report
      }
      break
    }
    set more [lmap name [eco_signal_nets $report] {expr {$name in $names ? [continue] : $name}}]
    if {![llength $more]} {
      puts "eco: $stem session $session named no other net, round $best_round is kept"
      break
    }
    lappend names {*}$more
  }
}
eco_violation_sessions nets

# A spacing violation between a supply net and a signal net that stands at
# a kept supply via stack (flow/eco_supply.tcl) gets sessions of the same
# kind, in which a routing obstruction over the marker keeps the router's
# wires off the stack's pad (flow/eco_violations.tcl, ECO_KEEPOUT_DRC).
proc eco_supply_signal {report} {
  set file [open $report]
  set count 0
  set sources {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    if {[regexp {on Layer (M2|M3|M4)$} [string trim $line]] && [regexp {net:(VDD|VSS)\y} $sources] &&
        [regexp {net:(?!VDD\y|VSS\y)\S+} $sources]} {
      incr count
    }
  }
  close $file
  return $count
}
if {[eco_supply_signal $best_drc]} {
  eco_violation_sessions keepout ECO_KEEPOUT_DRC @DRC@
}
puts "eco: round $best_round is the result"

read_db $::env(FLOW_BUILD)/$best
source [file join $eco_dir write_layout.tcl]
write_layout eco eco
file copy -force $::env(FLOW_BUILD)/eco_$best_round.spef $::env(FLOW_BUILD)/eco.spef
