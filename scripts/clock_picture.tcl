source [file join [file dirname [info script]] picture_open.tcl]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts stderr "clock_picture: $database has no connected clk port"
  exit 1
}

set out [open $dump w]
set die [$block getDieArea]
puts $out "design [$block getName]"
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

# walk from the port through buffers, inverters and clock gates
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set queue [list [$port getNet]]
set visited [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $out "net $name unrouted"
  } else {
    puts $out "net $name routed"
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          continue
        }
        puts $out "wire [[$piece cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }

  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    set box [$inst getBBox]
    set centre "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    set inputs [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {[string match ICG* $master] && $clock_pin} {
      set kind gate
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
      # buffers, inverters and delay cells alike
      set kind buffer
    } elseif {$clock_pin} {
      puts $out "sink [$inst getName] $master"
      continue
    } else {
      puts $out "stray [$inst getName] $master [[$iterm getMTerm] getName]"
      continue
    }
    puts $out "$kind [$inst getName] $master $centre"
    foreach output $outputs {
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts $out "end"
close $out
