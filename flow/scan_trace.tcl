# Follows each chain from scan_in[i] to scan_out[i] through buffers and
# inverters, and writes the chain file. Stops on a chain that does not reach
# its output, or on a scan input with two drivers.
proc scan_repeater {master} {
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return -1
}

# {kind name inversions} of the next scan input or scan output behind net
proc scan_next {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
      continue
    }
    set invert [scan_repeater $master]
    if {$invert < 0} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[scan_next [$out getNet] [expr {$inversions + $invert}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

proc scan_trace {block count file_name} {
  set out [open $file_name w]
  puts $out "# chain INDEX LENGTH INVERSIONS, then one line a flop from scan_in: INSTANCE INVERSIONS_TO_SI"
  set lengths {}
  set seen {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops {}
    while 1 {
      set next [scan_next $net $inversions]
      if {[llength $next] != 1} {
        close $out
        error "scan chain $chain: [llength $next] scan inputs after [llength $flops] flops"
      }
      lassign [lindex $next 0] kind name inversions
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$chain\]"} {
          close $out
          error "scan chain $chain ends on $name"
        }
        break
      }
      lappend flops [list $name $inversions]
      if {[dict exists $seen $name]} {
        close $out
        error "scan chain $chain passes $name twice"
      }
      dict set seen $name 1
      set net [[[$block findInst $name] findITerm QN] getNet]
      incr inversions
    }
    puts $out "chain $chain [llength $flops] $inversions"
    foreach flop $flops {
      lassign $flop name inversions_to_input
      puts $out "[string map {\\ {}} $name] $inversions_to_input"
    }
    lappend lengths [llength $flops]
  }
  close $out
  return $lengths
}
