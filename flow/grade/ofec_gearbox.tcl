source flow/ofec_gearbox.tcl
