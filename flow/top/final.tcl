set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage [expr {[info exists ::env(TOP_ROUTED_STAGE)] ? $::env(TOP_ROUTED_STAGE) : "13_route"}]
source flow/top/clock_balance.tcl

check_placement -verbose
drt::check_drc -output_file $results/reports/14_final_drc.rpt

# The sign-off's check_placement indexes its rows from the core's bottom and stops on a band without rows,
# so the mesh band gets its rows back, empty, now that nothing more is placed.
set block [ord::get_db_block]
set first [lindex [$block getRows] 0]
set site [$first getSite]
set step [$site getHeight]
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set ys [lsort -integer [dict keys $rows]]
set width [[$block getDieArea] xMax]
set count 0
for {set index 1} {$index < [llength $ys]} {incr index} {
    set low [lindex $ys [expr {$index - 1}]]
    for {set y [expr {$low + $step}]} {$y < [lindex $ys $index]} {incr y $step} {
        set orient [dict get $rows [expr {$y % (2 * $step) == [lindex $ys 0] % (2 * $step) ? [lindex $ys 0] : [lindex $ys 1]}]]
        odb::dbRow_create $block mesh_row_$count $site 0 $y $orient HORIZONTAL [expr {$width / [$site getWidth]}] \
            [$site getWidth]
        incr count
    }
}
puts "mesh band: $count empty rows"

# Extraction drops the router's patches, so the layout is written first.
save_stage 14_final
write_verilog $results/14_final.v

# parasitics, timing at both corners
cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/14_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/14_final.spef
}
read_sdc $func_sdc
file mkdir $results/reports
report_corners $results/reports/14_final.txt
report_clock_balance $results/reports/14_clock_balance.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $results/reports/14_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $results/reports/14_hold.txt
report_tns -digits 1 >> $results/reports/14_final.txt
report_tns -min -digits 1 >> $results/reports/14_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/14_final.txt
report_design_area >> $results/reports/14_final.txt
