create_clock -name clk -period 10000 [get_ports clk]

# scan_en is held high in shift mode, so every flop loads from its chain and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source constraints/ofec_gearbox_1200.sdc

# scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
