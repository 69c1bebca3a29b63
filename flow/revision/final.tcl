set ::clock_tree_built 1
set out $::env(REVISION_BUILD)
source flow/top/setup.tcl

# the changed connections, then each touched and new net's wiring: its kept elements and its new branch
read_db $out/1_patched.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $out/4_wires.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

file mkdir $out/reports
check_placement -verbose
drt::check_drc -output_file $out/reports/14_final_drc.rpt
write_db $out/14_final.odb
write_def $out/14_final.def
write_verilog $out/14_final.v

# extracted timing at both corners
cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/14_final.spef
foreach corner $corners {
    read_spef -corner $corner $out/14_final.spef
}
set report [open $out/reports/14_final.txt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
    puts $report $line
    puts "revision: $line"
}

close $report

# the used spare flip-flops, found by their cleared dont_touch
set registers {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![$inst isDoNotTouch]
            && [string match SDF* [[$inst getMaster] getName]]} {
        lappend registers [$inst getName]
    }
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/14_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/14_final_hold.txt
set register_report [open $out/reports/14_final_register.txt w]
close $register_report
foreach register $registers {
    foreach corner $corners {
        foreach delay {max min} {
            report_checks -to [get_cells $register] -path_delay $delay -corner $corner -digits 1 -fields {slew cap} \
                >> $out/reports/14_final_register.txt
            report_checks -from [get_cells $register] -path_delay $delay -corner $corner -digits 1 -fields {slew cap} \
                >> $out/reports/14_final_register.txt
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/14_final.txt
report_design_area >> $out/reports/14_final.txt
