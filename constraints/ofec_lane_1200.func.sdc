create_clock -name clk -period 833 [get_ports clk]

# scan_en is held low in functional mode, so every flop loads its data input
set_case_analysis 0 [get_ports scan_en]

source constraints/ofec_lane_1200.sdc

# scan chains
# The chain ports carry no data in this mode, and they get the budget of the top's chain wires.
set_input_delay {*}$outside -max 176 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 176 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
