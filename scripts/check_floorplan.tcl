read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc figure {name value unit bounds verdict} {
  global misses
  if {!$verdict} {
    incr misses
  }
  puts [format "%-24s %12s %-4s %-28s %s" $name $value $unit $bounds [expr {$verdict ? "ok" : "MISS"}]]
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# flow settings
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings {}
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 TARGET_UTILIZATION 0.50 CORE_ASPECT 1.5} {
  set value unset
  if {[dict exists $settings $key]} {
    set value [dict get $settings $key]
  }
  figure $key $value "" "= $expected" [expr {$value eq $expected}]
}

# macros and cells
set macros {}
set macro_area 0.0
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName] -> kind]} {
    incr flops
    if {$kind eq "SDF" && [[$inst findITerm SE] getNet] ne "NULL"} {
      incr scan_flops
    }
  }
}

# outline
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
figure utilisation [format %.1f $utilisation] % "45 to 55 (cells / free core)" [expr {$utilisation >= 45 && $utilisation <= 55}]
set aspect [expr {$core_width / $core_height}]
figure aspect [format %.3f $aspect] "" "1.4 to 1.6, west to east" [expr {$aspect >= 1.4 && $aspect <= 1.6}]
puts [format "FIGURE utilisation_free_core_pct %.1f" $utilisation]
puts [format "FIGURE core_aspect %.3f" $aspect]
set b0_strip [expr {round($free_area / 11.0 / $core_width / 0.27) * 0.27}]
set b0_top [expr {[microns [$core yMax]] - $b0_strip}]
puts [format "%-24s %12.3f um   (core %.3f x %.3f um, strip %.2f um)" "b0 north edge" $b0_top $core_width $core_height $b0_strip]

# data macros
figure "data macros" [llength $macros] "" "= 8 fakeram_256x128" [expr {[llength $macros] == 8}]
set site [[lindex [$block getRows] 0] getSite]
set off_grid 0
set wrong_orient 0
set outside 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![regexp {u_slice(\d)\W+u_ram_(west|east)\W} $name -> slice side] || [[$inst getMaster] getName] ne "fakeram_256x128"} {
    puts "  unexpected macro $name"
    incr wrong_orient
    continue
  }
  set expected [expr {$side eq "west" ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    puts "  $name is [$inst getOrient], expected $expected"
    incr wrong_orient
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    puts "  $name is off the placement grid"
    incr off_grid
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name leaves the core"
    incr outside
  }
}
figure "macro orientation" $wrong_orient "" "0 wrong (west MY, east R0)" [expr {$wrong_orient == 0}]
figure "macros off grid" $off_grid "" "0" [expr {$off_grid == 0}]
figure "macros outside core" $outside "" "0" [expr {$outside == 0}]

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
figure "macro overlaps" $overlaps "" "0" [expr {$overlaps == 0}]

# keep-outs
# No row may come closer to a macro than the halo.
set clearance 1e9
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMax] <= [$box yMin] || [$r yMin] >= [$box yMax]} {
      set gap [expr {max([$box yMin] - [$r yMax], [$r yMin] - [$box yMax])}]
      if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} continue
    } elseif {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} {
      set gap [expr {max([$box xMin] - [$r xMax], [$r xMin] - [$box xMax])}]
    } else {
      set gap 0
    }
    set clearance [expr {min($clearance, [microns $gap])}]
  }
}
figure "macro keep-out" [format %.2f $clearance] um ">= 1.0 from every row" [expr {$clearance >= 1.0 - 1e-6}]

# pins
set sides {}
set wrong_side 0
set wrong_layer 0
set above_b0 0
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    fetch* { set side west }
    resp* { set side east }
    l2_* { set side north }
    default { set side south }
  }
  set layers [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    puts "  $name is not placed"
    incr wrong_side
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
  if {$found ne $side} {
    puts "  $name is on the $found edge, expected $side"
    incr wrong_side
  }
  if {$layer ni $layers} {
    puts "  $name is on $layer, expected one of $layers"
    incr wrong_layer
  }
  if {$side in {west east} && [microns [$box yMax]] > $b0_top} {
    incr above_b0
  }
  if {$side eq "east"} {
    lappend east_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  }
  if {$name eq "clk"} {
    set clock_offset [expr {abs([microns [expr {[$box xMin] + [$box xMax] - [$core xMin] - [$core xMax]}]] / 2.0)}]
  }
}
figure "pins off their edge" $wrong_side "" "0" [expr {$wrong_side == 0}]
figure "pins off their layers" $wrong_layer "" "0 (M4/M6 west east, M5/M7)" [expr {$wrong_layer == 0}]
figure "west/east above b0" $above_b0 "" "0" [expr {$above_b0 == 0}]
figure "clock from centre" [format %.2f $clock_offset] um "<= 1.0" [expr {$clock_offset <= 1.0}]

# response pins from south to north: valid, hit, then warp and data by bit, the four ports side by side
set expected {}
foreach field {valid hit} {
  foreach port {0 1 2 3} {
    lappend expected resp${port}_$field
  }
}
foreach {field width} {warp 8 data 256} {
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach port {0 1 2 3} {
      lappend expected "resp${port}_$field\[$bit\]"
    }
  }
}
set order {}
foreach pin [lsort -integer -index 0 $east_pins] {
  lappend order [lindex $pin 1]
}
set out_of_order 0
foreach want $expected have $order {
  if {$want ne $have} {
    incr out_of_order
  }
}
figure "response pins unordered" $out_of_order "" "0 of [llength $expected]" [expr {$out_of_order == 0}]

# scan
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
figure "scan flops" [format %.1f $share] % "100 of $flops flops" [expr {$flops > 0 && $scan_flops == $flops}]

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
