set ::clock_tree_built 1
source flow/top/setup.tcl
source $::env(ECO_PATCH)

set start $::env(ECO_START)
read_db $start.odb
read_sdc constraints/ofec_top.func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
cut_resistances
foreach corner $corners {
    read_spef -corner $corner $start.spef
}
file mkdir $results/reports
report_corners $results/reports/eco_start.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}

# routes of the changed nets are made again at the end of the session
route_settings
global_route -start_incremental

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}
}

# registers of the patch
set targets {}
foreach target $eco_targets {
    set name [lindex $target 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: register $name is not in $start"
    }
    lappend targets $inst
}
puts "ECO: [llength $targets] registers"

# old cones: every logic cell behind the registers' D pins, back to registers, partitions and ports
set candidates {}
set stack {}
foreach inst $targets {
    lappend stack [[$inst findITerm D] getNet]
}
while {[llength $stack]} {
    set stack [lassign $stack net]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [driver_inst $net]
    if {$driver eq "" || ![logic_cell $driver]} continue
    set name [$driver getName]
    if {[dict exists $candidates $name]} continue
    dict set candidates $name $driver
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend stack [$iterm getNet]
        }
    }
}

# A cell goes only when all that it drives goes with it or is a register's D pin of the patch.
set target_names [lmap inst $targets { $inst getName }]
set removable $candidates
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $removable {
        set net [[output_iterm $inst] getNet]
        set kept 0
        if {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { set kept 1 }
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {$load eq $inst || [$iterm isOutputSignal]} continue
                set load_name [$load getName]
                if {[dict exists $removable $load_name]} continue
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && $load_name in $target_names} continue
                set kept 1
                break
            }
        }
        if {$kept} {
            dict unset removable $name
            set changed 1
        }
    }
}
puts "ECO: [dict size $candidates] cells in the old cones, [dict size $removable] of them removed"

# nets whose pins change, to be routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# removal, with a record of each cell
set removed_file [open $results/eco_removed.txt w]
set area_removed 0
dict for {name inst} $removable {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $removed_file "$name [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    set area_removed [expr {$area_removed + [$master getWidth] * [$master getHeight]}]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
close $removed_file
foreach inst $targets {
    set iterm [$inst findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
}
dict for {name inst} $removable {
    odb::dbInst_destroy $inst
}

# nets left without pins go
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "ECO: $dropped nets dropped"

# new cells and nets
proc patch_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        cell {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO: cone input $name is not in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "ECO: cone input $name/$pin drives no net"
            }
        }
        port {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO: cone input port $name is not in the database"
            }
        }
        default {
            error "ECO: cone input $ref"
        }
    }
    touch $net
    return $net
}

set added {}
set area_added 0
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set area_added [expr {$area_added + [$master getWidth] * [$master getHeight]}]
    foreach connection $connections {
        lassign $connection pin ref
        [$inst findITerm $pin] connect [patch_net $ref]
    }
    lappend added $inst
}
foreach target $eco_targets {
    lassign $target name ref
    [[$block findInst $name] findITerm D] connect [patch_net $ref]
}
global_connect
puts "ECO: [llength $added] cells added"
puts [format "ECO: cell area %.2f um2 removed, %.2f um2 added" \
    [expr {$area_removed / double($dbu * $dbu)}] [expr {$area_added / double($dbu * $dbu)}]]

# first places: each new cell at the mean of the registers that its output reaches
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set reach {}
foreach inst $targets {
    set centre [inst_centre $inst]
    set stack [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $stack]} {
        set stack [lassign $stack net]
        set driver [driver_inst $net]
        if {$driver eq "" || [dict exists $start_cells [$driver getName]] || [dict exists $seen [$driver getName]]} continue
        dict set seen [$driver getName] 1
        dict lappend reach [$driver getName] $centre
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
}
# new cells join the fence of the registers that they feed
set members [fence_members]
set fences [lsort -unique [lmap inst $targets {
    expr {[dict exists $members [$inst getName]] ? [[dict get $members [$inst getName]] getName] : ""}
}]]
if {[llength $fences] != 1} {
    error "ECO: the registers stand in fences {$fences}"
}
set fence [lindex $fences 0]
puts "ECO: new cells join fence $fence"

foreach inst $added {
    if {$fence ne ""} {
        [$block findGroup $fence] addInst $inst
    }
    set centres [dict get $reach [$inst getName]]
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# An input of a cone that a register drives through a tree of buffers is taken from the net of that tree
# whose driver stands nearest to the new cell, so that the new loads hang on a local branch and the
# register's own net keeps its load.
proc buffer_cell {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc buffered_copies {net} {
    set copies [list $net]
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        foreach iterm [$current getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![buffer_cell $load]} continue
            set next [[output_iterm $load] getNet]
            if {$next eq "NULL" || $next in $copies} continue
            lappend copies $next
            lappend stack $next
        }
    }
    return $copies
}

set copies {}
foreach cell $eco_cells {
    foreach connection [lindex $cell 2] {
        lassign [lindex $connection 1] kind name pin
        if {$kind ne "cell" || [dict exists $copies "$name/$pin"]} continue
        set net [[[$block findInst $name] findITerm $pin] getNet]
        dict set copies "$name/$pin" [lmap copy [buffered_copies $net] {
            set driver [driver_inst $copy]
            list $copy {*}[inst_centre $driver]
        }]
    }
}
set moved_loads 0
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set inst [$block findInst $name]
    lassign [inst_centre $inst] x y
    foreach connection $connections {
        lassign $connection pin ref
        lassign $ref kind source source_pin
        if {$kind ne "cell"} continue
        set best ""
        set distance 1e18
        foreach copy [dict get $copies "$source/$source_pin"] {
            lassign $copy net copy_x copy_y
            set gap [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
            if {$gap < $distance} {
                set distance $gap
                set best $net
            }
        }
        set iterm [$inst findITerm $pin]
        if {$best ne [$iterm getNet]} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr moved_loads
        }
    }
}
puts "ECO: $moved_loads new loads taken from buffered copies of their registers' nets"

# Room: fill and decap cells give way in a box around the new cells' first places, and come back where no
# new cell took their sites. Every cell of the start database stays where it is.
set margin [expr {round(4.0 * $dbu)}]
set x0 [set y0 1e12]
set x1 [set y1 -1e12]
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
}
puts [format "ECO: fill gives way in (%.2f %.2f) to (%.2f %.2f) um" [expr {$x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

set fill {}
set statuses {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lassign [$inst getLocation] x y
            dict set fill [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
            odb::dbInst_destroy $inst
            continue
        }
    }
    if {[dict exists $start_cells [$inst getName]]} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
puts "ECO: [dict size $fill] fill cells give way"

# repair of the new logic alone, on estimated wires: start cells keep their sizes, and only the nets that
# the ECO touches may be buffered
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $reach [$inst getName]]} {
        lappend added $inst
        if {$fence ne ""} {
            [$block findGroup $fence] addInst $inst
        }
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}
puts "ECO: [llength $added] cells added after repair"

# The mesh band's rows are empty and stay so: they leave while cells are placed and fill is laid.
set band_rows {}
foreach row [$block getRows] {
    if {[string match mesh_row_* [$row getName]]} {
        lappend band_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
            [$row getDirection] [$row getSiteCount] [$row getSpacing]]
        odb::dbRow_destroy $row
    }
}

detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# fill back where it fits, under its own name, then new fill in the gaps
proc overlaps {box boxes} {
    foreach other $boxes {
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] \
            && [$box yMin] < [$other yMax]} {
            return 1
        }
    }
    return 0
}

set new_boxes [lmap inst $added { $inst getBBox }]
set taken {}
dict for {name record} $fill {
    lassign $record master_name x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    if {[overlaps [$inst getBBox] $new_boxes]} {
        lappend taken $name
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus PLACED
    }
}
set taken_file [open $results/eco_fill_taken.txt w]
puts $taken_file [join $taken \n]
close $taken_file
filler_placement -prefix ECO_FILL_ {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
foreach row $band_rows {
    odb::dbRow_create $block {*}$row
}
check_placement -verbose
puts "ECO: [llength $taken] fill cells taken by new cells"

# routes: the changed nets lose their wires and are routed again, the rest keep theirs
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO: $rerouted nets routed again"
set nets_file [open $results/eco_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file

global_route -end_incremental -congestion_report_file $results/reports/eco_congestion.rpt
detailed_route -output_drc $results/reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
check_antennas

# last violations: the routed repair, as the top's route stage makes it, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "ECO: routed, worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {($setup < 0 || $hold < 0) && [info exists ::env(ROUTED_REPAIR_HOOK)]} {
    set routed_setup_margin 5
    set routed_hold_margin 8
    source $::env(ROUTED_REPAIR_HOOK)
}

# record of the new cells
set added_file [open $results/eco_added.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $added_file "[$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $added_file

# layout, netlist and parasitics of the ECO'd top, timed at both corners as the top's final stage does
check_placement -verbose
drt::check_drc -output_file $results/reports/14_final_drc.rpt
save_stage 14_final
write_verilog $results/14_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/14_final.spef
foreach corner $corners {
    read_spef -corner $corner $results/14_final.spef
}
read_sdc constraints/ofec_top.func.sdc
report_corners $results/reports/14_final.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $results/reports/14_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $results/reports/14_hold.txt
report_tns -digits 1 >> $results/reports/14_final.txt
report_tns -min -digits 1 >> $results/reports/14_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/14_final.txt
report_design_area >> $results/reports/14_final.txt
