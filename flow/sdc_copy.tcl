# An SDC with the files that it sources from constraints/ inlined, so that it stands alone. The views are
# timed without set_driving_cell: write_timing_model would count the driving cell into every arc from an
# input, and the level above adds its own buffers' delay again.
proc inlined_sdc {file keep_driver} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set text ""
    foreach line $lines {
        if {!$keep_driver && [string match "set_driving_cell *" $line]} continue
        if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
            append text [inlined_sdc $inner $keep_driver]
            continue
        }
        append text $line "\n"
    }
    return $text
}

proc write_sdc_copy {sdc copy keep_driver} {
    file mkdir [file dirname $copy]
    set handle [open $copy w]
    puts -nonewline $handle [inlined_sdc $sdc $keep_driver]
    close $handle
}

proc write_view_sdc {sdc copy} {
    write_sdc_copy $sdc $copy 0
}

# tclsh flow/sdc_copy.tcl SDC COPY: a mode's constraints as handed off, driver included
if {[info exists ::argv0] && [file tail $::argv0] eq "sdc_copy.tcl"} {
    write_sdc_copy {*}$::argv 1
}
