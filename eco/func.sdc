# units: ps and fF

source constraints/func.sdc

# The NIC's context memory controller moves to the north in the top's next floorplan, and the top's wires to it take
# a larger share of each context path: the specification gives the ECO revision 560 ps on inputs and 530 ps on
# outputs, ready signals included.
set outside [at_mean_arrival clk]
set context_in [get_ports {ctx_fill_valid ctx_fill_data[*] ctx_req_ready ctx_wb_ready}]
set_input_delay {*}$outside -max 560 $context_in
set_input_delay {*}$outside -min 0 $context_in
set context_out [get_ports {ctx_req_valid ctx_req_data[*] ctx_wb_valid ctx_wb_data[*] ctx_fill_ready}]
set_output_delay {*}$outside -max 530 $context_out
set_output_delay {*}$outside -min 0 $context_out

# The specification gives the packet builder 500 ps of each issue path after the ECO, iss_ready included.
set_input_delay {*}$outside -max 500 [get_ports iss_ready]
set_input_delay {*}$outside -min 0 [get_ports iss_ready]
set issue_out [get_ports {iss_valid iss_data[*] iss_last iss_way[*]}]
set_output_delay {*}$outside -max 500 $issue_out
set_output_delay {*}$outside -min 0 $issue_out
