source flow/top/setup.tcl
load_stage $::env(REPORT_STAGE)
estimate_parasitics -placement

set reports $::results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.txt
report_worst_slack -max -digits 1 > $reports/summary.txt
report_worst_slack -min -digits 1 >> $reports/summary.txt
report_tns -digits 1 >> $reports/summary.txt
foreach group {clk hclk} {
    report_checks -path_delay max -path_group $group -format end -group_path_count 5 -digits 1 \
        >> $reports/summary.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# worst path into each partition and out of it
file delete $reports/partitions.txt
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    report_checks -path_delay max -to [get_pins $name/* -filter "direction == input"] -digits 1 \
        >> $reports/partitions.txt
    report_checks -path_delay max -from [get_pins $name/* -filter "direction == output"] -digits 1 \
        >> $reports/partitions.txt
}

# cells by kind
set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} kind
    regsub {x[0-9p]+$} $kind {} kind
    dict incr kinds $kind
}
set out [open $reports/cells.txt w]
foreach kind [lsort [dict keys $kinds]] {
    puts $out [format "%-12s %6d" $kind [dict get $kinds $kind]]
}
puts $out [format "%-12s %6d" total [llength [[ord::get_db_block] getInsts]]]
close $out
