source flow/ofec_lane.tcl

# The banks keep the places that release 1.3 gave them against the core's west edge, whatever the core's
# width. With the core 0.108 um wider, banks 1 and 3 moved by one and two sites against the supply straps,
# and detailed routing left ten spacing faults and shorts between their M4 pins and the straps' M4 stubs.
proc place_macros {} {
    global min_core_width
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend banks [$inst getName] }
    }
    set banks [lsort -dictionary $banks]
    lassign [ord::get_core_area] left bottom right top
    set site 0.054
    set right [expr {$left + $site * ceil($min_core_width / $site - 1e-9)}]
    set width [ord::dbu_to_microns [[[[ord::get_db_block] findInst [lindex $banks 0]] getMaster] getWidth]]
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

# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $build/spare_sites.tcl
