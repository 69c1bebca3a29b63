source flow/setup.tcl
source flow/report.tcl
source flow/pins.tcl
source flow/scan_check.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
set_propagated_clock [all_clocks]

# fill every gap in the rows
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final

# extracted timing at both corners
cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
report_clock_tree $build/6_final_clock.rpt "extracted"
report_hold_cells $build/hold_cells.txt $build/6_final.rpt
check_chains $build/6_final_chains.rpt
