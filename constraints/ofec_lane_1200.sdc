# Release 2.0, clk at 833 ps. A budget of B ps leaves the lane 833 - 28 - B ps inside and the top the rest.
# Each budget starts from release 1.3's split scaled to the shorter cycle, B(833) = B(941) x 805 / 913 (the
# speed grade study, Constraints), except where the study's flat run gave the top's side room to spare: there
# the lane keeps release 1.3's time inside.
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
set_input_delay {*}$outside -max 564 [get_ports {pay_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pay_data[*]}]
# adv drives the banks' read address and the clock gates, so it gets more of the cycle inside the lane
set_input_delay {*}$outside -max 414 [get_ports {pay_valid pay_restart}]
set_input_delay {*}$outside -min 0 [get_ports {pay_valid pay_restart}]

# coded rows to the output station
set_output_delay {*}$outside -max 564 [get_ports {row_valid row_bstart row_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {row_valid row_bstart row_data[*]}]

# history mesh
# hist_out_q stands on the banks' gated tree, clocked 60 to 80 ps after the mean, and the top's wire to station A
# met with 76 ps in hand at 833 ps (study, SG3 flat, but for one bit of clustered buffers), so 47 ps of it moves
# into the lane.
set_output_delay {*}$outside -max 570 [get_ports {hist_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {hist_out[*]}]
# The top's wire from station B met with 219 ps in hand at 833 ps (study, SG3 flat), so the lane keeps its 233 ps.
set_input_delay {*}$outside -max 572 [get_ports {hist_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hist_in[*]}]

# registered reset
# The top's side met with 70 ps in hand at 833 ps (study, SG3 flat), so the lane keeps its 463 ps.
set_input_delay {*}$outside -max 342 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lane number
# lane_id is tied at the top and never changes, so the top's side carries no path and the lane keeps 505 ps.
# With the reset's 463 ps the bank read selects missed by 0.7 ps in the whole sign-off run.
set_input_delay {*}$outside -max 300 [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]

