source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/scan.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, and M5's 19 ohm/um is the closer estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# macros off the tree
# The tree builder would give the macros a tree of their own, far from the
# registers' latency, so their clock pins are hung on the register tree after.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock_net} {
    error "macro [$inst getName] is not clocked by clk"
  }
  $pin disconnect
  lappend macros $inst
}

# trunk, then the tree builder's trees below it
source [file join [file dirname [info script]] clock_trunk.tcl]
set trunk [clock_trunk::build $block $clock_net]
detailed_placement
clock_trunk::fix $trunk
# The tree builder's default rule of double spacing on the upper nets of each
# tree (781 of run 12's 3,848 clock nets) is not used: without it the router's
# first pass left 20,559 violations in 11 minutes on 8 threads (run 20),
# against 32,014 in 45 minutes on 12 threads with it (run 18).
clock_tree_synthesis -apply_ndr none -sink_clustering_enable -balance_levels -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement
clock_trunk::release $trunk

# macros on the register tree
# Each macro's clock pin goes on the latest ungated tree net within 40 um that
# arrives 20 ps or more ahead of the registers' 98th percentile, or on the
# nearest one where none does, and is then balanced with the clock gates. On
# the nearest net the macros' balance chains ran to 6 to 13 buffers (run 24).
# A gated net is never used, since it would stop the macro's clock.
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
set candidates [clock_balance::candidates $clock_net]
set arrivals [lsort -real [dict values [clock_balance::register_arrivals core_clk]]]
set latest [expr {[lindex $arrivals [expr {int(0.98 * ([llength $arrivals] - 1))}]] - 20e-12}]
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
foreach inst $macros {
  set box [[$inst findITerm clk] getBBox]
  set best [clock_balance::earlier_net $candidates [$box xMin] [$box yMin] $latest $reach]
  if {[llength $best]} {
    set net [lindex $best 0]
  } else {
    set net [clock_balance::nearest_net $candidates [$box xMin] [$box yMin]]
  }
  clock_balance::connect [$inst findITerm clk] $net
}

# branch balance
set target [clock_balance::run core_clk $clock_net gates 4]
clock_balance::run core_clk $clock_net leaves 3 $target
detailed_placement
write_db $::env(FLOW_BUILD)/balanced.odb

# scan chains again, leaf by leaf
source [file join [file dirname [info script]] scan_restitch.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
lassign [scan_restitch $block 8 8.64] moved removed
set lengths [scan_trace $block 8 $::env(FLOW_BUILD)/scan_chains.txt]
puts "cts: scan inputs of $moved flops moved, $removed unloaded buffers removed, chains of [join $lengths { }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not balanced"
}

# Port budgets count from the registers' mean arrival once the tree is built,
# so the SDC is read again.
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
clock_report core_clk

# repair at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# scan link hold
# Hold misses on scan links, where a flop's QN drives the next flop's SI with
# little wire between, are mended in bulk (scan_hold.tcl).
source [file join [file dirname [info script]] scan_hold.tcl]
scan_hold -placement scan_hold 0 3
detailed_placement

repair_timing -hold -hold_margin 0 -verbose
detailed_placement
# No mirroring here. The placer's mirroring takes nets of equal wire length
# in the order of their addresses in memory, so the same database came out
# with other cells flipped (runs 21 and 22).
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
clock_report core_clk
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_design_area

global_connect
write_db $::env(FLOW_BUILD)/cts.odb
