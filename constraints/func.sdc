create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode holds scan off; shift.sdc times the scan paths and
# scan_enable itself at 10 ns
set_case_analysis 0 [get_ports scan_enable]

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
set south_inputs [get_ports {rst_n scan_enable scan_in*}]
set_input_delay {*}$outside -max 380 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 380 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
