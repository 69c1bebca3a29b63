source flow/setup.tcl
source flow/pins.tcl
source flow/report.tcl
source flow/scan_check.tcl
load_stage $build/3_stitch.odb
source $settings

global_placement -timing_driven -density $place_density

# a buffer at every port, for the top's wires and the sign-off's electrical rules
buffer_ports

# design rules, then timing
estimate_parasitics -placement
repair_design_rules
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
check_chains $build/4_place_chains.rpt
save_stage 4_place
