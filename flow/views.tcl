source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/6_final.odb

# views are timed without the input driver
source flow/sdc_copy.tcl
set copy $build/views/$level.[lindex $corners 0].sdc
write_view_sdc $sdc $copy

read_sdc $copy
source $platform/setRC.tcl
read_spef $build/6_final.spef
set_propagated_clock [all_clocks]

# One corner is loaded in each session, since with several every view gets the slow clock-to-output.
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner $build/$level.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    write_verilog $build/$level.v
}
