source flow/top/setup.tcl
load_stage 9_repair
source flow/top/clock_balance.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# The platform prices clock wires at 51 ohm/um; the tree runs on M5 to M7, and M5 has 19.
set_wire_rc -clock -layer M5

create_ndr -name clock_spine -width {M1:M5 *1 M6:M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}

proc hold_clock_net {net layers} {
    assign_ndr -ndr clock_spine -net [get_full_name $net]
    clock_net_layers $net $layers
    [[ord::get_db_block] findNet [get_full_name $net]] setSigType CLOCK
}

proc output_net {buffer} {
    get_nets -of_objects [get_pins $buffer/Y]
}

# spine
# On double-width M6 a 98 um step adds only about 5 ps of wire to the 30 ps of a BUFx16f, so three
# buffers reach mid-die where five BUFx12f every 45 um took 75 ps more.
set station_top [expr {floor([lindex [[$block findInst u_gearbox] getLocation] 1] / double($dbu) / 2.16) * 2.16 - 21.6}]
set spine_y [expr {$station_top / 2.0}]
set middle [expr {$die_width / 2.0}]
set net [get_nets -of_objects [get_ports clk]]
set spine {}
foreach x [list 2.0 [expr {$middle / 2.0}] $middle] {
    hold_clock_net $net M6-M7
    set buffer [place_clock_buffer BUFx16f_ASAP7_75t_R $net {} $x $spine_y clk_spine_[llength $spine]]
    lappend spine $buffer
    set net [output_net $buffer]
}
set root $net
hold_clock_net $root M6-M7

# partition pins
# The lanes' taps stand in the top row of the station band and drive their pins straight: one under lane 0,
# one halfway between lanes 1 and 3, and one for lane 2, whose pin right above the east tap would come 17 ps
# before those of lanes 1 and 3, 65 um away; it stands halfway from the spine's end, so that its wire to the
# pin is about as long as theirs. The gearbox's tree takes about 40 ps more than a lane's behind its pin
# (its 5,962 registers behind four gated queue entries that span the whole partition, against a lane's 1,736),
# so its pin is clocked that much earlier: its tap hangs on the spine ahead of the middle buffer, where the
# spine passes nearest the gearbox, and stands below the gearbox's pin. On a tap shared with lane 0, the
# gearbox's registers came 43 ps after the lanes' in flat timing (run F2).
set tap_y [expr {$station_top - 1.62}]
set pin_x {}
foreach name {u_gearbox u_lane0 u_lane1 u_lane2 u_lane3} {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set partition_taps {}
foreach side {gearbox west east centre} names {{u_gearbox} {u_lane0} {u_lane1 u_lane3} {u_lane2}} {
    set xs [lmap name $names { dict get $pin_x $name }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    if {$side eq "centre"} {
        set x [expr {($x + $middle) / 2.0}]
    }
    set buffer [place_clock_buffer BUFx16f_ASAP7_75t_R $root [lmap name $names { get_pins $name/clk }] \
        $x $tap_y clk_partitions_$side]
    if {$side eq "gearbox"} {
        set input [[$block findInst $buffer] findITerm A]
        $input disconnect
        $input connect [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $spine end]/A]]]]
    }
    hold_clock_net [output_net $buffer] M5-M7
    lappend partition_taps $buffer
}

# register taps
# The top's registers are fed by taps along the station band, one for each stretch under a partition: the
# west strip with the band under the gearbox, the band under each lane, and the east strip. The band holds
# the mesh's clock gates and a few free registers of the reset unit, which the tree builder clocks about
# 100 ps after the gates through a delay branch. With one tap under two lanes it hung free registers 140 um
# apart on one such branch, reached them over wires of up to 156 um, and they came 35 ps late. Two trunk
# buffers beside the spine's end drive the taps, so the root net carries three loads and the partition
# pins stay early. Left to start at the port, the tree builder built levels of weak cells on long wires,
# 430 ps from the spine's end to the registers.
set bounds [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {
    expr {[lindex [[$block findInst $name] getLocation] 0] / double($dbu)}
}]
lappend bounds [expr {[[[$block findInst u_lane3] getBBox] xMax] / double($dbu)}]
set groups {}
foreach pin [get_pins -of_objects $root -filter "direction == input"] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[lsearch $partition_taps [$inst getName]] >= 0} continue
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set group 0
    foreach bound $bounds {
        if {$x >= $bound} { incr group }
    }
    dict lappend groups $group [list $pin $x]
}
set centres {}
foreach group [dict keys $groups] {
    set sinks [dict get $groups $group]
    dict set centres $group [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
}
set trunks {}
foreach side {west east} offset {-1.0 1.0} {
    set loads {}
    dict for {group centre} $centres {
        if {($centre < $middle) == ($side eq "west")} {
            lappend loads {*}[lmap sink [dict get $groups $group] { lindex $sink 0 }]
        }
    }
    if {![llength $loads]} continue
    set buffer [place_clock_buffer BUFx16f_ASAP7_75t_R $root $loads [expr {$middle + $offset}] $spine_y \
        clk_trunk_$side]
    hold_clock_net [output_net $buffer] M5-M7
    lappend trunks $buffer
}
set register_taps {}
foreach group [lsort -integer [dict keys $groups]] {
    set sinks [dict get $groups $group]
    set trunk_net [get_nets -of_objects [lindex $sinks 0 0]]
    set buffer [place_clock_buffer BUFx16f_ASAP7_75t_R $trunk_net [lmap sink $sinks { lindex $sink 0 }] \
        [dict get $centres $group] $spine_y clk_registers_$group]
    hold_clock_net [output_net $buffer] M5-M7
    lappend register_taps $buffer
}
settle_clock_buffers [concat $spine $partition_taps $trunks $register_taps]
foreach buffer [concat $spine $partition_taps $trunks $register_taps] {
    set_dont_touch [get_cells $buffer]
}

# register trees
# Trees behind the clock gates come first, so that the taps' trees then balance each gate's clock pin
# against the registers behind it. Started at the port, the tree builder balanced the gates as well, but
# through its own long levels.
set gated {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    lappend gated [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]
}
set tree_cells {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $tree_cells {*}[tree_skew_options 20] -clk_nets $gated
set nets [lmap buffer $register_taps { get_full_name [output_net $buffer] }]
lappend nets [get_full_name [get_nets -of_objects [get_ports hclk]]]
clock_tree_synthesis -buf_list $tree_cells {*}[tree_skew_options 10] -clk_nets $nets
settle_fences
detailed_placement

# port delays follow the tree from here on
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# balance, again with sizes on the routed estimates behind the global route
delay_taps
detailed_placement
estimate_parasitics -placement

file mkdir $results/reports
report_clock_balance $results/reports/clock_balance.txt
report_taps $results/reports/clock_balance.txt [concat $partition_taps $register_taps]
report_clock_latency -include_internal_latency -digits 1 > $results/reports/clock.txt
report_clock_skew -include_internal_latency -digits 1 >> $results/reports/clock.txt
report_clock_skew -hold -include_internal_latency -digits 1 >> $results/reports/clock.txt
report_worst_slack -max -digits 1 >> $results/reports/clock.txt
report_worst_slack -min -digits 1 >> $results/reports/clock.txt

save_stage 10_clock
