# Stitches the scan chains again once the clock tree stands, leaf by leaf.
#
# The scan stage stitches by placement alone, before there is a tree, and in
# run 8 11,542 of the 13,408 scan links joined flops on different clock leaves.
# Each such link sees the skew between two leaves and the OCV derate on their
# uncommon clock paths, and took one or more hold buffers, about 13,000 in all.
# Here the flops are taken leaf by leaf: the leaves in a snake over their
# centres, in bands from the south, and the flops of a leaf nearest first.
# The walk is then cut into equal chains, so that they stay balanced to
# within one flop.

# net on the scan input of the first flop behind a scan input port, through
# the port buffer and any repair buffers
proc scan_restitch_head {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan_restitch: no scan input found behind $port"
}

# the buffer that drives a scan output port
proc scan_restitch_tail {block port} {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_restitch: $port is not driven by a port buffer"
  }
  return [[$driver getInst] findITerm A]
}

proc scan_restitch_compare {a b} {
  foreach index {0 1 2} {
    set diff [expr {[lindex $a $index] - [lindex $b $index]}]
    if {$diff} { return [expr {$diff < 0 ? -1 : 1}] }
  }
  return [string compare [lindex $a 3] [lindex $b 3]]
}

# Returns the number of flops whose scan input moved, and the number of
# buffers removed for having lost their last load.
proc scan_restitch {block chains band_um} {
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set core_bottom [[$block getCoreArea] yMin]

  # flops by clock leaf
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan_restitch: [$inst getName] has no clock"
    }
    dict lappend leaves [$clock_net getName] [list $x $y [$inst getName]]
  }

  # leaves in a snake over their centres
  set keys {}
  dict for {leaf flops} $leaves {
    set sx 0
    set sy 0
    foreach flop $flops {
      incr sx [lindex $flop 0]
      incr sy [lindex $flop 1]
    }
    set x [expr {$sx / [llength $flops]}]
    set y [expr {$sy / [llength $flops]}]
    set row [expr {($y - $core_bottom) / $band}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $y $leaf]
  }

  # flops of a leaf, each time the nearest to the last one taken
  set order {}
  set last_x [[$block getCoreArea] xMin]
  set last_y $core_bottom
  foreach key [lsort -command scan_restitch_compare $keys] {
    set left [lsort -index 2 [dict get $leaves [lindex $key 3]]]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 0] - $last_x) + abs([lindex $flop 1] - $last_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] last_x last_y name
      lappend order $name
      set left [lreplace $left $best $best]
    }
  }

  # chain ends, read before any pin moves
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [scan_restitch_head $block "scan_in\[$chain\]"]
    lappend tails [scan_restitch_tail $block "scan_out\[$chain\]"]
  }

  # stitch
  set total [llength $order]
  set short [expr {$total / $chains}]
  set long_chains [expr {$total % $chains}]
  set start 0
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$short + ($chain < $long_chains)}]
    set net [lindex $heads $chain]
    foreach name [lrange $order $start [expr {$start + $length - 1}]] {
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne $net} {
        $scan_input disconnect
        $scan_input connect $net
        incr moved
      }
      set net [[$inst findITerm QN] getNet]
    }
    incr start $length
    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }
  }

  # buffers left without a load, such as repair buffers of old scan links
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return [list $moved $removed]
}
