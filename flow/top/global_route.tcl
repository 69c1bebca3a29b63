set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage 11_shift_hold
source flow/top/clock_balance.tcl

# spare groups, where a grade's settings place them before routing
if {[info exists spare_sites]} {
    place_spares $spare_sites
    settle_fences
    detailed_placement
    check_placement -verbose
}

route_settings
file mkdir $results/reports
global_route -guide_file $results/12_global_route.guide -congestion_iterations 100 \
    -congestion_report_file $results/reports/12_congestion_first.rpt -verbose

# repair on the routed estimates
unset_dont_use {HB*xp67_ASAP7_75t_R}
estimate_parasitics -global_routing
read_sdc $func_sdc
repair_timing -setup -skip_pin_swap -setup_margin 5
repair_timing -hold -hold_margin 0 {*}[hold_missed_options]
settle_fences
detailed_placement
check_placement -verbose

# The incremental route left 46 tracks of overflow where a full one left none, so the repaired design is
# routed again from scratch.
global_route -guide_file $results/12_global_route.guide -congestion_iterations 100 \
    -congestion_report_file $results/reports/12_congestion.rpt -verbose

# The clock taps take their delay cells and sizes on the routed estimates, which came within 15 ps of the
# extracted insertion at the partition pins where the placement's were 60 ps off. They put the register
# trees about 20 ps later than extraction did, so the register taps aim 15 ps late here.
set clock_estimate {estimate_parasitics -global_routing}
set register_bias 15.0
estimate_parasitics -global_routing
delay_partition_taps
delay_taps
size_taps
detailed_placement
check_placement -verbose
global_route -guide_file $results/12_global_route.guide -congestion_iterations 100 \
    -congestion_report_file $results/reports/12_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $results/reports/12_global_route.txt
report_clock_balance $results/reports/12_clock_balance.txt

save_stage 12_global_route
