set clock_estimate {estimate_parasitics -placement}

# How much later than the lanes' mean leaf the register taps aim, for the estimates in use.
set register_bias 0.0

# How much later than the lanes' mean leaf the gearbox's leaf aims. A partition's leaf here is its view's
# max_clock_tree_path arc at the slew on its pin, while the figures take the mean of its registers with 5%
# derates. A lane's registers sit further below its arc than the gearbox's, and in flat timing the gearbox's
# registers came 11.2 and 11.3 ps later against the lanes' than this flow's leaves said (runs K5 and K6).
# Aimed 6 ps early, they came 4.5 ps late (K7). The full 11 ps is not taken, because the worst pair of the
# die is the top's enable register into the gearbox's adv registers, which its tree clocks two levels early,
# and that pair widens with every ps that the gearbox is clocked earlier.
set gearbox_bias -6.0

proc place_clock_buffer {cell net loads x y name} {
    if {[llength $loads]} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name $name -net_name $name]
    } else {
        set buffer [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
            -buffer_name $name -net_name $name]
    }
    return [get_full_name $buffer]
}

# New clock buffers stand where they were asked for, off the sites; legalized, they stay there.
proc settle_clock_buffers {buffers} {
    settle_fences
    detailed_placement
    foreach buffer $buffers {
        [[ord::get_db_block] findInst $buffer] setPlacementStatus FIRM
    }
}

proc late_arrival {pin} {
    set scene [expr {[llength [sta::scenes]] > 1 ? {-scene slow} : {}}]
    with_output_to_variable text { report_arrival {*}$scene -digits 3 $pin }
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    return ""
}

# Insertion from the corner pin to every partition pin, the lanes' pins' spread, and the gearbox's and the top's
# registers against the lanes' mean.
# A partition's own insertion is the max_clock_tree_path of its view.
proc report_clock_balance {file} {
    set out [open $file w]
    puts $out [format "%-12s %10s %10s %10s" pin pin_ps inside_ps leaf_ps]
    set lanes {}
    set lane_pins {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set arrival [late_arrival $name/clk]
        set inside [partition_insertion $name]
        lappend pins $arrival
        if {[string match u_lane* $name]} {
            lappend lanes [expr {$arrival + $inside}]
            lappend lane_pins $arrival
        } else {
            set gearbox [expr {$arrival + $inside}]
        }
        puts $out [format "%-12s %10.1f %10.1f %10.1f" $name $arrival $inside [expr {$arrival + $inside}]]
    }
    set lane_mean [expr {[tcl::mathop::+ {*}$lanes] / [llength $lanes]}]
    set registers {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        set arrival [late_arrival [get_full_name $pin]]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts $out ""
    puts $out [format "lanes' pins         %6.1f to %6.1f ps, spread %5.1f" [tcl::mathfunc::min {*}$lane_pins] \
        [tcl::mathfunc::max {*}$lane_pins] [expr {[tcl::mathfunc::max {*}$lane_pins] - [tcl::mathfunc::min {*}$lane_pins]}]]
    puts $out [format "lanes' leaf mean    %6.1f ps" $lane_mean]
    puts $out [format "gearbox's leaf      %+6.1f ps against the lanes' mean" [expr {$gearbox - $lane_mean}]]
    puts $out [format "top registers       %6.1f to %6.1f ps, mean %6.1f, %d registers" $low $high $mean \
        [llength $registers]]
    puts $out [format "against lanes' mean %+6.1f to %+6.1f ps" [expr {$low - $lane_mean}] [expr {$high - $lane_mean}]]
    close $out
}

# A partition's insertion is the max_clock_tree_path arc of its view at the slew on its clock pin. The
# lanes' pins see 40 to 60 ps, which adds about 19 ps to the arc's value at a sharp edge.
proc partition_insertion {instance} {
    set master [[[[ord::get_db_block] findInst $instance] getMaster] getName]
    set slew [get_property [get_pins $instance/clk] slew_max_rise]
    foreach lib $::env(TOP_BLOCK_LIBS) {
        if {[lindex [split [file tail $lib] .] 0] ne $master} continue
        set file [open $lib]
        set text [read $file]
        close $file
        if {![regexp {max_clock_tree_path\s*;[^\}]*?cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> \
                template values]} {
            error "no max_clock_tree_path arc in $lib"
        }
        set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
        set values [split [string map {" " ""} $values] ,]
        if {$template eq "scalar"} {
            return [expr {[lindex $values 0] * $scale}]
        }
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"} $template] $text -> slews
        set slews [split [string map {" " ""} $slews] ,]
        set index 0
        while {$index < [llength $slews] - 2 && $slew * 1.0 / $scale > [lindex $slews [expr {$index + 1}]]} { incr index }
        lassign [lrange $slews $index $index+1] low high
        lassign [lrange $values $index $index+1] first second
        set share [expr {($slew / $scale - $low) / ($high - $low)}]
        return [expr {($first + $share * ($second - $first)) * $scale}]
    }
    error "no timing view of $master"
}

# register clock pins behind a buffer of the tree, through buffers, inverters and clock gates
proc tap_sinks {name} {
    set sinks {}
    set queue [list [[ord::get_db_block] findInst $name]]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
                    lappend queue $cell
                } else {
                    lappend sinks "[$cell getName]/[[$load getMTerm] getName]"
                }
            }
        }
    }
    return $sinks
}

proc tap_arrivals {name} {
    set arrivals {}
    foreach pin [tap_sinks $name] {
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc report_taps {file taps} {
    set out [open $file a]
    puts $out ""
    puts $out [format "%-24s %6s %8s %8s %8s" tap sinks min_ps mean_ps max_ps]
    foreach tap $taps {
        set arrivals [tap_arrivals $tap]
        if {![llength $arrivals]} continue
        puts $out [format "%-24s %6d %8.1f %8.1f %8.1f" $tap [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $out
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc lanes_mean {} {
    mean [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {
        expr {[late_arrival $name/clk] + [partition_insertion $name]}
    }]
}
# the size of a buffer of the tree that brings the measure nearest 0; small sizes slow the edge into a
# partition's pin or a register tree, so the choice stops at BUFx6f
proc size_to {buffer measure {cells {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f}}} {
    set best ""
    foreach cell $cells {
        unset_dont_touch [get_cells $buffer]
        replace_cell [get_cells $buffer] ${cell}_ASAP7_75t_L
        set_dont_touch [get_cells $buffer]
        {*}$::clock_estimate
        set gap [expr {abs([uplevel 1 $measure])}]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $cell $gap]
        }
    }
    unset_dont_touch [get_cells $buffer]
    replace_cell [get_cells $buffer] [lindex $best 0]_ASAP7_75t_L
    set_dont_touch [get_cells $buffer]
    {*}$::clock_estimate
    puts "[format %-28s $buffer] [format %-8s [lindex $best 0]] [format %5.1f [lindex $best 1]] ps off"
}


proc find_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(partitions|registers)_(\w+?)\d*$} $name -> kind which]} {
            dict set taps $kind $which $name
        }
    }
    return $taps
}

# one BUFx2 delay cell in front of a tap, 1 um west of it
proc delay_tap {tap} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findInst $tap] getLocation] x y
    unset_dont_touch [get_cells $tap]
    set buffer [place_clock_buffer BUFx2_ASAP7_75t_L {} [list [get_pins $tap/A]] \
        [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}] clk_delay]
    set_dont_touch [get_cells $tap]
    settle_clock_buffers [list $buffer]
    set_dont_touch [get_cells $buffer]
}

# A register tap whose registers come more than 15 ps before the lanes' mean leaf gets BUFx2 cells in front
# of it, one at a time, until they do not.
proc delay_taps {} {
    foreach tap [dict values [dict get [find_taps] registers]] {
        set count 0
        while {$count < 12} {
            {*}$::clock_estimate
            set gap [expr {[lanes_mean] + $::register_bias - [mean [tap_arrivals $tap]]}]
            if {$gap < 15.0} break
            delay_tap $tap
            incr count
        }
        puts "[format %-28s $tap] $count delay cells"
    }
}

# How early a partition tap clocks its pins, in ps: a lane tap against the latest lane pin, and the gearbox's
# tap for its leaf against the lanes' mean leaf.
proc partition_tap_lead {tap} {
    set loads [lmap pin [tap_sinks $tap] { lindex [split $pin /] 0 }]
    if {$loads eq "u_gearbox"} {
        return [expr {[lanes_mean] + $::gearbox_bias - [late_arrival u_gearbox/clk] - [partition_insertion u_gearbox]}]
    }
    set latest [tcl::mathfunc::max {*}[lmap name {u_lane0 u_lane1 u_lane2 u_lane3} { late_arrival $name/clk }]]
    return [expr {$latest - [mean [lmap name $loads { late_arrival $name/clk }]]}]
}

# A partition tap that clocks its pins more than 10 ps early gets BUFx2 cells in front of it, one at a time,
# until it does not; the sizes then take the rest. Lanes first, since the gearbox aims at their mean. The
# gearbox's tap hangs on the spine ahead of the middle buffer and came 56 ps early on the routed estimates,
# and lane 0's tap, with one pin, 31 ps before lanes 1 and 3.
proc delay_partition_taps {} {
    set partitions [dict get [find_taps] partitions]
    set order [lsort -command {apply {{a b} {expr {[string match gearbox* $a] - [string match gearbox* $b]}}}} \
        [dict keys $partitions]]
    foreach name $order {
        set tap [dict get $partitions $name]
        set count 0
        while {$count < 8} {
            {*}$::clock_estimate
            if {[partition_tap_lead $tap] < 10.0} break
            delay_tap $tap
            incr count
        }
        puts "[format %-28s $tap] $count delay cells, [format %+.1f [partition_tap_lead $tap]] ps early"
    }
}

# Sizes of the taps: lane 2's against the other lanes' pins, lane 0's against lanes 1 to 3, the gearbox's
# leaf against the lanes' mean leaf, and each register tap against that mean.
proc size_taps {} {
    set taps [find_taps]
    set partitions [dict get $taps partitions]
    foreach name [dict keys $partitions] {
        if {[string match centre* $name]} { set centre [dict get $partitions $name] }
        if {[string match west* $name]} { set west [dict get $partitions $name] }
        if {[string match gearbox* $name]} { set gearbox [dict get $partitions $name] }
    }
    set ::others [mean [lmap name {u_lane0 u_lane1 u_lane3} { late_arrival $name/clk }]]
    size_to $centre {expr {[late_arrival u_lane2/clk] - $::others}}
    size_to $west {expr {[late_arrival u_lane0/clk] \
        - [mean [lmap name {u_lane1 u_lane2 u_lane3} { late_arrival $name/clk }]]}}
    size_to $gearbox {expr {[late_arrival u_gearbox/clk] + [partition_insertion u_gearbox] - [lanes_mean] \
        - $::gearbox_bias}}
    foreach tap [dict values [dict get $taps registers]] {
        size_to $tap {expr {[lanes_mean] + $::register_bias - [mean [tap_arrivals $tap]]}} \
            {BUFx16f BUFx12f BUFx10 BUFx8}
    }
}

# A routed design keeps its wires when a buffer of the tree changes threshold, since the three share one
# footprint.
proc set_threshold {buffer threshold} {
    set base [regsub {_ASAP7_75t_(R|L|SL)$} [get_property [get_cells $buffer] ref_name] ""]
    unset_dont_touch [get_cells $buffer]
    replace_cell [get_cells $buffer] ${base}_ASAP7_75t_$threshold
    set_dont_touch [get_cells $buffer]
}

# On extracted wires, by threshold alone, the partition taps are chosen together, and each register tap
# for the lanes' mean that they give. The choice uses least of the budgets for the lanes' pins' spread
# (10 ps), the gearbox's leaf against the lanes' mean (10 ps) and the top registers' mean against it (15 ps).
# Chosen one tap at a time, lane 2's tap kept R before the east tap went to L, and the pins ended 9.8 ps
# apart. A register tap's threshold does not move the partition pins, so each is measured once.
proc threshold_taps {} {
    set taps [find_taps]
    set partitions [dict values [dict get $taps partitions]]
    set registers [dict values [dict get $taps registers]]
    set thresholds {R L SL}

    # register taps at each threshold
    set counts {}
    set arrivals {}
    foreach tap $registers {
        foreach threshold $thresholds {
            set_threshold $tap $threshold
            set times [tap_arrivals $tap]
            dict set counts $tap [llength $times]
            dict set arrivals $tap $threshold [mean $times]
        }
    }

    # every choice of the partition taps
    set choices {{}}
    foreach tap $partitions {
        set longer {}
        foreach choice $choices {
            foreach threshold $thresholds {
                lappend longer [concat $choice $threshold]
            }
        }
        set choices $longer
    }
    set best ""
    foreach choice $choices {
        foreach tap $partitions threshold $choice {
            set_threshold $tap $threshold
        }
        set pins [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} { late_arrival $name/clk }]
        set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
        set target [lanes_mean]
        set picks {}
        set sum 0.0
        set count 0
        foreach tap $registers {
            set pick [lindex [lsort -real -index 1 [lmap threshold $thresholds {
                list $threshold [expr {abs([dict get $arrivals $tap $threshold] - $target)}]
            }]] 0 0]
            lappend picks $pick
            set sum [expr {$sum + [dict get $arrivals $tap $pick] * [dict get $counts $tap]}]
            incr count [dict get $counts $tap]
        }
        set gap [expr {$sum / $count - $target}]
        set gearbox [expr {[late_arrival u_gearbox/clk] + [partition_insertion u_gearbox] - $target \
            - $::gearbox_bias}]
        set cost [expr {max($spread / 10.0, abs($gearbox) / 10.0, abs($gap) / 15.0)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $choice $picks $spread $gearbox $gap]
        }
    }

    lassign $best cost choice picks spread gearbox gap
    foreach tap [concat $partitions $registers] threshold [concat $choice $picks] {
        set_threshold $tap $threshold
        puts "[format %-28s $tap] [get_property [get_cells $tap] ref_name]"
    }
    puts [format "lanes' pins within %.1f ps; gearbox %+.1f ps from its aim, top registers %+.1f ps from the lanes' mean" \
        $spread $gearbox $gap]
}
