source flow/ofec_gearbox.tcl

# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $build/spare_sites.tcl
