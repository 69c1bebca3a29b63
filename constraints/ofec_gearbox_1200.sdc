# Release 2.0, clk at 833 ps. A budget of B ps leaves the gearbox 833 - 28 - B ps inside and the top the rest.
# Each budget starts from release 1.3's split scaled to the shorter cycle, B(833) = B(941) x 805 / 913 (the
# speed grade study, Constraints), except where the study's flat run gave the top's side room to spare: there
# the gearbox keeps release 1.3's time inside.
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
set_input_delay {*}$outside -max 397 [get_ports {beat_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {beat_data[*]}]
# beat_valid and beat_sof steer the queue's clock gates, whose check comes about 220 ps ahead of the
# registers' clock, so they get more of the cycle inside
set_input_delay {*}$outside -max 350 [get_ports {beat_valid beat_sof}]
set_input_delay {*}$outside -min 0 [get_ports {beat_valid beat_sof}]

# sets to the lanes
set_output_delay {*}$outside -max 564 [get_ports {set_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {set_data[*]}]
# adv leaves straight from its register, so the lanes get the time it does not need here
# With adv's registers clocked one buffer ahead rather than two, adv keeps 28 ps more of the cycle here; the top's
# wire to the lanes met with 90 ps in hand in flat timing (run FT4).
set_output_delay {*}$outside -max 660 [get_ports {set_valid set_restart}]
set_output_delay {*}$outside -min 0 [get_ports {set_valid set_restart}]

# status pulses to the counters
set_output_delay {*}$outside -max 564 [get_ports {stat_*}]
set_output_delay {*}$outside -min 0 [get_ports {stat_*}]

# registered reset and configuration
# The configuration comes from registers of the top's clk domain, as the reset does, so it gets the reset's budget.
# The lanes' reset met with 70 ps in hand on the top's side at 833 ps (study, SG3 flat), so these keep 463 ps inside.
set_input_delay {*}$outside -max 342 [get_ports {rst_n cfg_enable cfg_align cfg_relock}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_enable cfg_align cfg_relock}]
