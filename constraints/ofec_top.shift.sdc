create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ofec_top.sdc

# scan chains, bit 14 on hclk and every other bit on clk
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
    if {$bit != 14} {
        lappend clk_scan_in "scan_in\[$bit\]"
        lappend clk_scan_out "scan_out\[$bit\]"
    }
}
set_input_delay {*}$outside_clk -max 4000 [get_ports $clk_scan_in]
set_input_delay {*}$outside_clk -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$outside_clk -max 4000 [get_ports $clk_scan_out]
set_output_delay {*}$outside_clk -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$outside_hclk -max 4000 [get_ports {scan_in[14]}]
set_input_delay {*}$outside_hclk -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$outside_hclk -max 4000 [get_ports {scan_out[14]}]
set_output_delay {*}$outside_hclk -min 0 [get_ports {scan_out[14]}]
