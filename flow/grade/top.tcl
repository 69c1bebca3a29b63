# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $results/spare_sites.tcl

# The routed repair keeps 3 ps of hold in hand, not release 1.0's 8. At 8 it padded the payload inputs with
# eleven delay cells, which left their setup 18.4 ps short; at 3 the top met setup by 14.9 ps and hold by 0.9 ps.
set top_routed_hold_margin 3
