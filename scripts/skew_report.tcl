#!/bin/sh
# openroad takes no arguments after its script, so they are passed in the environment \
SKEW_ARGS="$*" exec openroad -no_init -no_splash -exit "$0"

set skew_limit 40.0
set spread_limit 30.0

source [file join [file dirname [info script]] timing_session.tcl]
set corner [timing_session skew_report $::env(SKEW_ARGS) \
  [file join [file dirname [info script]] .. constraints flow.sdc]]

# Each sink's latency is the mean of its early and late arrival, so that the
# symmetric OCV derates of the constraints add no skew of their own.
set sinks [all_registers -clock_pins]
set latency {}
set unclocked {}
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
}
puts "skew_report: $corner corner, [llength $sinks] sinks, [llength $macro_pins] of them macro clock pins"
if {[llength $unclocked]} {
  puts "skew_report: [llength $unclocked] sinks get no rising clock, for example [lrange $unclocked 0 2]"
}
if {[dict size $latency] == 0} {
  puts stderr "skew_report: no clocked sink"
  exit 1
}

# skew and insertion delay
set ordered [lsort -real -stride 2 -index 1 $latency]
lassign [lrange $ordered 0 1] first_pin first
lassign [lrange $ordered end-1 end] last_pin last
set skew [expr {$last - $first}]
set flop_sum 0.0
set flop_count 0
dict for {pin value} $latency {
  if {$pin ni $macro_pins} {
    set flop_sum [expr {$flop_sum + $value}]
    incr flop_count
  }
}
set mean [expr {$flop_sum / $flop_count}]
puts [format "skew_report: latency %.1f ps at %s, %.1f ps at %s, mean of the flops %.1f ps" $first $first_pin $last $last_pin $mean]

# port registers, first and last stage of every functional port
set inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|scan_enable|scan_in.*)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}
set spread 0.0
set spread_pin ""
set port_registers 0
foreach pin $sinks {
  set name [get_full_name $pin]
  if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} continue
  incr port_registers
  if {![dict exists $latency $name]} continue
  set offset [expr {abs([dict get $latency $name] - $mean)}]
  if {$offset > $spread} {
    set spread $offset
    set spread_pin $name
  }
}
puts [format "skew_report: %d port registers, the farthest %.1f ps from the mean at %s" $port_registers $spread $spread_pin]
if {$port_registers == 0} {
  puts stderr "skew_report: no port register found"
  exit 1
}

puts [format "FIGURE clock_skew_ps_%s %.1f" $corner $skew]
puts [format "FIGURE clock_latency_ps_%s %.1f" $corner $last]
puts [format "FIGURE port_register_spread_ps_%s %.1f" $corner $spread]

set misses 0
if {[llength $unclocked]} {
  puts "skew_report: MISS, unclocked sinks"
  incr misses
}
if {$skew > $skew_limit} {
  puts [format "skew_report: MISS, skew %.1f ps is above %.0f ps" $skew $skew_limit]
  incr misses
}
if {$spread > $spread_limit} {
  puts [format "skew_report: MISS, port register spread %.1f ps is above %.0f ps" $spread $spread_limit]
  incr misses
}
exit [expr {$misses ? 1 : 0}]
