suppress_msg 1212
set out $::env(STUDY_OUT)
set side $::env(STUDY_SIDE)
set check [expr {$side eq "max" ? "setup" : "hold"}]

source [file join $::env(STUDY_ROOT) signoff flat session.tcl]

set summary [open $out/summary.txt w]
foreach key [array names ::clock_arrival::chosen] {
    puts $summary "reference [string map {, " "} $key]"
}

# annotation
# Drivers of nets without loads (the adders' unused carry outputs) do not count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
puts $summary "unannotated_loaded [unannotated_loaded $text]"

# slack
puts $summary [format "wns %.2f" [worst_slack -$side]]
puts $summary [format "tns %.2f" [total_negative_slack -$side]]
puts $summary "violations [sta::endpoint_violation_count $side]"
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 2 \
    > $out/$check.rpt

# every endpoint with its worst path
set handle [open $out/endpoints.tsv w]
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set role [expr {[$end is_path_delay] ? "max_delay" : [$end is_gated_clock] ? "gating" : [$end check_role]}]
    set clocks {}
    foreach key {startpoint_clock endpoint_clock} {
        set clock [get_property $end $key]
        lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    puts $handle [join [list [format %.2f [get_property $end slack]] [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]] {*}$clocks $role] "\t"]
}
close $handle

# minimum period of the partitions' timing views
if {$side eq "max"} {
    report_check_types -min_period -violators -no_line_splits -digits 2 > $out/min_period.rpt
    report_check_types -min_period -no_line_splits -digits 2 >> $out/min_period.rpt
}

# register stages of the flat design, each apart from the resets and controls that share its endpoints
set stages {
    row_to_quarter {u_lane*/row_q*} {u_out_station.gen_full_set.gen_quarter*.quarter_q*}
    quarter_to_port {u_out_station.gen_full_set.gen_quarter*.quarter_q*} {u_out_station.row_data_q*}
    hist_out_to_a {u_lane*/hist_out_q*} {u_mesh.*.station_a*}
    a_to_b {u_mesh.*.station_a*} {u_mesh.*.station_b*}
    b_to_hist_in {u_mesh.*.station_b*} {u_lane*/hist_in_q*}
    reset_to_mesh {u_clkrst.top_rst_q*} {u_mesh.*}
    set_data_to_pay {u_gearbox/u_pack.set_data*} {u_lane*/pay_q*}
    adv_to_lane {u_gearbox/u_control.set_valid* u_gearbox/u_control.set_restart*} {u_lane*/*}
    count_to_partial {u_lane*/set_count_q*} {u_lane*/g_row*.u_parity.partial_q*}
    data_to_partial {u_lane*/pay_q* u_lane*/hist_in_q* u_lane*/g_piece*} {u_lane*/g_row*.u_parity.partial_q*}
    to_row {u_lane*/*} {u_lane*/row_q*}
    to_coarse {u_gearbox/*} {u_gearbox/u_pack.coarse_q*}
    to_set_data {u_gearbox/*} {u_gearbox/u_pack.set_data*}
    to_counters {u_regs.*} {u_regs.u_counters.count_q*}
    payload_ports {pay_*} {u_in_station.*}
}
if {$::env(STUDY_LEVEL) eq "flat"} {
    foreach {name from to} $stages {
        set starts [concat [get_cells -quiet $from] [get_ports -quiet $from]]
        set ends [get_cells -quiet $to]
        if {![llength $starts] || ![llength $ends]} {
            puts $summary "stage $name none"
            continue
        }
        set slacks {}
        foreach end [find_timing_paths -from $starts -to $ends -path_delay $side -group_path_count 100000 \
                         -endpoint_path_count 1] {
            lappend slacks [get_property $end slack]
        }
        set slacks [lsort -real $slacks]
        set failing 0
        foreach slack $slacks {
            if {$slack < 0} { incr failing }
        }
        if {![llength $slacks]} {
            puts $summary "stage $name none"
        } else {
            set second [expr {[llength $slacks] > 1 ? [lindex $slacks 1] : [lindex $slacks 0]}]
            puts $summary [format "stage %s %.2f %.2f %d %d" $name [lindex $slacks 0] $second $failing [llength $slacks]]
        }
    }
}

# the worst path of each class, in full
set worst [exec python3 $::env(STUDY_ROOT)/study/speed_grade/classify.py worst $::env(STUDY_LEVEL) $out/endpoints.tsv]
foreach {class name} $worst {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    report_checks -to $pin -path_delay $side -format json -digits 3 > $out/class_$class.json
    report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
        -digits 2 > $out/class_$class.rpt
}

puts $summary "complete"
close $summary
