# Hold ECO on the routed database
# The misses are found in a session of their own (flow/eco_find.tcl), since
# extraction drops the router's patches. Each such data pin gets its chain of
# BUFx2 right ahead of it. The fillers are removed, every placed cell is
# locked so that only the new buffers move in legalisation, the nets that
# lost a pin lose their wires and get new global routes, and then every
# signal net is routed again by the detailed router from its global route,
# to no violation or the twentieth pass as in the route stage
# (-droute_end_iter counts from 0 and includes its last pass). The rows are
# filled again, and the timing of the result is reported in a last session of
# its own, after the database is written.
set eco_dir [file dirname [info script]]
proc eco_session {mode input} {
  set ::env(ECO_FIND) $mode
  set ::env(ECO_INPUT) $input
  exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join $::eco_dir eco_find.tcl] >@ stdout 2>@ stderr
}
eco_session find final.odb

source [file join $eco_dir corners.tcl]
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source [file join $eco_dir constraints.tcl]
source [file join $eco_dir write_layout.tcl]
set_propagated_clock [all_clocks]
source $::env(FLOW_BUILD)/eco_misses.tcl

# On a database that the route stage left with violations, the router's
# first pass works the whole die again: in run 8 it took 36 minutes and left
# 8,181 violations against 5,195. The misses are then listed and left.
set report [open $::env(REPORTS_DIR)/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {[llength $misses] && $violations} {
  puts "eco: [expr {[llength $misses] / 2}] pins left unmended, since the routed database has $violations router violations"
  set misses {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
if {[llength $misses]} {
  remove_fillers
  estimate_parasitics -placement
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  # the nets that lose a pin to a new buffer; the buffers' own nets are new
  set touched {}
  foreach {name count} $misses {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
    lappend touched [$iterm getNet]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # With the untouched nets' wires kept, the router stopped with DRT-1231 on
  # a pin of an untouched net in its first pass, with or without the nets of
  # the cells beside the new buffers routed again (run 21). Every signal wire
  # is therefore routed again from its global route.
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 19 -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.rpt]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 19 -verbose 1
  }
  filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
}
puts "eco: $added buffers"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_placement -verbose
global_connect
write_layout eco eco

eco_session report eco.odb
