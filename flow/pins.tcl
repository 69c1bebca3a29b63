proc port_names {bus} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus || [string match "$bus\\\[*\\\]" $name]} { lappend names $name }
    }
    return $names
}

# evenly spread names, with each extra {name fraction} put at its fraction of the edge
proc merge_at {names extras} {
    set count [llength $names]
    set ranked {}
    set index 0
    foreach name $names {
        lappend ranked [list $name [expr {($index + 0.5) / $count}]]
        incr index
    }
    foreach extra $extras { lappend ranked $extra }
    return [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
}

# chain ports in index order along the edge, each pair at the middle of its chain's strip
proc chain_ports {chains} {
    set extras {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set fraction [expr {($chain + 0.5) / $chains}]
        lappend extras [list "scan_in\[$chain\]" $fraction] [list "scan_out\[$chain\]" $fraction]
    }
    return $extras
}

# x ranges of the supply straps on a layer, widened by a clearance
proc strap_windows {layer clearance} {
    set windows {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                if {[[$wire getTechLayer] getName] ne $layer} continue
                lappend windows [list [expr {[ord::dbu_to_microns [$wire xMin]] - $clearance}] \
                                      [expr {[ord::dbu_to_microns [$wire xMax]] + $clearance}]]
            }
        }
    }
    return $windows
}

# Pins go on free tracks in list order, spread evenly between the edge's ends.
proc place_edge {edge layer names from to windows} {
    if {![llength $names]} return
    # The block's own track grid, since the LEF's pitch and offset missed it by a few nm and the router then
    # flagged every pin as off its grid.
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set lines [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set tracks {}
    foreach line $lines {
        set position [ord::dbu_to_microns $line]
        if {$position < $from || $position > $to} continue
        set blocked 0
        foreach window $windows {
            if {$position >= [lindex $window 0] && $position <= [lindex $window 1]} { set blocked 1; break }
        }
        if {!$blocked} { lappend tracks $position }
    }
    set count [llength $names]
    if {[llength $tracks] < $count} {
        error "$edge edge: [llength $tracks] free tracks for $count pins"
    }
    set die [ord::get_die_area]
    set step [expr {double([llength $tracks]) / $count}]
    set depth 0.2
    for {set i 0} {$i < $count} {incr i} {
        set position [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        switch $edge {
            west  { set location [list [expr {[lindex $die 0] + $depth / 2}] $position]; set size [list $depth 0.024] }
            east  { set location [list [expr {[lindex $die 2] - $depth / 2}] $position]; set size [list $depth 0.024] }
            south { set location [list $position [expr {[lindex $die 1] + $depth / 2}]]; set size [list 0.024 $depth] }
            north { set location [list $position [expr {[lindex $die 3] - $depth / 2}]]; set size [list 0.024 $depth] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
    }
}
