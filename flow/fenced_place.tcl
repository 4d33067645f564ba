source [file join [file dirname [info script]] libs.tcl]
read_db $::env(FLOW_BUILD)/global_input.odb
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] fences.tcl]

set block [ord::get_db_block]
fences::create $block

# Buffers that the resizer adds during placement would belong to no fence and
# be drawn to the north strip, so its changes are not kept. The place stage
# repairs the legalised placement.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0
fences::write_locations $block $::env(FLOW_BUILD)/global_locations.txt
