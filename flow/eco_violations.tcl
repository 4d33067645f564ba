# Router violations between signal wires, routed again net by net
# The route stage's router left a few violations that its last passes
# could not mend, such as the end-of-line rules between a tag register's
# pin and a passing wire at slice 2's north mouth (run 31). Routing that
# wire's net alone again put it into shorts with two nets beside it; with
# those two as well, the router left none (a trial on run 31's database).
# A session therefore takes the signal nets in ECO_NETS, which eco.tcl
# gathers from the violations that stand and from those of its previous
# session, removes their wires and global routes them and them alone, and
# runs the detailed router. Every other net keeps its wires; clock and
# supply nets are never touched.
source $::env(PLATFORM_TCL)
read_db $::env(FLOW_BUILD)/$::env(ECO_INPUT)
set block [ord::get_db_block]

set nets {}
foreach name $::env(ECO_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_violations: no net $name"
  }
  if {[$net getSigType] ne "SIGNAL"} {
    error "eco_violations: $name is a [$net getSigType] net"
  }
  lappend nets $net
}
if {![llength $nets]} {
  error "eco_violations: no net to route"
}
puts "eco_violations: [llength $nets] nets to route: [lmap net $nets {$net getName}]"

remove_fillers
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
# the detailed router routes every net that has global routes
set chosen [dict create]
foreach net $nets {
  dict set chosen [$net getName] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $chosen [$net getName]]} {
    $net clearGuides
  }
}

set report $::env(REPORTS_DIR)/$::env(ECO_REPORT)
file delete $report
detailed_route -output_drc $report -droute_end_iter 19 -verbose 1
if {![design_is_routed]} {
  error "eco_violations: the design has unrouted nets"
}
# the router writes no report when it leaves no violation
if {![file exists $report]} {
  close [open $report w]
}

filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)
