# Hold misses of the routed database, for flow/eco.tcl. It runs in a session
# of its own, since extract_parasitics drops the router's patches from the
# database in memory. Writes eco_misses.tcl: a list of data pins with the
# number of buffers that each gets.
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/$::env(ECO_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_extract.tcl]
set_propagated_clock [all_clocks]

eco_extract
eco_report
if {$::env(ECO_FIND) eq "report"} {
  report_checks -path_delay max -scenes slow -format full_clock_expanded
  report_checks -path_delay min -scenes fast -format full_clock_expanded
  report_design_area
  exit
}

# A pin gets one buffer for each 10 ps of the miss and margin at the fast
# corner, but no more than its setup slack at the slow corner allows at 25 ps
# a buffer. What is left is printed and stays a miss, as does a hold miss at
# an output port.
set margin 5e-12
set hold_step 10e-12
set setup_step 25e-12
# The path ends are read first: a later query of the timer frees them.
set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend ends [$path_end pin] [$path_end slack]
}
set misses {}
set short 0
foreach {pin slack} $ends {
  set text [format %.1f [expr {$slack * 1e12}]]
  if {[$pin is_top_level_port]} {
    puts "eco: hold miss at port [get_full_name $pin], $text ps, left"
    incr short
    continue
  }
  set count [expr {int(ceil(($margin - $slack) / $hold_step))}]
  # a pin with no setup path has no bound
  set setup [get_property $pin slack_max]
  if {[string is double -strict $setup] && abs($setup) < 1e6} {
    set room [expr {int(floor(($setup * 1e-12 - $margin) / $setup_step))}]
  } else {
    set room $count
  }
  if {$room < $count} {
    puts "eco: [get_full_name $pin] misses hold by $text ps and needs $count buffers, setup allows [expr {max($room, 0)}]"
    incr short
    set count [expr {max($room, 0)}]
  }
  # by the database's name, whose escaped brackets the timer's patterns take
  # as they are
  if {$count > 0} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend misses [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $count
  }
}
puts "eco: [expr {[llength $misses] / 2}] pins to mend, $short short of room"
set out [open $::env(FLOW_BUILD)/eco_misses.tcl w]
puts $out "set misses [list $misses]"
close $out
