set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(BUILD)
set_thread_count 4

# slow corner, every threshold that synthesis maps to
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 \
                       SIMPLE_${vt}_SS_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# partition views
foreach lib $::env(TOP_BLOCK_LIBS) {
    read_liberty $lib
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

proc load_stage {name} {
    read_db $::results/$name.odb
    read_sdc constraints/ofec_top.func.sdc
    source $::platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
}

# The legalizer keeps every fence to its own cells and pulls each of them back into its fence, however far.
# Placement and repair add buffers in no fence, some of which stand in a fence or right beside one, and
# they put some fenced gates next to a partition's pins. Before each legalization, a cell in no fence that
# stands within 3 um of one joins it, and a fenced cell that stands more than 3 um outside leaves it.
proc settle_fences {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {3 * $dbu}]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    set joined 0
    set left 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set nearest ""
        set distance $reach
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            if {max($dx, $dy) <= $distance} {
                set distance [expr {max($dx, $dy)}]
                set nearest $group
            }
        }
        set group [$inst getGroup]
        if {$group eq "NULL" && $nearest ne ""} {
            $nearest addInst $inst
            incr joined
        } elseif {$group ne "NULL" && $nearest eq ""} {
            $group removeInst $inst
            incr left
        }
    }
    puts "fences: $joined cells joined, $left left"
}
