create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# shift mode
# scan_en is high while the chains shift, so every flip-flop takes its SI input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in shift mode, so rst_n bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]

source constraints/ofec_top_1200.sdc

# scan chains
set_input_delay {*}$outside_clk -max 4000 $clk_scan_in
set_input_delay {*}$outside_clk -min 0 $clk_scan_in
set_output_delay {*}$outside_clk -max 4000 $clk_scan_out
set_output_delay {*}$outside_clk -min 0 $clk_scan_out
set_input_delay {*}$outside_hclk -max 4000 $hclk_scan_in
set_input_delay {*}$outside_hclk -min 0 $hclk_scan_in
set_output_delay {*}$outside_hclk -max 4000 $hclk_scan_out
set_output_delay {*}$outside_hclk -min 0 $hclk_scan_out
