source flow/top/setup.tcl
load_stage 7_stitch

global_placement -timing_driven -incremental -density 0.6
settle_fences
save_stage 8_place
