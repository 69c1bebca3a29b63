source flow/top/setup.tcl
source flow/sdc_copy.tcl
set ::clock_tree_built 1
read_db $results/14_final.odb

# hand-off views of the routed top, timed without the input driver
set corner [lindex $corners 0]
set copy $results/views/ofec_top.$corner.sdc
write_view_sdc $::env(SDC) $copy
read_sdc $copy
source $platform/setRC.tcl
read_spef $results/14_final.spef
set_propagated_clock [all_clocks]

# One corner is loaded in each session, since with several every view gets the slow clock-to-output.
write_timing_model -library_name ofec_top_$corner $results/ofec_top.$corner.lib

# The bumps land on the M9 straps, so the abstract gets them as supply pins beside the edge stubs that the
# grid makes. Nothing is saved from this session, so the layout keeps its own pins.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
            }
        }
    }
    write_abstract_lef -bloat_occupied_layers $results/ofec_top.lef
}

# Mean clock arrival at the registers, from which the port delays count. The session has no input driver,
# so the figure counts from the clock pin.
set out [open $results/views/ofec_top.$corner.arrival w]
foreach clock {clk hclk} {
    puts $out "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $out
