# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/eco.odb
set out $::env(FLOW_BUILD)/handoff
read_spef $out/cluster_icache.spef
set ::clock_tree_built 1
read_sdc $out/cluster_icache.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name cluster_icache_$corner -cell_name cluster_icache $out/cluster_icache_$corner.lib
