source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# layer adjustments
# Over the macros M6 is the only horizontal layer, and the read data of every
# slice crosses the macro row there to the return crossbar. M4 to M7 are
# therefore derated less than the platform's flat 25%, and M2 more, where
# pin access needs the room.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# global route
# Without -allow_congestion the router stops on any overflow that it can't
# clear, so the stage fails there. Pin access is computed first: without it
# the same database of run 7 came out of the router with 108.7 ps of skew at
# the slow corner instead of 73.7 ps.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
clock_report core_clk

# repair on global-route parasitics
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

# Margins are the changes measured from the end of this stage to sign-off in
# run 22: setup lost 40.7 ps and hold 11.1 ps on the routed, extracted design.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt

# Scan links are mended in bulk first. In runs 6 and 7, with the chains
# stitched before the tree, the resizer's own hold repair stopped improving at
# single scan inputs and went on for over 1,700 iterations. With the chains
# stitched by clock leaf, run 11 left 136 misses after
# the bulk pass, none on a scan input, mostly refill data behind l2_fill_data,
# and the resizer mended them with 60 buffers in 14 s. With a margin of 10 ps
# it stuck at a scan enable pin at +2.7 ps for over 500 iterations in run 12;
# with the fences and the scan enable tree it took on 1,211 endpoints at a
# margin of 11 ps and went on without sticking (run 23).
# The incremental route starts ahead of the inserts: nets made before it are
# unknown to the router, and legalisation then crashed in addDirtyNet.
source [file join [file dirname [info script]] scan_hold.tcl]
global_route -start_incremental
scan_hold -global_routing scan_hold_groute 8 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 11 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

# antennas
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded
report_checks -path_delay min -scenes fast -format full_clock_expanded
clock_report core_clk
report_design_area

global_connect
write_db $::env(FLOW_BUILD)/groute.odb
write_guides $::env(FLOW_BUILD)/groute.guide
