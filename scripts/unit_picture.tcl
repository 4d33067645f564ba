source [file join [file dirname [info script]] picture_open.tcl]

set out [open $dump w]
set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# fillers and tap cells are counted, not listed
set skipped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr skipped
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set kind [expr {$type eq "BLOCK" ? "macro" : "cell"}]
  puts $out "$kind [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $out "physical $skipped"
puts $out "unplaced $unplaced"
puts $out "end"
close $out
