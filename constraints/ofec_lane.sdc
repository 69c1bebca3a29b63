set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The history banks have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# payload from the gearbox
set_input_delay {*}$outside -max 640 [get_ports {pay_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pay_data[*]}]
# adv drives the banks' read address and the clock gates, so it gets more of the cycle inside the lane
set_input_delay {*}$outside -max 470 [get_ports {pay_valid pay_restart}]
set_input_delay {*}$outside -min 0 [get_ports {pay_valid pay_restart}]

# coded rows to the output station
set_output_delay {*}$outside -max 640 [get_ports {row_valid row_bstart row_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {row_valid row_bstart row_data[*]}]

# history mesh
set_output_delay {*}$outside -max 700 [get_ports {hist_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hist_out[*]}]
# Flat timing leaves the top's wire from station B over 150 ps in hand, so 20 ps of it moves into the lane.
set_input_delay {*}$outside -max 680 [get_ports {hist_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hist_in[*]}]

# registered reset
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lane number
# lane_id is tied at the top and never changes, and it gets the budget of the registered reset.
set_input_delay {*}$outside -max 450 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]

