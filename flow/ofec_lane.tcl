set utilization 0.52

# Partition height, shared with the gearbox. The banks and their two channels fix the lane's core width at
# 53.46 um, and 52% of that core holds the 2,231 um2 of cells with scan and banks in 298 rows (80.46 um).
set die_height 83.71
set scan_chains 4
set place_density 0.62

# Supply strap pairs every 3.024 um, so that each bank channel holds several pairs and each strap carries little
# current into the top's cuts at its middle. At 6.048 um the port buffers at the foot of the west channel were
# 4 um from the channel's only pair and dropped 0.55%, and at 4.536 um the top's cuts at the straps' middles
# held the lanes at 2.6% against the top's 2.5%. The denser pitches had not routed while the mesh pins stood in
# plain bit order, which crowded the south edge.
set strap_pitch 3.024

# The banks fill most of the south edge, so the two channels between the bank pairs also bound the width. Each
# channel holds its banks' output registers and the escapes of about 300 wires, so it is 10 um wide. At 6 um an
# eighth of the die needed more tracks than detailed routing can fill.
set bank_channel 10.0
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
set min_core_width [expr {4 * $bank_width + 2 * $bank_channel}]

# Side pins stay above the bank band, where the logic that takes them sits.
set bank_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set side_pin_floor [expr {2.16 + $bank_height + 1.08}]

set west_pins [concat pay_valid pay_restart [lsort -dictionary [port_names pay_data]]]
set east_pins [concat row_valid row_bstart [lsort -dictionary [port_names row_data]]]

# mesh bits in pairs, chain ports at their chains and the controls in the middle
# Each link takes a slice of every bank's word, so the pins go in order of the bank that drives them, west to
# east like the banks, and then by link. In plain bit order each bank's bits spread over the whole south edge,
# and their wires under the banks left the south margin with more nets than tracks.
set hist_bits [port_names hist_out]
set link_bits [expr {[llength $hist_bits] / 4}]
set bank_bits [expr {$link_bits / 4}]
set ranked {}
foreach bit $hist_bits {
    regexp {\[(\d+)\]} $bit -> index
    set link [expr {$index / $link_bits}]
    set bank [expr {($index % $link_bits) / $bank_bits}]
    lappend ranked [list $index [expr {($bank * 4 + $link) * $link_bits + $index % $link_bits}]]
}
set mesh_pins {}
foreach entry [lsort -integer -index 1 $ranked] {
    set index [lindex $entry 0]
    lappend mesh_pins "hist_out\[$index\]" "hist_in\[$index\]"
}
set controls [lmap name [concat clk rst_n scan_en [port_names lane_id]] {list $name 0.5}]
set south_pins [merge_at $mesh_pins [concat $controls [chain_ports $scan_chains]]]
set north_pins {}

# History banks sit on the south edge in two pairs, each pair with its pins facing a shared channel of logic.
# The middle two stand one site apart. Rounded to the site, their edges were 10 nm apart, which broke the
# spacing of their blockages on M1 to M4.
proc place_macros {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
    }
    set banks [lsort -dictionary $banks]
    lassign [ord::get_core_area] left bottom right top
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $banks 0]] getMaster] getWidth]]
    set site 0.054
    set middle [expr {$site * round(($left + $right) / 2 / $site)}]
    set places [list \
        [list $left MY] \
        [list [expr {$middle - $site * (ceil($width / $site) + 1)}] R0] \
        [list $middle MY] \
        [list [expr {$site * floor(($right - $width) / $site)}] R0]]
    foreach bank $banks place $places {
        lassign $place x orient
        place_macro -macro_name $bank -location [list $x $bottom] -orientation $orient
        set inst [[ord::get_db_block] findInst $bank]
        $inst setPlacementStatus FIRM
        puts "bank $bank at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] $orient"
    }
}
