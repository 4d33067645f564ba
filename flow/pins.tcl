# Places the named ports evenly from one end of the span to the other, on the
# tracks of two alternating layers. Edges west and east run along y, north and
# south along x.
proc place_edge_pins {edge names layers from to} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set grid [$tracks getGridY]
    } else {
      set grid [$tracks getGridX]
    }
    set first [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $first}]
    set along [expr {($first + round(($along * $dbu - $first) / double($pitch)) * $pitch) / double($dbu)}]
    set depth 0.192
    switch $edge {
      west { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]; set size [list $depth $width] }
      south { set location [list $along [expr {$depth / 2}]]; set size [list $width $depth] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# fetch ports, west, below the b0 north edge
set west {}
foreach port {0 1 2 3} {
  lappend west fetch${port}_valid fetch${port}_ready
  lappend west {*}[bus_bits fetch${port}_addr 40] {*}[bus_bits fetch${port}_warp 8]
}
place_edge_pins west $west {M4 M6} $core_bottom $b0_top

# response ports, east, by bit with the four ports side by side
set east {}
foreach field {valid hit} {
  foreach port {0 1 2 3} {
    lappend east resp${port}_$field
  }
}
foreach {field width} {warp 8 data 256} {
  for {set bit 0} {$bit < $width} {incr bit} {
    foreach port {0 1 2 3} {
      lappend east "resp${port}_$field\[$bit\]"
    }
  }
}
place_edge_pins east $east {M4 M6} $core_bottom $b0_top

# l2 request and refill, north
# The request and refill controls sit at the centre of the edge, between
# the two halves of the refill data, since l2_req_ready reaches every slice
# through the request queue's pop in the same cycle. At the west end it left
# slice 3's waiting registers 165 um away.
set refill_data [bus_bits l2_fill_data 256]
set north [list {*}[lrange $refill_data 0 127] {*}[bus_bits l2_req_line 33] l2_req_valid l2_req_ready \
  l2_fill_valid l2_fill_config {*}[bus_bits l2_fill_beat 2] {*}[bus_bits l2_fill_line 33] \
  {*}[lrange $refill_data 128 end]]
place_edge_pins north $north {M5 M7} $core_left $core_right

# clock, reset and scan, south, with the clock at the centre
set centre [expr {($core_left + $core_right) / 2.0}]
place_edge_pins south clk M5 [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins south [list rst_n scan_enable {*}[bus_bits scan_in 8]] {M5 M7} [expr {$centre - 12.0}] [expr {$centre - 1.0}]
place_edge_pins south [bus_bits scan_out 8] {M5 M7} [expr {$centre + 1.0}] [expr {$centre + 9.0}]

# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
