source $::env(PLATFORM_TCL)
read_db $::env(FLOW_BUILD)/eco.odb
set out $::env(FLOW_BUILD)/handoff
file mkdir $out

write_abstract_lef -bloat_occupied_layers $out/cluster_icache.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/cluster_icache.spef
