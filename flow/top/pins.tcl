source flow/top/setup.tcl
load_stage 2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# payload on the west edge, level with the gearbox pin that each bit feeds
set gearbox [$block findInst u_gearbox]
foreach {port pin} {pay_valid beat_valid pay_sof beat_sof} {
    place_pin -pin_name $port -layer M4 -location [list 0 [lindex [pin_centre $gearbox $pin] 1]] -force_to_die_boundary
}
for {set bit 0} {$bit < 1024} {incr bit} {
    set y [lindex [pin_centre $gearbox "beat_data\[$bit\]"] 1]
    place_pin -pin_name "pay_data\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
}

# coded rows on the east edge, in bit order over the partitions' height
set lane [$block findInst u_lane3]
set low [expr {[[$lane getBBox] yMin] / double($dbu) + 1.0}]
set high [expr {[[$lane getBBox] yMax] / double($dbu) - 1.0}]
set ports [list row_valid row_bstart]
for {set bit 0} {$bit < 1024} {incr bit} {
    lappend ports "row_data\[$bit\]"
}
set step [expr {($high - $low) / ([llength $ports] - 1)}]
set index 0
foreach port $ports {
    place_pin -pin_name $port -layer M4 -location [list $die_width [expr {$low + $index * $step}]] \
        -force_to_die_boundary
    incr index
}

# AHB-Lite on the north edge, over the west strip and the gearbox
set ports [list hclk hresetn hsel hwrite hready hreadyout hresp]
foreach {bus width} {htrans 2 hsize 3 haddr 12 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$bus\[$bit\]"
    }
}
set x 1.0
foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + 0.192}]
}

# clock, reset and test on the south edge, west end
set ports [list clk rst_n test_mode scan_en]
for {set bit 0} {$bit < 47} {incr bit} {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set x 1.0
foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + ($port eq "clk" ? 1.0 : 0.192)}]
}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
        puts "unplaced port [$bterm getName]"
    }
}
puts "ports: [llength [$block getBTerms]], unplaced $unplaced"

save_stage 3_pins
