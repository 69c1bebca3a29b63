# scan chains by place: the procedures below stitch every scan flip-flop anew, so that they serve again
# once placement has moved the flip-flops

# clock port of a register, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Chains follow a path up and down 10 um columns from west to east, and are cut into equal lengths.
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / 10000)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $x $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 3 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The chain's output buffer takes the last flip-flop's output in place of the constant that it drove.
proc stitch {bit chain} {
    set block [ord::get_db_block]
    # A chain never ends on a synchronizer's first stage: the nearest flip-flop before it that is none moves
    # to the end.
    for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
        if {![string match *stage1* [[lindex $chain $index] getName]]} break
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    set net [port_net "scan_in\[$bit\]"]
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $net
        }
    }
    puts "chain $bit: [llength $chain] flip-flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

proc stitch_chains {} {
    set block [ord::get_db_block]
    set flops {clk {} hclk {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set port [clock_port $inst]
        if {![dict exists $flops $port]} {
            error "[$inst getName] is clocked from '$port'"
        }
        dict lappend flops $port $inst
    }

    set clk_flops [serpentine [dict get $flops clk]]
    set chains 14
    set count [llength $clk_flops]
    for {set bit 0} {$bit < $chains} {incr bit} {
        set first [expr {$bit * $count / $chains}]
        set last [expr {($bit + 1) * $count / $chains - 1}]
        stitch $bit [lrange $clk_flops $first $last]
    }
    stitch 14 [serpentine [dict get $flops hclk]]
}
