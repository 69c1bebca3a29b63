set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage 12_global_route

# The saved stage holds no guides, so the route is made again; with no overflow it stops here otherwise.
route_settings
global_route -guide_file $results/13_route.guide -congestion_iterations 100 \
    -congestion_report_file $results/reports/13_congestion.rpt

# Fillers go in before the route, so that the router sees the decap cells' metal. There is no later
# placement step to move cells.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

file mkdir $results/reports
detailed_route -output_drc $results/reports/13_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_antennas

# The taps' sizes were set on the routed estimates, and the detailed route still moved the partition pins
# apart by up to 14 ps. A threshold changes a tap's delay without moving a wire. The thresholds are chosen
# ahead of the repair on extracted wires, so that it repairs against the clock as it will stand: chosen only
# after it, they moved the worst hold in the top from +7.2 to +1.9 ps and the worst setup from +6.6 to +2.1
# ps. The repair's new wires move the clock too (the gearbox's leaf by 14 ps in run K6), so they are chosen
# again after it.
source flow/top/clock_balance.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
threshold_taps

# Repair on extracted wires: slew on the long bus nets passed the 320 ps limit there by up to 33 ps, with
# none left on the estimates. The router's own step extracts, repairs, routes the changed nets again and
# takes back a round that ends worse.
# The hold margin leaves room for the thresholds chosen after the repair, which moved the worst hold in the
# top from +7.1 to +1.7 ps in the flow and to -0.1 ps in flat timing at FF (run K7, a scan link between two
# mesh stations).
cut_resistances
set routed_setup_margin 5
set routed_hold_margin [expr {[info exists top_routed_hold_margin] ? $top_routed_hold_margin : 8}]
if {[llength [info procs before_routed_repair]]} { before_routed_repair }
if {[info exists ::env(ROUTED_REPAIR_HOOK)]} {
    source $::env(ROUTED_REPAIR_HOOK)
}
check_placement -verbose

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
threshold_taps

save_stage 13_route
