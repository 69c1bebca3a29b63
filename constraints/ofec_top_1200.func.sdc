create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# functional mode
# scan_en is low in functional mode, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so rst_n goes through its synchronizer
set_case_analysis 0 [get_ports test_mode]

source constraints/ofec_top_1200.sdc

# scan chains
set_input_delay {*}$outside_clk -max 0 $clk_scan_in
set_input_delay {*}$outside_clk -min 0 $clk_scan_in
set_output_delay {*}$outside_clk -max 0 $clk_scan_out
set_output_delay {*}$outside_clk -min 0 $clk_scan_out
set_input_delay {*}$outside_hclk -max 0 $hclk_scan_in
set_input_delay {*}$outside_hclk -min 0 $hclk_scan_in
set_output_delay {*}$outside_hclk -max 0 $hclk_scan_out
set_output_delay {*}$outside_hclk -min 0 $hclk_scan_out
# The chain ports carry data only while scan_en is 1, which this mode holds at 0.
set_false_path -from [get_ports {scan_in[*]}]
# The chain outputs carry data only while scan_en is 1, which this mode holds at 0.
set_false_path -to [get_ports {scan_out[*]}]
