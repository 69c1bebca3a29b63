set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage 13_route
source flow/top/clock_balance.tcl

check_placement -verbose
drt::check_drc -output_file $results/reports/14_final_drc.rpt

# Extraction drops the router's patches, so the layout is written first.
save_stage 14_final
write_verilog $results/14_final.v

# parasitics, timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/14_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/14_final.spef
}
read_sdc constraints/ofec_top.func.sdc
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
