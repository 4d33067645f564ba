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

# With ECO_KEEPOUT_DRC set, a spacing violation between a supply net and a
# signal net on M2 to M4, at a supply via stack that stays
# (flow/eco_supply.tcl), gets a routing obstruction over the marker, the gap
# between the stack's pad and the wire, before the signal nets are routed
# again. The router keeps its spacing to an obstruction, while it leaves a
# wire on the track beside a supply pad too close (run 37: a tag array
# net's M3 wire 0.015 um from a VSS stack's M3 pad in slice 3's channel, at
# the only stack of its rail, where the net's load pin lies). In trials on
# run 37's database at 12 threads, the marker's obstruction left a short
# with a neighbouring net in a first session and no violation in a second
# with that net added; an obstruction one track pitch wider than the pad on
# both sides put the wires already beside it into violations, and moving
# the cell whose pin lay there only brought another net onto the same track.
proc eco_keepout_markers {block report} {
  set dbu [$block getDbUnitsPerMicron]
  set markers {}
  set file [open $report]
  set sources {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
      set supply [lmap name $names {expr {$name in {VDD VSS} ? $name : [continue]}}]
      if {$layer in {M2 M3 M4} && [llength $supply] && [llength $supply] < [llength $names]} {
        lappend markers [list $supply $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      }
      set sources {}
    }
  }
  close $file
  return $markers
}

if {[info exists ::env(ECO_KEEPOUT_DRC)]} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set obstructions {}
  foreach marker [eco_keepout_markers $block $::env(ECO_KEEPOUT_DRC)] {
    lassign $marker supply layer x0 y0 x1 y1
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    puts [format "eco_violations: obstruction on %s at (%.3f, %.3f) - (%.3f, %.3f) um, beside %s" \
      $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $supply]
  }
  puts "eco_violations: [llength $obstructions] obstructions"
}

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
# The obstructions served the router alone: the database, its DEF and the
# GDS keep none.
if {[info exists obstructions]} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
# the router writes no report when it leaves no violation
if {![file exists $report]} {
  close [open $report w]
}

filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)
