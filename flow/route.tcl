source flow/setup.tcl
source flow/report.tcl
source flow/pins.tcl
set ::clock_tree_built 1
load_stage $build/5_cts.odb
source $settings
set_propagated_clock [all_clocks]

# spare groups, where the level's settings place them before routing
if {[info exists spare_sites]} {
    place_spares $spare_sites
    detailed_placement
    check_placement
}

# global route
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_grt

# design rules on the global routes
# Timing is left to the repair on extracted wires. The global routes' estimates read the slow corner up to
# 150 ps worse than extraction, and repairs against them only added cells.
global_route -start_incremental
repair_design_rules
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion.rpt
check_placement

# ASAP7 has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build/5_route_antennas.rpt

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# repair on extracted wires, where the router's tool has a step for it
cut_resistances
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
    set before [cell_names]
    source $::env(ROUTED_REPAIR_HOOK)
    record_hold_cells $before $build/hold_cells.txt
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_stage 5_route
report_hold_cells $build/hold_cells.txt $build/5_route.rpt
save_stage 5_route
