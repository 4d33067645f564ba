# Most hold misses after the tree are on scan links, where a flop's QN drives
# the next flop's SI with little wire between. They are mended in bulk with a
# chain of BUFx2 ahead of each such SI pin, one buffer for each 10 ps of the
# miss and margin at the fast corner, which the resizer would do one endpoint
# at a time. On the global routes the resizer also stopped improving at
# single scan inputs.
#
# The misses are found with the given parasitics and the buffers inserted on
# placement parasitics, since on global-route parasitics every insert_buffer
# updates the routes of the nets it changes, which took over 25 minutes for
# one pass in run 7.
proc scan_hold {parasitics prefix margin passes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics $parasitics
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {[string match */SI [get_full_name $pin]]} {
        lappend misses $pin [expr {int(ceil(($margin * 1e-12 - [$path_end slack]) / 10e-12))}]
      }
    }
    estimate_parasitics -placement
    set added 0
    foreach {pin count} $misses {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set location [lmap value [$inst getLocation] {expr {$value / double($dbu)}}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
          -location $location -buffer_name ${prefix}_$total -net_name ${prefix}_net_$total
        incr total
        incr added
      }
    }
    puts "$prefix: pass $pass, $added buffers"
    if {!$added} break
  }
  return $total
}
