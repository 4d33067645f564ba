source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# clock gates
# Every ICG is instantiated in the RTL, and its test enable must be the
# scan_enable port itself.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable off scan_enable"
  }
}

# scan flops
# DFFHQN is swapped for SDFH of the same drive and flavour, which has the same
# QN output. Until the chains are stitched, each scan input is tied to its own
# QN, so that it is a timed endpoint and changes nothing outside shift.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
    error "flop [$inst getName] is a $master, which has no scan twin"
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    lappend flops $inst $drive $vt
  }
}
foreach {inst drive vt} $flops {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
}
global_connect
puts "scan: [expr {[llength $flops] / 3}] flops swapped to SDFH, $gates clock gates"

source [file join [file dirname [info script]] constraints.tcl]

# global placement within fences
# The fences can't be taken out of a database again (a power domain stays),
# so global placement runs in a session of its own on a copy, and only the
# locations come back.
buffer_ports
write_db $::env(FLOW_BUILD)/global_input.odb
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] fenced_place.tcl] >@ stdout 2>@ stderr
source [file join [file dirname [info script]] fences.tcl]
puts "global placement: [fences::read_locations $block $::env(FLOW_BUILD)/global_locations.txt] cells placed"
estimate_parasitics -placement

# legalised here so that the CI checks see a legal placement
detailed_placement
check_placement -verbose

report_wns
report_tns
global_connect
write_db $::env(FLOW_BUILD)/global.odb
