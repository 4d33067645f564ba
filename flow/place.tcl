source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/global.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] branches.tcl]
branches::fill [ord::get_db_block]
branches::tags [ord::get_db_block]
branches::crossbar_drivers [ord::get_db_block]
estimate_parasitics -placement

# repair
# Global placement keeps none of the resizer's buffers, so the scan enable
# net still drives all 13,800 of its pins from its port buffer here. A fanout
# limit makes the resizer build a tree for it.
set_max_fanout 32 [current_design]
repair_design -verbose
repair_timing -setup -verbose -setup_margin 0 -repair_tns 100

# legalise
# No mirroring, which doesn't repeat from run to run (flow/cts.tcl).
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_wns
report_tns
global_connect
write_db $::env(FLOW_BUILD)/placed.odb
