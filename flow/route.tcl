source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] write_layout.tcl]

# detailed route
# With the tree builder's double-spacing rule on the clock nets (runs 8 to
# 18) a pass took 40 to 65 minutes and three passes left over 5,000
# violations, so the router stopped after its third. Without the rule (run
# 20, on 8 threads) it reached no violation in six passes and 26 minutes
# (20,559, 2,887, 2,287, 105, 13, 0). The router now stops at no violation
# or after its twentieth pass (-droute_end_iter counts from 0 and includes
# its last pass); what is left then stands as routing misses in sign-off.
set route_passes 19
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -output_maze $::env(FLOW_BUILD)/maze.log \
  -droute_end_iter $route_passes -verbose 1
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_route.rpt]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -droute_end_iter $route_passes -verbose 1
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

write_layout route final
