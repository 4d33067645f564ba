# Parasitics of the routed wires by the platform's OpenRCX rules, one set for
# both corners, as the kit has one set of extraction rules.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(FLOW_BUILD)/eco.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_report {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  clock_report core_clk
}
