# Parasitics of the routed wires by the platform's OpenRCX rules, one set for
# both corners, as the kit has one set of extraction rules.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef $spef
}

proc eco_read_spef {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# share of SLVT among the standard cells, taps and fill left out
proc eco_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# worst slack, failing endpoints and their sum, in ps
proc eco_slack {corner min_max} {
  set worst 0.0
  set ends 0
  set total 0.0
  foreach path_end [find_timing_paths -scenes $corner -path_delay $min_max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr ends
  }
  if {!$ends} {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e12}]
  }
  return [list $worst $ends $total]
}

# pins over a Liberty or SDC limit, read from the timer's own report
proc eco_limit_misses {corner check report} {
  report_check_types -$check -violators -scenes $corner > $report
  set file [open $report]
  set pins [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$)} [read $file]]
  close $file
  return $pins
}

# The figures of one round are printed for the run record and written as a
# dict for the stage's decision whether to go on.
proc eco_figures {round} {
  set figures [dict create round $round]
  set slews {}
  set caps {}
  foreach corner {slow fast} {
    lassign [eco_slack $corner max] setup setup_ends setup_total
    lassign [eco_slack $corner min] hold hold_ends hold_total
    set stem $::env(REPORTS_DIR)/eco_${round}_$corner
    set slew [eco_limit_misses $corner max_slew ${stem}_slew.rpt]
    set cap [eco_limit_misses $corner max_capacitance ${stem}_cap.rpt]
    lappend slews {*}$slew
    lappend caps {*}$cap
    puts [format "eco round %s %s: setup %+.1f ps, %d ends, %.1f ps in all; hold %+.1f ps, %d ends, %.1f ps in all; %d slew and %d capacitance misses" \
      $round $corner $setup $setup_ends $setup_total $hold $hold_ends $hold_total [llength $slew] [llength $cap]]
    dict set figures $corner [dict create setup $setup setup_ends $setup_ends setup_total $setup_total \
      hold $hold hold_ends $hold_ends hold_total $hold_total slew [llength $slew] cap [llength $cap]]
  }
  # The timer counts each pin once over both corners. A report in another
  # layout must not pass as a clean design.
  set slews [llength [lsort -unique $slews]]
  set caps [llength [lsort -unique $caps]]
  if {$slews != [sta::max_slew_violation_count] || $caps != [sta::max_capacitance_violation_count]} {
    error "eco: the limit reports name $slews pins over the slew limit and $caps over the capacitance limit, the timer counts [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
  }
  lassign [eco_slvt_share] slvt cells
  puts [format "eco round %s: SLVT %d of %d cells (%.1f%%)" $round $slvt $cells [expr {100.0 * $slvt / $cells}]]
  dict set figures slvt_pct [expr {100.0 * $slvt / $cells}]
  set out [open $::env(FLOW_BUILD)/eco_figures.tcl w]
  puts $out [list set figures $figures]
  close $out
}
