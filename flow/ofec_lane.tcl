set utilization 0.52

# Partition height, shared with the gearbox. The banks and their two channels fix the lane's core width at
# 53.46 um, and 52% of that core holds the 2,019 um2 of cells and banks in 270 rows (72.9 um).
set die_height 76.15
set scan_chains 4
set place_density 0.62

# Supply strap pairs every 6.048 um, as in the gearbox. Denser straps (3.024 and 4.536 um) took so many M5
# tracks from the bank channels that detailed routing no longer closed there.
set strap_pitch 6.048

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
set mesh_pins {}
foreach bit [lsort -dictionary [port_names hist_out]] {
    regexp {\[(\d+)\]} $bit -> index
    lappend mesh_pins $bit "hist_in\[$index\]"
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
