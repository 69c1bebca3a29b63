source flow/setup.tcl
source flow/pins.tcl
load_stage $build/2_floorplan.odb
source flow/$level.tcl

# first placement, for the chain order only
global_placement -density $place_density

source flow/scan_stitch.tcl

save_stage 3_stitch
