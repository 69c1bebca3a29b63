foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "ofec_top"}]

# parasitics of every level
# A partition's SPEF names its own nets, so it is read once for each copy, under that copy's instance.
foreach {instance spef} $::env(FLAT_SPEFS) {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
    sta::set_path_divider /
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { lappend loads $pin }
    }
    return $loads
}

# unannotated nets in a report_parasitic_annotation text that have a leaf load
proc unannotated_loaded {text} {
    set loaded 0
    foreach name [lrange [split $text "\n"] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net ne "" && [llength [leaf_loads $net]]} { incr loaded }
    }
    return $loaded
}
