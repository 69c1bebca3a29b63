source flow/top/setup.tcl
load_stage 3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# rows of cuts under each M8 strap in the top's own tie-downs, the width of the top's own M5 straps, the
# stacks and their rows of cuts from M5 to M7 at the middle of each partition strap, and the widest M7 strap
# over a partition strap
set top_tie_rows 2
set top_strap_width 0.312
set middle_stacks 3
set middle_rows 5
set m7_max_width 0.544

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh band carries no straps and no tie-downs, so that its M4 to M7 tracks stay free for the mesh. A
# temporary obstruction on M5 keeps the top's straps out of it, and it has no rows for rails. It stops one
# row short of either edge, so that the straps still reach the outer rails.
set corridor [expr {[lindex [[$block findInst u_gearbox] getLocation] 1] / double($dbu)}]
set corridor [expr {floor($corridor / 2.16) * 2.16}]
set station_band [expr {$corridor - 21.6}]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    0 [expr {round(($station_band + 0.27) * $dbu)}] [expr {round($die_width * $dbu)}] \
    [expr {round(($corridor - 0.27) * $dbu)}]]

# top grid: rails, M5 straps in the top's own rows, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $top_strap_width -spacing [expr {2.7 - $top_strap_width}] -pitch 5.4 -offset 1.0
# The M8 pair of VDD and VSS straddles the middle height of the lanes' supply pins, where the sign-off's
# analysis draws their current, so that each net reaches the middle stacks over at most 1.4 um of M7. The
# pair stands 1.2 um apart, the deck's spacing of wide M8 plus margin.
set lane_inst [$block findInst u_lane0]
set pin_box [lindex [[lindex [[[$lane_inst getMaster] findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [expr {([lindex [$lane_inst getLocation] 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2.0) / $dbu}]
set m8_offset [expr {fmod($pin_middle - 2.2, 10.0)}]
puts [format "M8 pairs every 10 um around y %.3f (offset %.3f)" $pin_middle $m8_offset]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 10.0 -offset $m8_offset
# M9 is as wide as the wide-metal spacing lets it be. The VDD bumps stand 17 um north and south of the lanes'
# middle, and with 1.6 um straps the walk along M9 from them held the lanes' VDD at 3.07% (run IR3).
add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.0 -pitch 8.0 -offset 1.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default cuts between M6 and M7 stand closer than the V6 spacing, and those between M8 and M9
# break the wire rules, so both get a wider pitch.
# With two rows of cuts on 0.12 um straps the top's own tie-downs in the channels and strips carried up to
# 0.76 mA through 14 ohm each, which put the top's own cells 2.2% (VDD) and 3.0% (VSS) below the supply with
# the partitions drawing nothing. Six rows overflowed the global route by 26 tracks in the north margin and
# a channel (run IR1), so the straps are 0.312 um wide instead, which takes three columns of cuts across
# each on the same M6 tracks (run IR2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.12 -max_rows $top_tie_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.12

# Partitions. Their M5 straps tie to the M8 straps above them, as before, and each gets an M7 strap laid over
# it for its whole height, widened away from the strap of the other net beside it, and tied to every M8 strap
# of its net that it crosses. The sign-off's analysis draws a partition's current from the middle of each of
# its supply pins, so the cuts from the M5 strap to the M7 strap stand at the middle of each strap (laid after
# pdngen, below). M7 runs the same way as M5 and is nearly free over the partitions; V7 closes no M6 track,
# and the middle stacks close the same M6 tracks over every strap of a partition (one band at its middle
# height). Pin positions, pitch and width come from each
# partition's abstract, so the grid follows any outline and strap pitch.
proc pin_straps {master net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    return [lsort -real -index 0 $boxes]
}
foreach cell {ofec_lane ofec_gearbox} {
    set master [[ord::get_db] findMaster $cell]
    define_pdn_grid -name partition_$cell -macro -cells $cell -voltage_domains CORE -halo 1.0
    set vdd [pin_straps $master VDD]
    set vss [pin_straps $master VSS]
    if {[llength $vdd] < 2 || [llength $vss] < 1} {
        error "$cell: its abstract has too few M5 supply straps for the M7 straps over them"
    }
    set pitch [expr {[lindex $vdd 1 0] - [lindex $vdd 0 0]}]
    lassign [lindex $vdd 0] vdd_left vdd_right
    lassign [lindex $vss 0] vss_left vss_right
    # M7 takes the widths of its width table only; the widest that leaves the pair's gap and the M7 spacing
    # between neighbouring pairs is used
    set gap [expr {$vdd_left > $vss_right ? $vdd_left - $vss_right : $vss_left - $vdd_right}]
    set room [expr {($pitch - $gap) / 2.0 - 0.2}]
    set width 0.032
    foreach allowed {0.16 0.288 0.416 0.544} {
        if {$allowed <= min($room, $m7_max_width)} { set width $allowed }
    }
    # offsets name the strap's centre line from the partition's origin: each M7 strap starts at its M5
    # strap's edge away from the other net and reaches across the M5 strap
    if {$vdd_left > $vss_right} {
        set vdd_centre [expr {$vdd_left + $width / 2.0}]
        set vss_centre [expr {$vss_right - $width / 2.0}]
    } else {
        set vdd_centre [expr {$vdd_right - $width / 2.0}]
        set vss_centre [expr {$vss_left + $width / 2.0}]
    }
    puts "$cell: M7 straps $width um wide over the M5 straps every $pitch um (VDD at $vdd_centre, VSS at $vss_centre)"
    add_pdn_stripe -grid partition_$cell -layer M7 -width $width -pitch $pitch -offset $vdd_centre -nets {VDD}
    add_pdn_stripe -grid partition_$cell -layer M7 -width $width -pitch $pitch -offset $vss_centre -nets {VSS}
    add_pdn_connect -grid partition_$cell -layers {M7 M8} -cut_pitch 0.12
}

pdngen

# The cuts from a partition's M5 straps up to the M7 straps over them are laid here, not by pdngen: for two
# parallel straps pdngen makes one via whose M5 and M7 shapes run the whole overlap, and it names the via by
# its cut array alone, so straps a few nm shorter got a via that overhangs their ends into the partition's
# obstruction, and pdngen removed those (PDN-0195). Each stack here is one via from M5 to M6 and one from M6
# to M7 with shapes around their cuts only, on the kit's 0.12 um cut pitch and enclosures (those of pdngen's
# two-row tie-downs), as many cut columns as the strap is wide. Every strap gets a two-row stack where it
# meets an M8 strap of its net, as before, and middle_stacks stacks of middle_rows rows at its middle, where
# the sign-off's analysis draws the partition's current.
proc stack_vias {rows columns strap} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name "partition_stack_${rows}_${columns}_[expr {round($strap * 1000)}]"
    if {[set lower [$block findVia ${name}_v5]] ne "NULL"} { return [list $lower [$block findVia ${name}_v6]] }
    set dbu [$block getDbUnitsPerMicron]
    set um {{value} { upvar dbu dbu; expr {round($value * $dbu)} }}
    set half_x [expr {($columns - 1) * 0.06}]
    set half_y [expr {($rows - 1) * 0.06}]
    set lower [odb::dbVia_create $block ${name}_v5]
    set upper [odb::dbVia_create $block ${name}_v6]
    odb::dbBox_create $lower [$tech findLayer M5] [apply $um [expr {-$strap / 2}]] [apply $um [expr {-$half_y - 0.027}]] \
        [apply $um [expr {$strap / 2}]] [apply $um [expr {$half_y + 0.027}]]
    odb::dbBox_create $lower [$tech findLayer M6] [apply $um [expr {-$half_x - 0.027}]] [apply $um [expr {-$half_y - 0.027}]] \
        [apply $um [expr {$half_x + 0.027}]] [apply $um [expr {$half_y + 0.027}]]
    odb::dbBox_create $upper [$tech findLayer M6] [apply $um [expr {-$half_x - 0.027}]] [apply $um [expr {-$half_y - 0.027}]] \
        [apply $um [expr {$half_x + 0.027}]] [apply $um [expr {$half_y + 0.027}]]
    odb::dbBox_create $upper [$tech findLayer M7] [apply $um [expr {-$half_x - 0.016}]] [apply $um [expr {-$half_y - 0.027}]] \
        [apply $um [expr {$half_x + 0.016}]] [apply $um [expr {$half_y + 0.027}]]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$row * 0.12 - $half_y}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$column * 0.12 - $half_x}]
            odb::dbBox_create $lower [$tech findLayer V5] [apply $um [expr {$x - 0.012}]] [apply $um [expr {$y - 0.016}]] \
                [apply $um [expr {$x + 0.012}]] [apply $um [expr {$y + 0.016}]]
            odb::dbBox_create $upper [$tech findLayer V6] [apply $um [expr {$x - 0.016}]] [apply $um [expr {$y - 0.016}]] \
                [apply $um [expr {$x + 0.016}]] [apply $um [expr {$y + 0.016}]]
        }
    }
    return [list $lower $upper]
}
set stacks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni {ofec_lane ofec_gearbox}} continue
    set transform [$inst getTransform]
    foreach net {VDD VSS} {
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        # the M8 straps of the net over the partition
        set crossings {}
        foreach other [[$block findNet $net] getSWires] {
            foreach box [$other getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend crossings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M5"} continue
                set rect [$box getBox]
                $transform apply $rect
                set strap [expr {[$rect dx] / double($dbu)}]
                set columns [expr {max(1, int(floor(($strap - 0.024 - 0.022) / 0.12 + 1e-6)) + 1)}]
                set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set middle [expr {([$rect yMin] + [$rect yMax]) / 2}]
                # M6 may be at most 0.64 um wide across its direction, so the middle array is several stacks of
                # five rows, one row's pitch apart
                set step [expr {($middle_rows + 1) * 0.12}]
                set places {}
                for {set stack 0} {$stack < $middle_stacks} {incr stack} {
                    set offset [expr {($stack - ($middle_stacks - 1) / 2.0) * $step * $dbu}]
                    lappend places [list [expr {round($middle + $offset)}] $middle_rows]
                }
                # a crossing stack that would overlap the middle stacks is left out, since their cuts then short
                set clearance [expr {(($middle_stacks - 1) / 2.0 * $step + ($middle_rows + 2) * 0.06 + 0.2) * $dbu}]
                foreach crossing $crossings {
                    lassign $crossing left low right high
                    if {$right < [$rect xMax] || $left > [$rect xMin]} continue
                    set y [expr {($low + $high) / 2}]
                    if {$y - 0.2 * $dbu < [$rect yMin] || $y + 0.2 * $dbu > [$rect yMax]} continue
                    if {abs($y - $middle) < $clearance} continue
                    lappend places [list $y 2]
                }
                foreach place $places {
                    lassign $place y rows
                    foreach via [stack_vias $rows $columns $strap] { odb::dbSBox_create $swire $via $x $y STRIPE }
                    incr stacks
                }
            }
        }
    }
}
puts "partitions: $stacks stacks from M5 to M7"
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "$net is not in one piece after the partitions' stacks" }
}

odb::dbObstruction_destroy $keepout

save_stage 4_grid
