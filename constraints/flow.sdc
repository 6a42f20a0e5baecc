# units: ps and fF
# scan_en is left free here, so that the flow times and repairs the shift paths (hold) together with the functional ones

create_clock -name clk -period 1066.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# board side of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clock and reset, west
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# ingress, west
set ingress_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 480 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 480 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# release, north
set release_in [get_ports {rel_valid rel_data[*]}]
set_input_delay {*}$outside -max 480 $release_in
set_input_delay {*}$outside -min 0 $release_in
set_output_delay {*}$outside -max 480 [get_ports rel_ready]
set_output_delay {*}$outside -min 0 [get_ports rel_ready]

# issue, east
set_input_delay {*}$outside -max 400 [get_ports iss_ready]
set_input_delay {*}$outside -min 0 [get_ports iss_ready]
set issue_out [get_ports {iss_valid iss_data[*] iss_last iss_way[*]}]
set_output_delay {*}$outside -max 400 $issue_out
set_output_delay {*}$outside -min 0 $issue_out

# context memory, south
set context_in [get_ports {ctx_fill_valid ctx_fill_data[*] ctx_req_ready ctx_wb_ready}]
set_input_delay {*}$outside -max 450 $context_in
set_input_delay {*}$outside -min 0 $context_in
set context_out [get_ports {ctx_req_valid ctx_req_data[*] ctx_wb_valid ctx_wb_data[*] ctx_fill_ready}]
set_output_delay {*}$outside -max 420 $context_out
set_output_delay {*}$outside -min 0 $context_out

# scan ports, functional budget
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
