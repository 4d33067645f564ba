source [file join [file dirname [info script]] libs.tcl]
read_db $::env(RESULTS_DIR)/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# cell area with every flop already a scan flop
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend macros $inst
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# core size
# CELL_GROWTH allows for the buffers, clock tree and hold repair of later stages.
set expected_area [expr {$cell_area * $::env(CELL_GROWTH)}]
set free_area [expr {$expected_area / $::env(TARGET_UTILIZATION)}]
set core_area [expr {$free_area + $macro_area}]
set derived_width [expr {ceil(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set derived_height [expr {ceil($core_area / $derived_width / $row_height) * $row_height}]

# The A0 outline was fixed at RTL freeze from the derivation above. A netlist
# that derives another outline is reported, and the fixed one is kept.
lassign $::env(A0_CORE) core_width core_height
if {abs($derived_width - $core_width) > 1e-6 || abs($derived_height - $core_height) > 1e-6} {
  puts [format "floorplan: the netlist derives a core of %.3f x %.3f um, and the fixed A0 core is kept" \
    $derived_width $derived_height]
}

# The margin is a multiple of the row height and of the M4 and M5 pitch, so
# that rows and macro pins land on tracks.
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(MAKE_TRACKS)

# b0 strip
set b0_strip [expr {round(($core_width * $core_height - $macro_area) / 11.0 / $core_width / $row_height) * $row_height}]
set b0_top [expr {$core_top - $b0_strip}]
puts [format "floorplan: cells %.1f um2 (scan), expected %.1f, macros %.1f, core %.3f x %.3f um, b0 strip %.2f um" \
  $cell_area $expected_area $macro_area $core_width $core_height $b0_strip]

# data macros by slice and side
set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![regexp {u_slice(\d)\W+u_ram_(west|east)\W} $name -> slice side]} {
    error "unexpected macro $name"
  }
  if {[dict exists $slots $slice $side]} {
    error "two macros for slice $slice $side"
  }
  dict set slots $slice $side $inst
}
if {[llength $macros] != 8} {
  error "expected 8 data macros, found [llength $macros]"
}

# slice pitch
# The east macro and the next slice start on the placement grid, so the channel
# and the pitch are rounded up to whole sites.
set macro_master [$db findMaster fakeram_256x128]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set east_offset [expr {ceil(($macro_width + $::env(SLICE_CHANNEL)) / $site_width - 1e-6) * $site_width}]
set slice_pitch [expr {ceil(($east_offset + $macro_width) / $site_width - 1e-6) * $site_width}]
set field_width [expr {3 * $slice_pitch + $east_offset + $macro_width}]

# macro row
# The row is centred between the south edge and the B0 north edge, on a
# 2.16 um grid so that the macros' M4 pins sit on tracks.
set field_left [expr {$core_left + round(($core_width - $field_width) / 2.0 / $site_width) * $site_width}]
set macro_grid 2.16
set field_bottom [expr {$core_bottom + round(($b0_top - $core_bottom - $macro_height) / 2.0 / $macro_grid) * $macro_grid}]

foreach slice {0 1 2 3} {
  set west_x [expr {$field_left + $slice * $slice_pitch}]
  place_macro -macro_name [[dict get $slots $slice west] getName] -location [list $west_x $field_bottom] -orientation MY
  place_macro -macro_name [[dict get $slots $slice east] getName] -location [list [expr {$west_x + $east_offset}] $field_bottom] -orientation R0
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: slice pitch %.3f um, channel %.3f um, field %.3f to %.3f by %.3f to %.3f um" \
  $slice_pitch [expr {$east_offset - $macro_width}] $field_left [expr {$field_left + $field_width}] \
  $field_bottom [expr {$field_bottom + $macro_height}]]

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] taps.tcl]

write_db $::env(FLOW_BUILD)/floorplan.odb
