# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $results/spare_sites.tcl
