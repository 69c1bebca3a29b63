proc report_stage {name} {
    global build
    set file $build/$name.rpt
    report_tns > $file
    report_wns >> $file
    report_worst_slack >> $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file

    # cells by kind and threshold
    set counts [dict create total 0 flops 0 R 0 L 0 SL 0 taps 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} { dict incr counts macros; continue }
        if {[string match TAPCELL* $master_name]} { dict incr counts taps; continue }
        dict incr counts total
        if {[string match SDF* $master_name] || [string match DFF* $master_name]} { dict incr counts flops }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} { dict incr counts $vt }
    }
    set total [dict get $counts total]
    set line [format "cells %d, flops %d, RVT %d (%.1f%%), LVT %d (%.1f%%), SLVT %d (%.1f%%), taps %d, macros %d" \
        $total [dict get $counts flops] \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
        [dict get $counts taps] [dict get $counts macros]]
    set handle [open $file a]
    puts $handle $line
    close $handle
    puts $line
    if {[dict get $counts SL] > 0.32 * $total} {
        puts "Warning: SLVT cells are over 32% of the cells"
    }
    puts "worst slack [worst_slack -max], total negative slack [total_negative_slack -max]"
}
