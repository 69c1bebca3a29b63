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
