source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] write_layout.tcl]
set_propagated_clock [all_clocks]

# Hold ECO on the routed database
# Each round extracts the routed wires, puts a chain of BUFx2 ahead of each
# data pin that misses hold at either corner (one buffer for each 10 ps of
# the miss and margin at the fast corner), routes the changed nets again and
# fills the rows. A pin gets no more buffers than its setup slack at the slow
# corner allows at 25 ps a buffer; what is left is printed and stays a miss.
# Only the new buffers move in legalisation. The rounds stop once no pin is
# left to mend.
set margin 5e-12
set hold_step 10e-12
set setup_step 25e-12
define_process_corner -ext_model_index 0 X

proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_BUILD)/eco.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_report {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  clock_report core_clk
}

# One round, with a detailed route of one pass: on a routed database that
# still has violations each pass takes most of an hour (run 8).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total 0
for {set round 0} {$round < 1} {incr round} {
  eco_extract
  eco_report
  set misses {}
  set short 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      puts "eco: hold miss at port [get_full_name $pin], [format %.1f [expr {[$path_end slack] * 1e12}]] ps, left"
      incr short
      continue
    }
    set count [expr {int(ceil(($margin - [$path_end slack]) / $hold_step))}]
    set room [expr {int(floor(([get_property $pin slack_max] - $margin) / $setup_step))}]
    if {$room < $count} {
      puts "eco: [get_full_name $pin] needs $count buffers, setup allows [expr {max($room, 0)}]"
      incr short
      set count [expr {max($room, 0)}]
    }
    if {$count > 0} {
      lappend misses $pin $count
    }
  }
  puts "eco: round $round, [expr {[llength $misses] / 2}] pins to mend, $short short of room"
  if {![llength $misses]} break

  remove_fillers
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  set touched {}
  set added 0
  foreach {pin count} $misses {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
    lappend touched [[sta::sta_to_db_pin $pin] getNet]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name eco_hold_$total -net_name eco_hold_net_$total
      incr total
      incr added
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  # the nets that lost a pin to a new buffer; the buffers' own nets are new
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  puts "eco: round $round, $added buffers"

  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -droute_end_iter 1 -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco_$round.rpt]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt -droute_end_iter 1 -verbose 1
  }
  filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
}
puts "eco: $total buffers in all"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_placement -verbose
global_connect

eco_extract
eco_report
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_design_area

write_layout eco eco
