create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_enable is left free on purpose. Held at 1, it would stop the clock at
# every ICG in OpenSTA, and the scan links would get no hold repair.

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the data macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# fetch ports, west edge
set fetch_inputs [get_ports {fetch*_valid fetch*_addr* fetch*_warp*}]
set_input_delay {*}$outside -max 380 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 380 [get_ports fetch*_ready]
set_output_delay {*}$outside -min 0 [get_ports fetch*_ready]

# response ports, east edge
set_output_delay {*}$outside -max 425 [get_ports resp*]
set_output_delay {*}$outside -min 0 [get_ports resp*]

# l2 request and refill, north edge
set l2_inputs [get_ports {l2_req_ready l2_fill_*}]
set l2_outputs [get_ports {l2_req_valid l2_req_line*}]
set_input_delay {*}$outside -max 515 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 515 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# reset and scan, south edge
# scan_enable gets an input delay of 0 here: with 380 ps the flow spent its
# repair on the tree to 13,800 scan enable pins. Sign-off holds it at 0 in
# func and times it with the shift budget at 10 ns in shift.
set south_inputs [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -max 380 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_input_delay {*}$outside -max 0 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
