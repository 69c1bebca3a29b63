source flow/setup.tcl
source flow/report.tcl
set ::clock_tree_built 1
load_stage $build/5_cts.odb
set_propagated_clock [all_clocks]

# Hold repair may use the RVT delay cells, which give about twice the delay of a buffer for their area.
unset_dont_use {HB*xp67_ASAP7_75t_R}

# global route
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_grt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
record_hold_cells $before $build/hold_cells.txt
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
check_placement

# ASAP7 has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build/5_route_antennas.rpt

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
estimate_parasitics -global_routing
report_stage 5_route
report_hold_cells $build/hold_cells.txt $build/5_route.rpt
save_stage 5_route
