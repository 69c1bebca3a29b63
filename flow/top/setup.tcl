set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(BUILD)

# mode constraints: functional from the stage's SDC, shift of the release unless a grade names its own
set func_sdc $::env(SDC)
set shift_sdc [expr {[info exists ::env(TOP_SHIFT_SDC)] ? $::env(TOP_SHIFT_SDC) : "constraints/ofec_top.shift.sdc"}]
set_thread_count 4

# Up to placement the slow corner alone is read (SS, 0.63 V, 100 C). From the clock tree on, stages that
# set TOP_CORNERS to "slow fast" repair hold at the fast corner (FF) as well. The typical corner serves the
# hand-off views alone.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
set corner_codes {slow SS typical TT fast FF}
set block_libs {slow TOP_BLOCK_LIBS typical TOP_BLOCK_TYPICAL_LIBS fast TOP_BLOCK_FAST_LIBS}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set code [dict get $corner_codes $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
        }
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }

    # partition views
    foreach lib $::env([dict get $block_libs $corner]) {
        read_liberty {*}$scene $lib
    }
}

# a speed grade's own settings
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
    source $::env(TOP_SETTINGS)
}

# Settings that only the layout tool has come from its hook; without it the flow runs on plain commands.
if {[info exists ::env(TOP_LAYOUT_HOOK)]} {
    source $::env(TOP_LAYOUT_HOOK)
} else {
    proc clock_net_layers {net layers} {}
    proc tree_skew_options {skew} { return {} }
    proc hold_missed_options {} { return {} }
    proc case_port_options {} { return {} }
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc load_stage {name {sdc ""}} {
    if {$sdc eq ""} { set sdc $::func_sdc }
    read_db $::results/$name.odb
    read_sdc $sdc
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

    # Behind the tree the SDC is read again once the wires are estimated, so that the port delays count
    # from the registers' mean clock arrival.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_wire_rc -clock -layer M5
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        read_sdc $sdc
    }
}

# M1 holds the cells' pins and rails, M8 and M9 the supplies. The router keeps 25% of a layer in hand for
# the way into pins, but no pin of the top is on M6 or M7: over the partitions M6 carries the payload and
# row buses as straight runs, and in the corridor the mesh. With 25% there the buses overflowed that
# reserve by 479 tracks over the partitions, all with free tracks left, so M7 keeps 10% and M6 5%. At 10%
# M6 still overflowed by a track at lane 3's east edge, where lanes 0 to 2's row buses converge on the
# lower three quarters of the east edge and the partition's tie-downs close some tracks. The cells
# reach their pins through M2 and M3, and the partitions' side pins are 0.2 um or more apart on M4, so M4
# keeps 15%: at 25% the station band in the middle of the die was 83% full on M4 and overflowed.
proc route_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M3 0.25
    set_global_routing_layer_adjustment M4 0.15
    set_global_routing_layer_adjustment M5 0.25
    set_global_routing_layer_adjustment M6 0.05
    set_global_routing_layer_adjustment M7 0.10
}

# The legalizer keeps every fence to its own cells and pulls each of them back into its fence, however far.
# Placement and repair add buffers in no fence, some of which stand in a fence or next to one. Repair puts
# some of its buffers into the fence of the net that they drive wherever they stand, and moves gates on a
# partition's pins next to the pin. Before each legalization, a cell that stands more than 3 um outside its
# fence leaves it, and a cell in no fence that stands within 25 um of one joins the nearest.
# dbInst getGroup returns an empty pointer for the cells of the first fence once the database has been
# read back, so membership is taken from the groups themselves.
proc fence_members {} {
    set members {}
    foreach group [[ord::get_db_block] getGroups] {
        foreach inst [$group getInsts] {
            dict set members [$inst getName] $group
        }
    }
    return $members
}

proc settle_fences {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set members [fence_members]
    set joined 0
    set left 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set group [expr {[dict exists $members [$inst getName]] ? [dict get $members [$inst getName]] : ""}]
        if {$group ne ""} {
            set inside 0
            foreach box [[$group getRegion] getBoundaries] {
                set gap [expr {max([$box xMin] - $x, 0, $x - [$box xMax], [$box yMin] - $y, $y - [$box yMax])}]
                if {$gap <= 3 * $dbu} { set inside 1 }
            }
            if {!$inside} {
                $group removeInst $inst
                set group ""
                incr left
            }
        }
        if {$group eq ""} {
            set nearest ""
            set distance [expr {25 * $dbu}]
            foreach fence $fences {
                lassign $fence x0 y0 x1 y1 candidate
                set gap [expr {max($x0 - $x, 0, $x - $x1, $y0 - $y, $y - $y1)}]
                if {$gap <= $distance} {
                    set distance $gap
                    set nearest $candidate
                }
            }
            if {$nearest ne ""} {
                $nearest addInst $inst
                incr joined
            }
        }
    }
    puts "fences: $joined cells joined, $left left"
}

# The sign-off counts these resistances for the cuts, in ohms; the platform's setRC.tcl gives the timer its
# own, and the technology LEF has none.
proc cut_resistances {} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# worst path of each kind at each corner
proc report_corners {file} {
    set out [open $file w]
    close $out
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        foreach {kind side} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $side {*}$scene -digits 1 -format end }
            set out [open $file a]
            puts $out "== $kind at $corner"
            puts $out $text
            close $out
        }
    }
    set out [open $file a]
    puts $out "worst setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
    puts $out "worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
    close $out
}
