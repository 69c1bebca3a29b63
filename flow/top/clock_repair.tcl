set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage 10_clock

# The payload inputs carry no minimum delay and meet registers clocked at the tree's full latency, so
# they need hold cells; the RVT delay cells give about twice a buffer's delay for their area.
unset_dont_use {HB*xp67_ASAP7_75t_R}

repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 8
settle_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 5
settle_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $results/reports
report_corners $results/reports/11_clock_repair.txt

save_stage 11_clock_repair
