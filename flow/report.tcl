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
        if {[$master getType] eq "CORE_SPACER"} continue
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

    # setup and hold at each corner
    set handle [open $file a]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set line [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
            [worst_slack -min -scene $corner]]
        puts $handle $line
        puts $line
    }
    close $handle
}

# Insertion and skew of the registers at each corner, from the mean of early and late arrival, and the
# arrival at the banks' clock pins.
proc report_clock_tree {file title {mode write}} {
    set handle [open $file [expr {$mode eq "append" ? "a" : "w"}]]
    puts $handle "== $title"
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "clock %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, spread %.1f ps" \
            $corner [llength $times] $mean $low $high [expr {$high - $low}]]
        puts $handle $line
        puts $line
    }
    close $handle
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach name {wclk rclk} { lappend banks "[$inst getName]/$name" }
        }
    }
    foreach scene [sta::scenes] {
        foreach pin $banks { report_arrival -scene [$scene name] [get_pins $pin] >> $file }
    }
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
}

proc cell_names {} {
    lmap inst [[ord::get_db_block] getInsts] { $inst getName }
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cells that hold repair added, kept in a file so that later stages can count what is left of them.
proc record_hold_cells {before file} {
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    set names {}
    if {[file exists $file]} {
        set handle [open $file]
        set names [split [string trim [read $handle]] "\n"]
        close $handle
    }
    foreach name [cell_names] {
        if {![dict exists $known $name]} { lappend names $name }
    }
    set handle [open $file w]
    puts $handle [join [lsort -unique $names] "\n"]
    close $handle
}

proc report_hold_cells {list file} {
    set handle [open $list]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set block [ord::get_db_block]
    set count 0
    set hold 0.0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        incr count
        set hold [expr {$hold + [cell_area $inst]}]
    }
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set total [expr {$total + [cell_area $inst]}]
    }
    set line [format "hold cells %d, %.1f um2, %.1f%% of %.1f um2 of cells" $count $hold [expr {100 * $hold / $total}] $total]
    set handle [open $file a]
    puts $handle $line
    close $handle
    puts $line
}
