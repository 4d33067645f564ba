source [file join [file dirname [info script]] scan_trace.tcl]

# A routed stage's database, DEF and netlist, and its scan chains traced again
proc write_layout {stage stem} {
  write_db $::env(FLOW_BUILD)/$stem.odb
  write_def $::env(FLOW_BUILD)/$stem.def
  write_verilog $::env(FLOW_BUILD)/$stem.v
  set lengths [scan_trace [ord::get_db_block] 8 $::env(FLOW_BUILD)/scan_chains.txt]
  puts "$stage: scan chains of [join $lengths { }]"
}
