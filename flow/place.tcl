source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/global.odb
source [file join [file dirname [info script]] constraints.tcl]
estimate_parasitics -placement

# repair
repair_design -verbose
repair_timing -setup -verbose -setup_margin 0 -repair_tns 100

# legalise
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_wns
report_tns
global_connect
write_db $::env(FLOW_BUILD)/placed.odb
