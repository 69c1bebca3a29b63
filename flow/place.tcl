source flow/setup.tcl
source flow/pins.tcl
source flow/report.tcl
load_stage $build/3_stitch.odb
source flow/$level.tcl

global_placement -timing_driven -density $place_density

# design rules, then timing
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
