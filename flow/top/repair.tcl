source flow/top/setup.tcl
load_stage 8_place

estimate_parasitics -placement

# scan_en is held by case analysis, and would keep every one of its loads unbuffered without -case_ports
set_max_fanout 24 [current_design]
set_max_transition 320 [all_outputs]
repair_design -case_ports
repair_timing -setup -skip_pin_swap
settle_fences
detailed_placement

# Buffers that stood over a partition or in the mesh band moved to the nearest row, so repair once more
# from the legal places.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
settle_fences
detailed_placement
check_placement -verbose

save_stage 9_repair
