# B0 may change A0's netlist only by sizing and buffering, so every timing
# repair of A0's global-route stage runs here without pin swaps, gate
# cloning and buffer removal (with them, a B0 trial swapped pins on 22 cells
# and cloned 6).
rename repair_timing repair_timing_a0
proc repair_timing {args} {
  repair_timing_a0 {*}$args -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
source [file join [file dirname [info script]] global_route.tcl]
