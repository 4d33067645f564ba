source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source $::env(FASTROUTE_TCL)

# global route
# Without -allow_congestion the router stops on any overflow that it can't
# clear, so the stage fails there.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
clock_report core_clk

# antennas
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# detailed route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -output_maze $::env(FLOW_BUILD)/maze.log \
  -drc_report_iter_step 5 -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_route.rpt]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# fill
# Decap cells carry M1 obstructions that can meet routed wires, so the rows
# are filled with plain filler cells only. Taps stay where they are.
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect

write_db $::env(FLOW_BUILD)/final.odb
write_def $::env(FLOW_BUILD)/final.def
write_verilog $::env(FLOW_BUILD)/final.v

set lengths [scan_trace [ord::get_db_block] 8 $::env(FLOW_BUILD)/scan_chains.txt]
puts "route: scan chains of [join $lengths { }]"
