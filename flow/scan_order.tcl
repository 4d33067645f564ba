# flops of each chain in shift order, from a chain file (scan_trace.tcl)
proc scan_order_read {file_name} {
  set in [open $file_name]
  set chains [dict create]
  set lengths [dict create]
  set chain ""
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> chain length inversions]} {
      dict set chains $chain {}
      dict set lengths $chain $length
      continue
    }
    if {$chain eq "" || ![regexp {^(\S+) (\d+)$} $line -> name inversions]} {
      close $in
      error "$file_name line $number: not a chain file line: $line"
    }
    dict lappend chains $chain $name
  }
  close $in
  if {![dict size $chains]} {
    error "$file_name holds no chain"
  }
  dict for {chain flops} $chains {
    if {[llength $flops] != [dict get $lengths $chain]} {
      error "$file_name: chain $chain lists [llength $flops] flops, its header [dict get $lengths $chain]"
    }
  }
  return $chains
}

# Stops at the first chain whose flops differ from the reference in number
# or order. Buffers and inverter pairs on the links are not compared.
proc scan_order_check {reference file_name} {
  set before [scan_order_read $reference]
  set after [scan_order_read $file_name]
  if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
    error "scan chains [dict keys $after] in $file_name, [dict keys $before] in $reference"
  }
  foreach chain [lsort -integer [dict keys $before]] {
    set old [dict get $before $chain]
    set new [dict get $after $chain]
    for {set index 0} {$index < max([llength $old], [llength $new])} {incr index} {
      if {[lindex $old $index] ne [lindex $new $index]} {
        error "scan chain $chain, flop $index: [lindex $new $index] in $file_name, [lindex $old $index] in $reference"
      }
    }
  }
  puts "scan order: [dict size $after] chains with the flops of $reference in the same order"
}
