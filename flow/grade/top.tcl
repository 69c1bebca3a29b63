# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $results/spare_sites.tcl

# trial: the routed repair's hold margin
if {[info exists ::env(GRADE_ROUTED_HOLD_MARGIN)]} { set top_routed_hold_margin $::env(GRADE_ROUTED_HOLD_MARGIN) }
