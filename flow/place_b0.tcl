source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/global.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# A0's clock tree is in the netlist, so the clock is propagated from here on
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
clock_report core_clk

# repair
# B0 may change A0's netlist only by sizing and buffering, so pin swaps,
# gate cloning and the removal of A0's buffers are left out.
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

# legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_design_area
global_connect
write_db $::env(FLOW_BUILD)/placed.odb
