#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
SCAN_ENABLE_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

# Paths from scan_enable in shift mode, with the shift SDC as sign-off reads
# it, at one corner: the worst setup and hold slack over the scan enable and
# clock gate test enable pins, and the settle time that the setup slack
# leaves, that is the period less the input budget and the slack. It reports
# figures for the integration notes; sign-off's slack check judges the paths.

set sdc [file join [file dirname [info script]] .. constraints shift.sdc]
source [file join [file dirname [info script]] timing_session.tcl]
set corner [timing_session scan_enable_timing $::env(SCAN_ENABLE_ARGS) $sdc]

# the budget and the period as the SDC gives them
set port [get_ports scan_enable]
if {[llength $port] != 1} {
  puts stderr "scan_enable_timing: no port scan_enable"
  exit 1
}
set period [get_property [get_clocks scan_clk] period]
set budget ""
set sdc_file [open $sdc]
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^set_input_delay .*-max\s+(\S+)\s+\$inputs} $line -> value]} {
    set budget $value
  }
}
close $sdc_file
if {![string is double -strict $budget] || ![string is double -strict $period]} {
  puts stderr "scan_enable_timing: no input budget or period in $sdc"
  exit 1
}

# one path to each endpoint, the worst first, for each kind of check
set figures {}
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set scan_enables 0
  set test_enables 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SE"} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr test_enables
    } else {
      incr scan_enables
    }
  }
  if {$scan_enables == 0 || $test_enables == 0} {
    puts stderr "scan_enable_timing: $kind paths reach $scan_enables scan enables and $test_enables test enables"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    puts stderr "scan_enable_timing: $kind slack is $slack"
    exit 1
  }
  dict set figures $kind $slack
  puts [format "scan_enable: %s at %s: %d paths, %d to scan enables and %d to clock gate test enables" \
    $kind $corner [llength $paths] $scan_enables $test_enables]
  report_checks -from $port -path_delay $delay -format full_clock_expanded -digits 1
}
set settle [expr {$period - $budget - [dict get $figures setup]}]
puts [format "FIGURE scan_enable_setup_slack_ps_%s %.1f" $corner [dict get $figures setup]]
puts [format "FIGURE scan_enable_hold_slack_ps_%s %.1f" $corner [dict get $figures hold]]
puts [format "FIGURE scan_enable_settle_ps_%s %.1f" $corner $settle]
