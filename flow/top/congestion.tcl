source flow/top/setup.tcl
load_stage 9_repair

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -guide_file $results/reports/route.guide \
    -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
