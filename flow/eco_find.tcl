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

if {$::env(ECO_FIND) eq "vt"} {
  eco_read_spef $::env(FLOW_BUILD)/$::env(ECO_SPEF)
  source [file join [file dirname [info script]] eco_vt.tcl]
  exit
}

eco_read_spef $::env(FLOW_BUILD)/$::env(ECO_SPEF)
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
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

# slew
# Liberty's limit is 320 ps at every corner, and some pins are slower at the
# fast corner than at the slow one (the scan enable pins of the tag
# registers, 338 against 316 ps in run 22). The nets with a pin over the
# limit at either corner are taken from the extracted parasitics, before
# any net changes; the flow's extracted figures equalled sign-off's in run
# 27 (314 and 12 pins over the limit at SS and FF). In run 29, nets over
# 310 ps were taken, 36 of them for 4 over the limit, and the route of their
# buffers left 6 shorts in and around slice 2's channel. repair_design,
# which judges every net by its own estimate, put 213 buffers on 89 nets of
# run 27's database after its Vt round; it is not run.
set_max_transition 320 [current_design]
set slow_nets {}
foreach corner {slow fast} {
  foreach name [eco_limit_misses $corner max_slew $::env(REPORTS_DIR)/eco_$::env(ECO_ROUND)_repair_$corner.rpt] {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]] 1
  }
}
set_max_transition 320 [current_design]

# Nets of more than 16 loads are split into groups of up to 16 loads, each
# behind a buffer at its loads' centre: the scan enable nets of the tag
# registers (92 loads on 123 fF, 316 ps at the slow corner) were such.
set wide {}
set long {}
foreach net [dict keys $slow_nets] {
  if {[llength [$net getITerms]] > 17} {
    dict set wide $net 1
  } else {
    dict set long $net 1
  }
}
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

# The other nets are long: in run 27, slice 0's read data inverters drove
# the return crossbar 155 um away across the macro row (365 ps at FF, 391 ps
# at SS, on the wire's resistance more than the driver). Each gets one
# buffer halfway between its driver and its loads' centre or, where that
# point lies on a macro, at the point beside the macro row or in a slice's
# channel that splits the net most evenly. No channel takes more than 8
# buffers so moved (a halfway point in a channel itself is not counted): in
# run 28 the halfway point put 25 of 36 into slice 2's channel, and the
# router left 7 shorts there.
set macros {}
set channel_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
source [file join [file dirname [info script]] branches.tcl]
dict for {slice channel} [branches::channels $block] {
  lassign $channel left bottom right top
  dict set channel_boxes $slice [list $left $bottom $right $top]
}
proc eco_on_macro {x y halo} {
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 1
    }
  }
  return 0
}
set halo [expr {2 * $dbu}]
set halfway 0
set in_channel {}
foreach net [dict keys $long] {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign $driver dx dy
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    set lx [expr {$lx + [lindex $load 1] / double([llength $loads])}]
    set ly [expr {$ly + [lindex $load 2] / double([llength $loads])}]
  }
  set px [expr {($dx + $lx) / 2.0}]
  set py [expr {($dy + $ly) / 2.0}]
  if {[eco_on_macro $px $py $halo]} {
    # beside the macro row, or in a channel at the same height
    set candidates {}
    set bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
    set top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
    # Beside the row, a point is kept 5 um clear of each channel's mouth,
    # where the fill data branch buffers and the slice's nets into the band
    # crowd (run 29: five of the round's six shorts at slice 2's north
    # mouth).
    set side_x $px
    set clear [expr {5 * $dbu}]
    dict for {slice box} $channel_boxes {
      lassign $box left low right high
      if {$side_x > $left - $clear && $side_x < $right + $clear} {
        set side_x [expr {abs($side_x - ($left - $clear)) < abs($side_x - ($right + $clear)) ? $left - $clear : $right + $clear}]
      }
    }
    lappend candidates [list $side_x [expr {$top + $halo}] ""] [list $side_x [expr {$bottom - $halo}] ""]
    dict for {slice box} $channel_boxes {
      lassign $box left low right high
      if {$py > $low && $py < $high && (![dict exists $in_channel $slice] || [dict get $in_channel $slice] < 8)} {
        lappend candidates [list [expr {($left + $right) / 2.0}] $py $slice]
      }
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate cx cy slice
      set split [expr {max(abs($cx - $dx) + abs($cy - $dy), abs($cx - $lx) + abs($cy - $ly))}]
      if {$best eq "" || $split < [lindex $best 0]} {
        set best [list $split $cx $cy $slice]
      }
    }
    lassign $best - px py slice
    if {$slice ne ""} {
      dict incr in_channel $slice
    }
  }
  set pins [lmap load $loads {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] \
    -buffer_name eco$::env(ECO_ROUND)_halfway$halfway -net_name eco$::env(ECO_ROUND)_halfway_net$halfway
  puts [format "eco: %s gets a buffer at (%.1f, %.1f) um" [$net getName] [expr {$px / $dbu}] [expr {$py / $dbu}]]
  incr halfway
}

# Hold buffers sit at their loads, where the platform's values hold. With
# the raised ones, round 1 on run 22's database placed 19 hold buffers
# against 62 and left 7 misses at the fast corner.
source $::env(SET_RC_TCL)
est::set_parasitics_src placement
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

# The router routes again every net that has global routes, and the global
# router leaves them on every net: with them all, the router's first pass of
# round 1 on run 27's database rerouted the whole die (21,971 violations,
# 172 clock nets moved, setup -65.4 ps). Only the nets to route keep
# theirs; the others keep their wires and are taken as they stand. A trial
# on run 27's routed database with 104 nets rerouted so had 192 violations
# after the first pass. The routes taken away are kept for the nets that a
# DRT-1231 stop sends back to the router. The nets of the router's
# violations that the database came with are not routed again: on run 29's
# database a round that also routed them left 2 shorts between slice 2's
# north tag nets at its north mouth, and one that left them as they were
# ended with the same 20 violations as the route stage and no short.
set guided $touched

proc eco_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::saved_guides $net $guides
  $net clearGuides
}
proc eco_guide_again {net} {
  if {![dict exists $::saved_guides $net]} return
  foreach guide [dict get $::saved_guides $net] {
    lassign $guide layer via x0 y0 x1 y1 congested jumper term
    set made [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
  dict unset ::saved_guides $net
}
set saved_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $guided $net]} {
    eco_take_guides $net
  }
}
puts "eco: [dict size $guided] nets keep their global routes, [dict size $saved_guides] are taken as routed"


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
set attempt 0
proc eco_route {} {
  upvar #0 attempt attempt stopped stopped block block drc_report drc_report
  while {1} {
    incr attempt
    # The Tcl error names only the message's number: the
    # pin is read from the router's log.
    set route_log $::env(LOG_DIR)/eco_$::env(ECO_ROUND)_route_$attempt.log
    # tee runs its command as a list, with no substitution of its own.
    if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -droute_end_iter 19 -verbose 1]} message]} {
      return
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
    eco_guide_again $net
    puts "eco: DRT-1231 on $name, the wires of [$net getName] are destroyed and the route runs again"
  }
}

# nets with two pins or more and no wires
proc eco_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open $net
    }
  }
  return $open
}

# A net without global routes that the router ripped up near one of its
# violations can be left without wires: such nets get their global routes
# back, every routed net loses its own, and the router runs again, up to
# twice. In a trial on run 27's database, a second route with the first
# route's nets still holding theirs went from 21 violations to 78 and 42.
eco_route
for {set again 1} {$again <= 2 && ![design_is_routed]} {incr again} {
  set open [eco_open_nets]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      eco_take_guides $net
    }
  }
  foreach net $open {
    eco_guide_again $net
  }
  puts "eco: [llength $open] nets without wires after the route, among them [lmap net [lrange $open 0 4] {$net getName}]; they get their global routes back and the route runs again"
  eco_route
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco_$::env(ECO_ROUND).rpt]} {
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 19 -verbose 1
}
if {![design_is_routed]} {
  set open [eco_open_nets]
  error "eco: the design has unrouted nets, [llength $open] without wires: [lmap net [lrange $open 0 19] {$net getName}]"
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
