source flow/top/setup.tcl
load_stage 9_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

# spine: one unbranched chain of buffers from the corner pin east along the station band to mid-die,
# on M6 and M7 at double width and spacing
set spine_y 5.4
set spine_step 45.0
set middle [expr {$die_width / 2.0}]
set stops {}
for {set x $spine_step} {$x < $middle - 1.0} {set x [expr {$x + $spine_step}]} {
    lappend stops $x
}
lappend stops $middle

create_ndr -name clock_spine -width {M1:M5 *1 M6:M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
set net [get_nets -of_objects [get_ports clk]]
set spine_nets {}
set spine_buffers {}
set index 0
foreach x $stops {
    lappend spine_nets [get_full_name $net]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location [list $x $spine_y] \
        -buffer_name clk_spine_$index -net_name clk_spine_$index]
    lappend spine_buffers [get_full_name $buffer]
    set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    incr index
}
set root [get_full_name $net]
foreach name $spine_buffers {
    set_dont_touch [get_cells $name]
    [$block findInst $name] setPlacementStatus FIRM
}
foreach name $spine_nets {
    assign_ndr -ndr clock_spine -net $name
    set_net_routing -layers M6-M7 [get_nets $name]
}
puts "spine: [llength $stops] buffers, tree from $root at [format %.1f $middle] um"

# The tree builder goes through the spine and balances the gated branches with the free ones only when it
# starts from the clock's source. Named as roots (-clk_nets), the nets behind the clock gates got trees of
# their own on top of the gates' latency, and the mesh stations came 580 ps after the lanes' pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_size 20 -sink_clustering_max_diameter 30
settle_fences
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $results/reports
report_clock_latency -include_internal_latency -digits 1 > $results/reports/clock.txt
report_clock_skew -include_internal_latency -digits 1 >> $results/reports/clock.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $results/reports/clock.txt
report_worst_slack -max -digits 1 >> $results/reports/clock.txt
report_worst_slack -min -digits 1 >> $results/reports/clock.txt

save_stage 10_clock
