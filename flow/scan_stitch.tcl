# Chains are cut from the placed flops by location. Each takes a vertical strip, in the order of its ports along
# the south edge, and runs up its west half and down its east half, so that it starts and ends near its ports.
# Rising and falling flops never share a chain.
set block [ord::get_db_block]
set db [ord::get_db]

proc flop_x {inst} { ord::dbu_to_microns [lindex [$inst getLocation] 0] }
proc flop_y {inst} { ord::dbu_to_microns [lindex [$inst getLocation] 1] }

proc sort_by {position insts direction} {
    lmap pair [lsort -real -index 0 $direction [lmap inst $insts { list [$position $inst] $inst }]] { lindex $pair 1 }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} { dict lappend groups $edge $inst }
}
set total [tcl::mathop::+ {*}[lmap {edge insts} $groups {llength $insts}]]

# chains per group, in proportion to its flops
set plan {}
set left $scan_chains
set edges [dict keys $groups]
foreach edge $edges {
    set count [llength [dict get $groups $edge]]
    if {$edge eq [lindex $edges end]} {
        set chains $left
    } else {
        set chains [expr {max(1, int(round(double($scan_chains) * $count / $total)))}]
    }
    set left [expr {$left - $chains}]
    lappend plan $edge $chains
}

set chain 0
set report {}
foreach {edge chains} $plan {
    set flops [lsort -real -command {apply {{a b} {expr {[flop_x $a] < [flop_x $b] ? -1 : [flop_x $a] > [flop_x $b] ? 1 : 0}}}} [dict get $groups $edge]]
    set count [llength $flops]
    for {set strip 0} {$strip < $chains} {incr strip} {
        set members [lrange $flops [expr {$strip * $count / $chains}] [expr {($strip + 1) * $count / $chains - 1}]]
        if {[llength $members] > 500} { error "chain $chain would hold [llength $members] flops" }

        # With sweep_clock_branches set, each clock branch of the strip is swept in turn, alternately up and
        # down, so that a link leaves its branch only where a sweep ends. A link between two gated branches sees
        # the skew and derates of two separate subtrees. The last branch, or the only one, goes up the west half
        # and down the east half where a single sweep would end the chain at the north edge.
        set branches [dict create]
        foreach inst $members {
            set branch [expr {[info exists sweep_clock_branches] && $sweep_clock_branches ? [[[$inst findITerm CLK] getNet] getName] : "all"}]
            dict lappend branches $branch $inst
        }
        set names [lsort [dict keys $branches]]
        set order {}
        set up 1
        foreach name $names {
            set branch [dict get $branches $name]
            if {$name eq [lindex $names end] && $up} {
                set branch [sort_by flop_x $branch -increasing]
                set half [expr {[llength $branch] / 2}]
                lappend order {*}[sort_by flop_y [lrange $branch 0 [expr {$half - 1}]] -increasing]
                lappend order {*}[sort_by flop_y [lrange $branch $half end] -decreasing]
            } else {
                lappend order {*}[sort_by flop_y $branch [expr {$up ? "-increasing" : "-decreasing"}]]
                set up [expr {!$up}]
            }
        }

        set scan_in "scan_in\[$chain\]"
        set scan_out "scan_out\[$chain\]"
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }

        # The output port is driven from the last flop instead of the tie that held it low.
        set port_net [[$block findBTerm $scan_out] getNet]
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        set driver_inst [$driver getInst]
        if {[string match BUF* [[$driver_inst getMaster] getName]]} {
            [$driver_inst findITerm A] connect $previous
        } else {
            $driver disconnect
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
        }
        lappend report [format "%-14s %-14s %-5s %4d  %s .. %s" $scan_in $scan_out $edge [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain
    }
}

# ties left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
global_connect

set file [open $build/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts "scan stitch: $total flops on $chain chains"
puts [join $report \n]
