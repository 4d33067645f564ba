source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/placed.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] scan_trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# placement order
# Flops are taken in bands of eight rows from the south, west to east in
# even bands and east to west in odd ones, and the snake is cut into equal
# chains.
set band [expr {round(2.16 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($y - $core_bottom) / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $y [$inst getName]]
}
set order [lsort -command {apply {{a b} {
  foreach index {0 1 2} {
    set diff [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$diff} { return $diff }
  }
  return [string compare [lindex $a 3] [lindex $b 3]]
}}} $flops]

set total [llength $order]
set short [expr {$total / $chains}]
set long_chains [expr {$total % $chains}]

# scan inputs
# buffer_ports left the scan inputs bare, since they had no load.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set rows [$block getRows]
set first_row_y [[[lindex $rows 0] getBBox] yMin]
foreach row $rows {
  set first_row_y [expr {min($first_row_y, [[$row getBBox] yMin])}]
}
proc port_buffer {block master port row_y} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set name "scan_input_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [$box xMin] $row_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  return $net
}

# stitch
set start 0
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$short + ($chain < $long_chains)}]
  set net [port_buffer $block $buffer_master "scan_in\[$chain\]" $first_row_y]
  foreach flop [lrange $order $start [expr {$start + $length - 1}]] {
    set inst [$block findInst [lindex $flop 3]]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  incr start $length

  # The RTL ties scan_out low, so the port buffer's input moves from the tie
  # net to the chain's last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a port buffer"
  }
  set input [[$driver getInst] findITerm A]
  lappend tie_nets [$input getNet]
  $input disconnect
  $input connect $net
}

# tie cells left without a load
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# legalise and repair
detailed_placement
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

set lengths [scan_trace $block $chains $::env(FLOW_BUILD)/scan_chains.txt]
puts "scan: $total flops in $chains chains of [join $lengths { }]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 || [tcl::mathop::+ {*}$lengths] != $total} {
  error "scan chains are not balanced"
}

global_connect
write_db $::env(FLOW_BUILD)/scan.odb
