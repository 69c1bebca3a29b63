source flow/top/setup.tcl
load_stage 4_grid

set block [ord::get_db_block]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.08

# count the row pieces that hold no tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
        }
    }
    if {!$found} { incr bare }
}
puts "rows [llength [$block getRows]], without a tap $bare, taps [llength [concat {*}[dict values $taps]]]"

global_connect
save_stage 5_taps
