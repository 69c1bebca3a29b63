# An SDC with the files it sources inlined and without set_driving_cell. write_timing_model would count
# the driving cell into every arc from an input, and the level above adds its own buffers' delay again.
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

proc write_view_sdc {sdc copy} {
    file mkdir [file dirname $copy]
    set handle [open $copy w]
    puts -nonewline $handle [without_driver $sdc]
    close $handle
}
