source flow/ofec_gearbox.tcl

# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $build/spare_sites.tcl

# adv's registers are clocked one buffer ahead of the free tree, not two. Two put u_control.set_restart about
# 45 ps before the gearbox's mean in flat timing, and its pair with the top's gearbox_rst_q reached 104.1 ps
# of skew against the specification's 100 ps; its budget gives the gearbox 28 ps more instead.
set early_levels 1
