set ::clock_tree_built 1
set out $::env(SPARE_BUILD)
set final $::env(SPARE_FINAL)

# a level's libraries at both corners, the placed layout and the tie nets' wiring from the routing session
if {$::env(LEVEL) eq "ofec_top"} {
    source flow/top/setup.tcl
} else {
    source flow/setup.tcl
}
read_db $out/1_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $out/2_ties_wires.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [$inst isDoNotTouch]} {
        incr spares
    }
}
puts "spares: $spares spare and tie cells are dont_touch"

file mkdir $out/reports
check_placement -verbose
drt::check_drc -output_file $out/reports/${final}_drc.rpt
write_db $out/$final.odb
write_def $out/$final.def
write_verilog $out/$final.v

# extracted timing at both corners
cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$final.spef
foreach corner $corners {
    read_spef -corner $corner $out/$final.spef
}
set report [open $out/reports/$final.txt w]
foreach scene [sta::scenes] {
    set corner [$scene name]
    set line [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
        [worst_slack -min -scene $corner]]
    puts $report $line
    puts "spares: $line"
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/reports/${final}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/${final}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/reports/$final.txt
report_design_area >> $out/reports/$final.txt
