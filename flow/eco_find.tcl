# A session of the ECO stage: "measure" extracts a database and writes the
# round's figures, "repair" mends it on the SPEF of the round before and
# routes it. Extraction drops the router's patches from the database in
# memory, so the two never share a session.
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(FLOW_BUILD)/$::env(ECO_INPUT)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] eco_extract.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$::env(ECO_FIND) eq "measure"} {
  eco_extract $::env(FLOW_BUILD)/eco_$::env(ECO_ROUND).spef
  eco_figures $::env(ECO_ROUND)
  clock_report core_clk
  report_checks -path_delay max -scenes slow -format full_clock_expanded
  report_checks -path_delay min -scenes fast -format full_clock_expanded
  report_design_area
  exit
}

# master, location and orientation of every cell
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# the pins of every net
proc eco_net_pins {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
    dict set nets $net [lsort $pins]
  }
  return $nets
}

# Two masters of one layout (a Vt swap) leave the pins where they were.
proc eco_same_layout {name other} {
  set db [ord::get_db]
  set layouts {}
  foreach master [list [$db findMaster $name] [$db findMaster $other]] {
    set pins [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pins [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    lappend layouts $pins
  }
  return [expr {[lindex $layouts 0] eq [lindex $layouts 1]}]
}

# rectangle of a master's box in an instance
proc eco_placed {inst x0 y0 x1 y1} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "eco: orientation [$inst getOrient] of [$inst getName] is not handled"
}

# every point of a wire, with its layer
proc eco_wire_points {wire} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend points [[$decoder getLayer] getName] {*}[$decoder getPoint]
    }
  }
  return $points
}

# The router cuts the die into boxes of 7 gcells, shifted by whole gcells
# from pass to pass, and on a routed database it takes a pin into every box
# where the pin's own wire meets it. Where none of the pin's access points
# lies in that box, it stops with DRT-1231. In run 21 an SE pin reached 5 nm
# into the box west of x = 143.640 um, its access point lay 9 nm east of that
# edge, and its M2 wire ended on the edge. Every net whose wire meets one of
# its pins on M2 or above across a gcell edge from the pin's preferred access
# point is therefore routed again from its guides, which place the pins by
# their access points. Pins on M1 are reached by vias at access points only.
proc eco_seam_nets {} {
  set block [ord::get_db_block]
  set grid [[$block getGCellGrid] getGridX]
  set origin [lindex $grid 0]
  set step [expr {[lindex $grid 1] - $origin}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set access [lmap ap [$iterm getPrefAccessPoints] {lrange [eco_placed $inst {*}[$ap getPoint] {*}[$ap getPoint]] 0 1}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
          lassign [eco_placed $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
          lassign [expr {$axis ? [list $y0 $y1] : [list $x0 $x1]}] low high
          set sides {}
          for {set edge [expr {$origin + int(floor(($low - $origin) / double($step)) + 1) * $step}]} {$edge < $high} {incr edge $step} {
            lappend sides $low $edge $edge $high
          }
          foreach {from to} $sides {
            set reached 0
            foreach point $access {
              set value [lindex $point $axis]
              if {$value >= $from && $value <= $to} {
                set reached 1
              }
            }
            if {$reached} continue
            if {![llength $points]} {
              set points [eco_wire_points [$net getWire]]
            }
            foreach {name x y} $points {
              set value [expr {$axis ? $y : $x}]
              if {$name eq [$layer getName] && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 &&
                  $value >= $from && $value <= $to} {
                dict set nets $net 1
              }
            }
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# loads halved across their longer extent, down to groups of size at most
proc eco_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 $half-1] $size] [eco_groups [lrange $sorted $half end] $size]]
}

# the points of every clock wire
proc eco_clock_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set wires $net [lsort -unique [eco_wire_points [$net getWire]]]
    }
  }
  return $wires
}

eco_read_spef $::env(FLOW_BUILD)/$::env(ECO_SPEF)
remove_fillers
global_route -start_incremental
set cells_before [eco_cells]
set nets_before [eco_net_pins]
set clock_before [eco_clock_wires]

# Registers and clock gates keep their cells, so that no clock net loses a
# pin. The resizer leaves the clock nets and their drivers alone.
set_dont_use {SDF* DFF* ICG*}

# SLVT may take up to 32% of the cells.
set slvt_limit 32.0
lassign [eco_slvt_share] slvt cells
if {100.0 * $slvt / $cells >= $slvt_limit} {
  puts "eco: SLVT at [format %.1f [expr {100.0 * $slvt / $cells}]]% of the cells, no more swaps to SLVT"
  set_dont_use *_ASAP7_75t_SL
}

# repair
# Nets that keep their wires keep the extracted parasitics. A changed net is
# estimated from global routes while every net has its wires, and from
# placement once new nets exist. The global router takes those routes from
# the detailed wires, and on one of them a buffer tree stopped the resizer
# with RSZ-0074, so setup is mended first and by Vt swap and sizing only.
# Setup buffers on placement estimates gave +0.2 ps in round 1 on run 22's
# database and -44.2 ps once routed and extracted.
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence vt_swap,sizeup -verbose

# Liberty's limit is 320 ps at every corner, and some pins are 7% slower at
# the fast corner than at the slow one (the scan enable pins of the tag
# registers, 338 against 316 ps), so the repair holds slew to 290 ps.
set_max_transition 290 [current_design]

# New nets are estimated from their Steiner trees at 1.7 times the
# platform's wire resistance and capacitance. In round 1 on run 22's
# database a net that repair_design made (13 loads over 100 um) was routed
# 245 um for a half perimeter of 146 um and reached 534 ps of slew.
set_wire_rc -signal -resistance 0.0549 -capacitance 0.295
est::set_parasitics_src placement
repair_design -verbose

# repair_design judges a net by its driver and its own wire estimate, and
# left the scan enable nets of the tag registers (92 loads on 123 fF, 316 ps
# at the slow corner) as they were. Nets of more than 16 loads with a load
# still over the limit get a buffer for each group of up to 16 loads.
set wide {}
foreach corner {slow fast} {
  foreach name [eco_limit_misses $corner max_slew $::env(REPORTS_DIR)/eco_$::env(ECO_ROUND)_repair_$corner.rpt] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]]
    if {[llength [$net getITerms]] > 17} {
      dict set wide $net 1
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [dict keys $wide] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm $x $y]
    }
  }
  foreach group [eco_groups $loads 16] {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1] / double($dbu * [llength $group])}]
      set y [expr {$y + [lindex $load 2] / double($dbu * [llength $group])}]
    }
    set pins [lmap load $group {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
      -buffer_name eco$::env(ECO_ROUND)_split$split -net_name eco$::env(ECO_ROUND)_split_net$split
    incr split
  }
}
puts "eco: [dict size $wide] nets of more than 16 loads split into groups"

# Hold buffers sit at their loads, where the platform's values hold. With
# the raised ones, round 1 on run 22's database placed 19 hold buffers
# against 62 and left 7 misses at the fast corner.
source $::env(SET_RC_TCL)
repair_timing -hold -hold_margin 0 -verbose

# legalisation of the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $inst]} {
    dict set changed $inst 1
    continue
  }
  lassign [dict get $cells_before $inst] master location orient
  if {$location ne [lindex $now 1] || $orient ne [lindex $now 2] ||
      ($master ne [lindex $now 0] && ![eco_same_layout $master [lindex $now 0]])} {
    dict set changed $inst 1
  }
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst] && [lindex [dict get $cells_before $inst] 1] ne [$inst getLocation]} {
    dict set changed $inst 1
  }
}

# the nets to route again: new, with other pins, or on a new, resized or moved cell
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set pins [lmap iterm [$net getITerms] {list [$iterm getInst] [[$iterm getMTerm] getName]}]
  if {![dict exists $nets_before $net] || [dict get $nets_before $net] ne [lsort $pins]} {
    dict set touched $net 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [$iterm getInst]]} {
      dict set touched $net 1
      break
    }
  }
}
set wired 0
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
puts "eco: [dict size $changed] new, resized or moved cells, [dict size $touched] nets to route, $wired of them had wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$::env(ECO_ROUND).rpt

set seams [eco_seam_nets]
foreach net $seams {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $seams] nets meet a pin on a worker edge away from its access point and are routed again"

# detailed route
# The router routes the nets without wires and mends the violations around
# them, to no violation or its twentieth pass as in the route stage
# (-droute_end_iter counts from 0 and includes its last pass).
set drc_report $::env(REPORTS_DIR)/eco_$::env(ECO_ROUND)_drc.rpt

# A pin that the router finds without an access point (DRT-1231) stops it.
# Its net's wires are destroyed and the route is run again, up to eight
# times; the same pin twice, or a message in another form, stops the stage.
proc eco_pin_net {block name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    error "eco: cannot read the pin '$name' of a DRT-1231 message"
  }
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  error "eco: the pin '$name' of a DRT-1231 message is on no net"
}
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  # The Tcl error names only the message's number: the
  # pin is read from the router's log.
  set route_log $::env(LOG_DIR)/eco_$::env(ECO_ROUND)_route_$attempt.log
  # tee runs its command as a list, with no substitution of its own.
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 19 -verbose 1]} message]} {
    break
  }
  set file [open $route_log]
  set text [read $file]
  close $file
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> name] || $attempt >= 8 ||
      $name in $stopped} {
    error "eco: detailed route stopped: $message"
  }
  lappend stopped $name
  set net [eco_pin_net $block $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: DRT-1231 on $name, the wires of [$net getName] are destroyed and the route runs again"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco_$::env(ECO_ROUND).rpt]} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 19 -verbose 1
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

set moved 0
dict for {net wire} [eco_clock_wires] {
  if {![dict exists $clock_before $net] || [dict get $clock_before $net] ne $wire} {
    incr moved
  }
}
puts "eco: $moved of [dict size $clock_before] clock nets have other wires"

filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
write_db $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)
