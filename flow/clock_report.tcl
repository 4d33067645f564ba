# Latency of every register and of the port registers against the mean, at
# each corner, as the port budgets count it. Macros and clock gates are no
# registers here. scan_enable is left out, since it reaches every flop.
proc port_registers {} {
  set names {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_enable"} {
      lappend inputs $port
    }
  }
  foreach {side ports} [list from $inputs to [all_outputs]] {
    foreach path_end [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {$side eq "from"} {
        set pin [$path_end pin]
      } else {
        set pin [[[$path_end path] start_path] pin]
      }
      if {![$pin is_top_level_port]} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return $names
}

proc clock_report {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "clock_report: $clock has no propagated arrival"
  }
  set ports [port_registers]
  dict for {corner mean} $means {
    set all {}
    set at_ports {}
    dict for {pin corners} $pins {
      set latency [dict get $corners $corner]
      lappend all $latency
      if {[dict exists $ports [get_full_name [$pin instance]]]} {
        lappend at_ports [expr {$latency - $mean}]
      }
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts [format "clock %s %s: %d registers, mean latency %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
      $name $corner [llength $all] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
      [expr {($high - $low) * 1e12}]]
    if {[llength $at_ports]} {
      puts [format "clock %s %s: %d port registers, %+.1f to %+.1f ps from the mean" \
        $name $corner [llength $at_ports] [expr {[tcl::mathfunc::min {*}$at_ports] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$at_ports] * 1e12}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set text {}
    dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        append text [format " %s %.1f ps (%+.1f)" $corner [expr {$seconds * 1e12}] \
          [expr {($seconds - [dict get $means $corner]) * 1e12}]]
      }
    }
    puts "clock $name macro [$inst getName]:$text"
  }
}
