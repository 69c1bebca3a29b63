source flow/setup.tcl
set ::clock_tree_built 1
read_db $build/6_final.odb

# The views are timed without the input driver. write_timing_model would count the driving cell into every arc
# from an input, and the top adds its own buffers' delay again.
set copy $build/views/$level.[lindex $corners 0].sdc
file mkdir [file dirname $copy]
proc without_driver {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set text ""
    foreach line $lines {
        if {[string match "set_driving_cell *" $line]} continue
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            append text [without_driver $inner]
            continue
        }
        append text $line "\n"
    }
    return $text
}
set text [without_driver $sdc]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle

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
