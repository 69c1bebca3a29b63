source flow/setup.tcl
source flow/pins.tcl
source flow/scan_check.tcl
load_stage $build/2_floorplan.odb
source $settings

# first placement, for the chain order only
global_placement -density $place_density

source flow/scan_stitch.tcl
check_chains $build/3_stitch_chains.rpt

save_stage 3_stitch
