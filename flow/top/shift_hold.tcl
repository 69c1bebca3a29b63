set ::clock_tree_built 1
source flow/top/setup.tcl

# The functional constraints cut the chain inputs, so their hold is repaired here in shift mode, in a session
# of its own: constraints read later add to those read before.
load_stage 11_clock_repair $shift_sdc
unset_dont_use {HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 8
settle_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $results/reports/11_shift_hold.txt

save_stage 11_shift_hold
