# Release 2.0, clk at 833 ps: release 1.3's top constraints with the three bounds tied to one clk period at
# 833 ps. The port delays are the specification's, as released.
set_clock_uncertainty -setup 28 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history banks are seen only when the lanes are read as netlists (flat timing). They have a typical
# view alone, so they get twice the margin of the cells.
set banks [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $banks]} {
    set_timing_derate -early 0.90 -cell_delay $banks
    set_timing_derate -late 1.10 -cell_delay $banks
}

source /opt/signoff/sdc.tcl
set outside_clk [at_mean_arrival clk]
set outside_hclk [at_mean_arrival hclk]

# payload input
set_input_delay {*}$outside_clk -max 470 [get_ports {pay_valid pay_sof pay_data[*]}]
set_input_delay {*}$outside_clk -min 0 [get_ports {pay_valid pay_sof pay_data[*]}]

# coded rows
set_output_delay {*}$outside_clk -max 375 [get_ports {row_valid row_bstart row_data[*]}]
set_output_delay {*}$outside_clk -min 0 [get_ports {row_valid row_bstart row_data[*]}]

# AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside_hclk -max 1250 $bus_inputs
set_input_delay {*}$outside_hclk -min 0 $bus_inputs
set_output_delay {*}$outside_hclk -max 1250 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$outside_hclk -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# scan chain ports, bit 14 on hclk and every other bit on clk
set clk_scan_in {}
set clk_scan_out {}
for {set bit 0} {$bit < 47} {incr bit} {
    if {$bit != 14} {
        lappend clk_scan_in "scan_in\[$bit\]"
        lappend clk_scan_out "scan_out\[$bit\]"
    }
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set hclk_scan_in [get_ports {scan_in[14]}]
set hclk_scan_out [get_ports {scan_out[14]}]

# reset of the clk domain
# rst_n is asserted asynchronously and released through the two-stage synchronizer, so it is bounded
# rather than timed against clk. The register block also samples it through a two-stage synchronizer on
# hclk. test_mode passes it to the registered resets in shift mode.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clock domain crossings
# hclk to clk: the request and the select of the two sent copies enter two-stage synchronizers. A copy
# is written only while clk cannot load it, so the bound keeps every bit within one clk period of the
# request or select that makes it loadable.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# clk to hclk: acknowledge, configured and locked enter synchronizers, and the counter snapshot is
# held from the acknowledge until hclk has copied it, through rst_n too. Bounded the same way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
