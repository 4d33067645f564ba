source [file join [file dirname [info script]] libs.tcl]
read_db $::env(REPORT_ODB)
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# constraints
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked objects"
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend failures "power grid $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins not on VDD or VSS"
}

# timing at ss, func with scan_enable free
report_wns
report_tns
set wns [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts [format "timing: wns %.1f ps, tns %.1f ps, %d failing endpoints" $wns $tns [sta::endpoint_violation_count max]]

# The unit is the endpoint's top-level instance, or the startpoint's where the
# path ends at a port.
puts "worst endpoints (slack ps, unit, startpoint, endpoint):"
foreach path_end [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set unit top
  foreach name [list $start $end] {
    if {[string first . $name] > 0} {
      set unit [lindex [split $name .] 0]
    }
  }
  puts [format "  %8.1f  %-10s %s -> %s" [expr {[$path_end slack] * 1e12}] $unit $start $end]
}

# routing estimate, on the placed database only
if {[info exists ::env(REPORT_ROUTE)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "report: constraints, placement and supplies clean"
