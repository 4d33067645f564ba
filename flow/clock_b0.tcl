source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/placed.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]
source [file join [file dirname [info script]] scan_order.tcl]

# The tree is A0's, legalised with the other cells, and is not built again,
# since a new tree would replace A0's clock buffers and the leaves that the
# scan chains follow.
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
clock_report core_clk

# Balance again (flow/clock_balance_b0.tcl): the north band's registers
# moved with the lower edge, so their branches arrive otherwise than in A0.
# On A0's tree-stage database of run 37 (run 38) this took B0's skew over
# registers from 42.2 / 43.5 ps to 32.4 / 37.0 ps (SS / FF) at the end of
# this stage with 196 buffers, and it was 69.1 / 45.4 ps at the end of the
# global-route stage.
source [file join [file dirname [info script]] clock_balance_b0.tcl]
set clock_net [[$block findBTerm clk] getNet]
set target [clock_balance::run core_clk $clock_net gates 4]
clock_balance::run core_clk $clock_net leaves 3 $target
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
clock_report core_clk

# repair at both corners
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# scan link hold in bulk, then the resizer's hold repair (flow/cts.tcl)
scan_hold -placement b0_scan_hold 0 3
detailed_placement
repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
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

# scan chains, which must keep A0's order
scan_trace $block 8 $::env(FLOW_BUILD)/scan_chains.txt
scan_order_check $::env(B0_FROM)/scan_chains.txt $::env(FLOW_BUILD)/scan_chains.txt

global_connect
write_db $::env(FLOW_BUILD)/cts.odb
