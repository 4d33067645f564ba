source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/groute.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] write_layout.tcl]

# detailed route
# In run 8 the first pass took 48 minutes on 8 threads and left 30,116
# violations, and each further pass about an hour, so the router stops after
# its third pass (-droute_end_iter counts from 0 and includes its last pass),
# and what is left stands as routing misses in sign-off.
set route_passes 2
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
