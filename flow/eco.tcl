# ECO on the routed database
# Each round extracts the latest database, repairs setup, slew, capacitance
# and hold on those parasitics, and routes the changed nets again, along with
# the nets whose old wires would stop the router. Other wires move only where
# the router mends its own violations. The stage ends on a clean round, after
# its last round, or on a round that leaves no fewer misses or more negative
# slack than the one before, whose database is then kept.
set eco_dir [file dirname [info script]]
proc eco_session {mode input round args} {
  set ::env(ECO_FIND) $mode
  set ::env(ECO_INPUT) $input
  set ::env(ECO_ROUND) $round
  foreach {name value} $args {
    set ::env($name) $value
  }
  set start [clock seconds]
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_dir eco_find.tcl] >@ stdout 2>@ stderr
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

eco_session measure final.odb 0
source $::env(FLOW_BUILD)/eco_figures.tcl
set best final.odb
set best_round 0

# On a database that the route stage left with many violations, the
# router's first pass works the whole die again: in run 8 it took 36 minutes
# and left 8,181 violations against 5,195. Such a database is measured and
# left. A few violations, such as the few dozen that run 27's route stage
# stalled at in its last passes, are mended along with the ECO's own, and a
# round is kept only if its route leaves no more than it started from.
set violations [eco_violations $::env(REPORTS_DIR)/route_drc.rpt]
set rounds [expr {$violations > 200 ? 0 : $::env(ECO_ROUNDS)}]
if {!$rounds} {
  puts "eco: no repair, since the routed database has $violations router violations"
}

for {set round 1} {$round <= $rounds && ([eco_misses $figures] || $violations)} {incr round} {
  eco_session repair $best $round ECO_SPEF eco_$best_round.spef ECO_OUTPUT eco_$round.odb
  set round_violations [eco_violations $::env(REPORTS_DIR)/eco_${round}_drc.rpt]
  if {$round_violations > $violations} {
    puts "eco: round $round left $round_violations router violations against $violations, round $best_round is kept"
    break
  }
  set misses [eco_misses $figures]
  set total [eco_total $figures]
  eco_session measure eco_$round.odb $round
  source $::env(FLOW_BUILD)/eco_figures.tcl
  if {[eco_misses $figures] > $misses || ([eco_misses $figures] == $misses && $round_violations == $violations) ||
      [eco_total $figures] < $total} {
    puts [format "eco: round %d leaves %d misses, %d router violations and %.1f ps against %d, %d and %.1f ps, round %d is kept" \
      $round [eco_misses $figures] $round_violations [eco_total $figures] $misses $violations $total $best_round]
    break
  }
  set best eco_$round.odb
  set best_round $round
  set violations $round_violations
}
puts "eco: round $best_round is the result"

read_db $::env(FLOW_BUILD)/$best
source [file join $eco_dir write_layout.tcl]
write_layout eco eco
file copy -force $::env(FLOW_BUILD)/eco_$best_round.spef $::env(FLOW_BUILD)/eco.spef
