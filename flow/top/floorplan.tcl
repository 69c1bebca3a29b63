source flow/top/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_BLOCK_LEFS) {
    read_lef $lef
}
read_verilog $results/1_synth.v
link_design ofec_top
read_sdc $func_sdc

# Partitions sit on a 0.432 um grid in x and 2.16 um in y, the common multiples of the site, the rows and
# the M4 and M5 tracks, so that their pins land on the top's tracks.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set grid_x 0.432
set grid_y 2.16

set block [ord::get_db_block]
set gearbox [$block findInst u_gearbox]
set lanes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} { $block findInst $name }]
set dbu [$block getDbUnitsPerMicron]
set gearbox_width [expr {[[$gearbox getMaster] getWidth] / double($dbu)}]
set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {max([[$gearbox getMaster] getHeight], [[[lindex $lanes 0] getMaster] getHeight]) / double($dbu)}]

# outline, from the west edge
set west_strip 12.096
set channel 10.0
set east_strip 18.0
set station_band 12.96
set mesh_band 21.6
set north_margin 4.0
set corridor [expr {round(($station_band + $mesh_band) * 1000) / 1000.0}]

proc place_partitions {channel} {
    global west_strip grid_x gearbox_width lane_width places east_edge
    set x [snap_up $west_strip $grid_x]
    set places [list u_gearbox $x]
    set x [expr {$x + $gearbox_width}]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        set x [snap_up [expr {$x + $channel}] $grid_x]
        lappend places $lane $x
        set x [expr {$x + $lane_width}]
    }
    set east_edge $x
}
place_partitions $channel
set die_width [expr {round([snap_up [expr {$east_edge + $east_strip}] $grid_x] * 1000) / 1000.0}]
set die_height [expr {round([snap_up [expr {$corridor + $partition_height + $north_margin}] $grid_y] * 1000) / 1000.0}]

# A speed grade keeps the die of its release. Where its partitions are wider, the plain channels give up what
# the east strip needs to keep its width, since the channels' cells fill a third of them and the east strip's
# fill two thirds of it: at 13.5 um the strip could not hold the repair's hold cells.
if {[info exists ::env(TOP_DIE)] && $::env(TOP_DIE) ne ""} {
    lassign $::env(TOP_DIE) fixed_width fixed_height
    puts [format "die by the partitions %.3f x %.3f um" $die_width $die_height]
    if {[info exists ::env(TOP_STRIPS)] && $::env(TOP_STRIPS) ne ""} {
        lassign $::env(TOP_STRIPS) west_strip east_strip
        place_partitions $channel
    }
    while {$east_edge + $east_strip > $fixed_width + 1e-6 && $channel > 6.0} {
        set channel [expr {round(($channel - 0.054) * 1000) / 1000.0}]
        place_partitions $channel
    }
    puts [format "west strip %.3f um, channels %.3f um, east strip %.3f um" $west_strip $channel [expr {$fixed_width - $east_edge}]]
    if {$die_height > $fixed_height + 1e-6 || $east_edge + $east_strip > $fixed_width + 1e-6} {
        error "the partitions do not fit the die $fixed_width x $fixed_height um"
    }
    set die_width $fixed_width
    set die_height $fixed_height
}
puts "die $die_width x $die_height um, partitions at y $corridor"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# partitions, each nudged so that its south pins fall on the top's M5 tracks and its side pins on the M4
# tracks
proc track_shift {master layer axis} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                return [expr {(($origin - $centre) % $step + $step) % $step / double($dbu)}]
            }
        }
    }
    return 0.0
}

foreach {name x} $places {
    set master [[$block findInst $name] getMaster]
    set x [expr {$x + [track_shift $master M5 x]}]
    set y [expr {$corridor + [track_shift $master M4 y]}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# rows: none in the mesh band, and a halo around the partitions
cut_rows -halo_width_x 1.0 -halo_width_y 1.08
set band_low [expr {round($station_band * $dbu)}]
set band_high [expr {round($corridor * $dbu)}]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $band_low && $y < $band_high} {
        odb::dbRow_destroy $row
    }
}

# fences for the top's own logic
proc fence {name boxes prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "fence $name: $count cells"
}

set gearbox_x [lindex $places 1]
fence west_strip [list [list 0 $corridor [expr {$gearbox_x - 1.0}] $die_height]] {u_in_station. u_regs.u_bus.}
fence east_strip [list [list [expr {$east_edge + 1.0}] $corridor $die_width $die_height]] {u_out_station.}

# Mesh stations A and B of link k to g stand at a third and two thirds of the way from lane k to lane g,
# both right below the lane for a local link. Stations at the same place share a slot of the station band,
# and the slots meet halfway between their places.
foreach lane {0 1 2 3} {
    set box [[$block findInst u_lane$lane] getBBox]
    set centre($lane) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set slots {}
foreach source {0 1 2 3} {
    foreach destination {0 1 2 3} {
        set span [expr {$centre($destination) - $centre($source)}]
        foreach station {a b} share {1 2} {
            set x [format %.1f [expr {$centre($source) + $share * $span / 3.0}]]
            dict lappend slots $x u_mesh.u_link_${source}_${destination}.station_$station \
                u_mesh.u_link_${source}_${destination}.u_gate_$station
        }
        # A link's own reset register, where the RTL has one, stands beside its station A. Left out of every
        # fence, the register of release 2.0 went into the channels above the corridor.
        dict lappend slots [format %.1f [expr {$centre($source) + $span / 3.0}]] \
            u_mesh.u_link_${source}_${destination}.link_rst_q
    }
}
set places [lsort -real [dict keys $slots]]
set reach 15.0
set low [expr {[lindex $places 0] - $reach}]
set index 0
foreach x $places {
    set next [lindex $places [expr {$index + 1}]]
    set high [expr {$next eq "" ? $x + $reach : ($x + $next) / 2.0}]
    fence station_slot_$index [list [list $low 0 $high $station_band]] [dict get $slots $x]
    set low $high
    incr index
}

# The gearbox has its configuration and status pins on its south edge, so the clk side of the register
# block sits in the station band under it, and only the bus side stays by the AHB-Lite ports.
set slots_low [expr {[lindex $places 0] - $reach}]
fence station_band [list [list 0 0 $slots_low $station_band] [list $low 0 $die_width $station_band]] \
    {u_clkrst. u_regs.u_control. u_regs.u_counters.}

# Synthesis names its gates by number, so a gate joins the fence of the registers that it feeds, or else
# of those that feed it, when they all lie in one fence.
proc fence_of {inst} {
    global fence_names
    set name [$inst getName]
    expr {[dict exists $fence_names $name] ? [dict get $fence_names $name] : ""}
}

proc neighbour_fences {inst side} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {$output != ($side eq "loads")} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
            if {($side eq "loads") == ([$other getIoType] eq "OUTPUT")} continue
            dict set found [fence_of $neighbour] 1
        }
    }
    return [dict keys $found]
}

set fence_names {}
dict for {name group} [fence_members] {
    dict set fence_names $name [$group getName]
}
foreach side {loads loads loads drivers drivers} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [fence_of $inst] ne ""} continue
        set fences [neighbour_fences $inst $side]
        if {[llength $fences] == 1 && [lindex $fences 0] ne ""} {
            [$block findGroup [lindex $fences 0]] addInst $inst
            dict set fence_names [$inst getName] [lindex $fences 0]
            incr joined
        }
    }
    puts "gates joined by $side: $joined"
}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    puts "fence [$region getName]: [llength [$group getInsts]] cells"
}

save_stage 2_floorplan
