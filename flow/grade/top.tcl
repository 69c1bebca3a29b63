# spare groups, placed before routing
source flow/grade/spares.tcl
set spare_sites $results/spare_sites.tcl

# The routed repair keeps 3 ps of hold in hand, not release 1.0's 8. At 8 it padded the payload inputs with
# eleven delay cells, which left their setup 18.4 ps short (run GT5); at 3 the top met setup by 14.9 ps and
# hold by 0.9 ps (run GT6).
set top_routed_hold_margin 3

# The top alone reads the payload ports' reference from the partitions' views and finds up to 7.4 ps more
# hold at FF than flat timing does (run FT5: -6.5 ps flat on pay_data[270], which the top alone passed; run
# FT8: -1.4 ps with 8 ps more kept). The routed repair therefore keeps 12 ps more in hand at the input
# station, whose inputs had 38 ps of setup at SS.
proc before_routed_repair {} {
    set_clock_uncertainty -hold 20 [get_pins u_in_station.data_q*/CLK]
}

# scan_en reaches each partition's pin under case analysis, so no repair after placement looks at it again.
# Routed, its slew at u_lane0 came to 304.7 ps against the lane's limit of 274.6 ps (run S10-top on GT9), so
# the buffer that drives each partition's scan_en pin is made a BUFx12f once the design rules are repaired.
proc after_design_repair {} {
    set block [ord::get_db_block]
    set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_gearbox} {
        set pin [[$block findInst $name] findITerm scan_en]
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            $driver swapMaster $strong
            puts "scan_en of $name: [$driver getName] now BUFx12f"
        }
    }
}
