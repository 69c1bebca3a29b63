suppress_msg 1212
set out $::env(FLAT_OUT)

source [file join [file dirname [info script]] session.tcl]

set summary [open $out/summary.txt w]

# port budgets count from this register, which the constraints chose among every level's registers
foreach key [array names ::clock_arrival::chosen] {
    puts $summary "reference [string map {, " "} $key]"
}

# annotation
# Drivers of nets without loads (the adders' unused carry outputs) go unannotated and do not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.rpt w]
puts $handle $text
close $handle
puts $summary "unannotated_loaded [unannotated_loaded $text]"

with_output_to_variable text { check_setup -verbose }
set handle [open $out/check_setup.rpt w]
puts $handle $text
close $handle

# slack
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set tns [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts $summary [format "%s_wns %.2f" $check $worst]
    puts $summary [format "%s_tns %.2f" $check $tns]
    puts $summary "${check}_violations $failing"
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 2 > $out/$check.rpt
}

# paths across the partition boundaries
set partitions {}
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} { lappend partitions [get_full_name $instance] }
}
puts $summary "partitions [llength $partitions]"
foreach {check side} {setup max hold min} {
    set ends {}
    foreach partition $partitions {
        set pins [get_pins $partition/*]
        foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
            set start [get_full_name [get_property $end startpoint]]
            set stop [get_full_name [get_property $end endpoint]]
            dict set ends "$start $stop" [list [get_property $end slack] $partition $start $stop]
        }
    }
    set ranked [lsort -real -index 0 [dict values $ends]]
    foreach entry [lrange $ranked 0 9] {
        lassign $entry slack partition start stop
        puts $summary [format "crossing_%s %.2f %s %s %s" $check $slack $partition $start $stop]
    }
    set handle [open $out/crossing_$check.rpt w]
    close $handle
    foreach partition $partitions {
        report_checks -through [get_pins $partition/*] -path_delay $side -group_path_count 1 -fields {slew cap fanout} \
            -digits 2 >> $out/crossing_$check.rpt
    }
}

# worst paths through each port group of the partitions, for the budget table
set port_groups {
    lane_pay_data {u_lane*/pay_data[*]}
    lane_adv {u_lane*/pay_valid u_lane*/pay_restart}
    lane_rows {u_lane*/row_valid u_lane*/row_bstart u_lane*/row_data[*]}
    lane_hist_out {u_lane*/hist_out[*]}
    lane_hist_in {u_lane*/hist_in[*]}
    lane_rst_n {u_lane*/rst_n}
    gearbox_beat {u_gearbox/beat_*}
    gearbox_set_data {u_gearbox/set_data[*] u_gearbox/stat_*}
    gearbox_adv {u_gearbox/set_valid u_gearbox/set_restart}
    gearbox_rst_n {u_gearbox/rst_n}
}
foreach {group patterns} $port_groups {
    set pins [get_pins -quiet $patterns]
    foreach {check side} {setup max hold min} {
        set slack none
        if {[llength $pins]} {
            foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set slack [format %.2f [get_property $end slack]]
            }
        }
        puts $summary "group_$check $group $slack"
    }
}

# worst paths captured by each clock, and into and out of the cells that FLAT_CELLS names
foreach clock [all_clocks] {
    foreach {check side} {setup max hold min} {
        set slack none
        foreach end [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [format %.2f [get_property $end slack]]
        }
        puts $summary "clock_$check [get_name $clock] $slack"
    }
}
foreach name [expr {[info exists ::env(FLAT_CELLS)] ? $::env(FLAT_CELLS) : ""}] {
    set cell [get_cells -quiet $name]
    foreach {check side} {setup max hold min} {
        foreach way {to from} {
            set slack none
            if {[llength $cell]} {
                foreach end [find_timing_paths -$way $cell -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set slack [format %.2f [get_property $end slack]]
                }
                report_checks -$way $cell -path_delay $side -fields {slew cap} -digits 2 >> $out/cells.rpt
            }
            puts $summary "cell_${check}_$way $name $slack"
        }
    }
}

# clock arrivals at every flop and bank clock pin of clk
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS)} {
    set sinks [all_registers -clock clk -edge_triggered -clock_pins]
    foreach bank [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64"] {
        foreach pin [get_pins -of_objects $bank] {
            if {[get_property [$pin liberty_port] is_register_clock]} { lappend sinks $pin }
        }
    }
    set handle [open $out/clock_sinks.txt w]
    foreach pin [lsort -unique $sinks] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        puts $handle "[get_full_name $pin] [get_property [$pin instance] ref_name] $early $late"
    }
    close $handle

    # partition clock pins, at the loads of the clock net just inside each partition
    set handle [open $out/clock_partitions.txt w]
    foreach partition $partitions {
        foreach load [leaf_loads [get_nets $partition/clk]] {
            puts $handle "$partition [get_full_name $load] [get_property $load arrival_min_rise] [get_property $load arrival_max_rise]"
        }
    }
    close $handle

    report_clock_skew -setup -digits 2 > $out/clock_skew.rpt
    report_clock_skew -hold -digits 2 >> $out/clock_skew.rpt

    # worst skew between flops and banks
    # The timer's skew report also pairs a register with the clock pin of a clock gate, which is no sink of the
    # tree, so the skew of each endpoint's worst setup path is taken here, between register and bank pins alone.
    # Its hold skew counts the reconvergence pessimism with the wrong sign, so only setup pairs are used.
    set handle [open $out/clock_pairs.txt w]
    set worst ""
    foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        if {![$end is_check] || [$end is_gated_clock]} continue
        if {[string first / [get_full_name $start]] < 0 || [string first / [get_full_name $stop]] < 0} continue
        if {[get_name [$end target_clk]] ne "clk"} continue
        if {[string match ICG* [get_property [$stop instance] ref_name]]} continue
        set skew [sta::time_sta_ui [$end clk_skew]]
        if {$worst eq "" || $skew > [lindex $worst 0]} {
            set worst [list $skew [get_full_name $start] [get_full_name $stop]]
        }
    }
    if {$worst ne ""} { puts $handle [join $worst] }
    close $handle
}

puts $summary "complete"
close $summary
