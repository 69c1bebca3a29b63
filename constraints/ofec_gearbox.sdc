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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# beats from the input station
set_input_delay {*}$outside -max 450 [get_ports {beat_valid beat_sof beat_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {beat_valid beat_sof beat_data[*]}]

# sets to the lanes
set_output_delay {*}$outside -max 640 [get_ports {set_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {set_data[*]}]
# adv leaves straight from its register, so the lanes get the time it does not need here
set_output_delay {*}$outside -max 780 [get_ports {set_valid set_restart}]
set_output_delay {*}$outside -min 0 [get_ports {set_valid set_restart}]

# status pulses to the counters
set_output_delay {*}$outside -max 640 [get_ports {stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {stat_*}]

# registered reset and configuration
# The configuration comes from registers of the top's clk domain, as the reset does, so it gets the reset's budget.
set_input_delay {*}$outside -max 450 [get_ports {rst_n cfg_enable cfg_align cfg_relock}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_enable cfg_align cfg_relock}]
