# Each chain is followed from its input port through buffers, inverters and flops to an output port. Repair may
# put buffers and inverter pairs between the links, so the count of inversions is reported with each chain.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# the next link from a net: {kind iterm-or-port inverted}, searched through buffer and inverter trees
proc chain_next {net depth} {
    if {$depth > 12} { return {} }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName] 0] }
    }
    foreach iterm [chain_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm 0] }
    }
    foreach iterm [chain_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master kind]} continue
        set output [[$iterm getInst] findITerm Y]
        set next [$output getNet]
        if {$next eq "NULL"} continue
        set found [chain_next $next [expr {$depth + 1}]]
        if {[llength $found]} {
            if {$kind eq "INV"} { lset found 2 [expr {![lindex $found 2]}] }
            return $found
        }
    }
    return {}
}

proc check_chains {file} {
    set block [ord::get_db_block]
    set lines {}
    set failures 0
    set total 0
    foreach port [lsort -dictionary [port_names scan_in]] {
        set net [[$block findBTerm $port] getNet]
        set flops 0
        set inversions 0
        set end "none"
        while {1} {
            set found [chain_next $net 0]
            if {![llength $found]} break
            lassign $found kind target inverted
            set inversions [expr {$inversions + $inverted}]
            if {$kind eq "port"} { set end $target; break }
            incr flops
            if {$flops > 100000} break
            incr inversions
            set net [[[$target getInst] findITerm QN] getNet]
        }
        set expected [string map {scan_in scan_out} $port]
        set verdict [expr {$end eq $expected && $flops <= 500 ? "ok" : "broken"}]
        if {$verdict ne "ok"} { incr failures }
        incr total $flops
        lappend lines [format "%-14s %-14s %4d flops %4d inversions %s" $port $end $flops $inversions $verdict]
    }
    # Spare flip-flops stay off the chains until a change uses them.
    set flops 0
    set spares 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} { incr spares } else { incr flops }
    }
    lappend lines "$total of $flops scan flops on chains"
    if {$spares} { lappend lines "$spares spare flops off the chains" }
    if {$total != $flops} { incr failures }
    set handle [open $file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    if {$failures} { error "scan chains: $failures faults, see $file" }
}
