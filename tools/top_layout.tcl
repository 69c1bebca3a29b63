# Settings of the top's layout that only laypnr has, sourced by flow/top/setup.tcl through TOP_LAYOUT_HOOK.

# set_net_routing keeps a clock net of the spine and taps to its layers in both routers.
proc clock_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# clock_tree_synthesis spends skew on timing unless -max_skew bounds it.
# A speed grade may also bound the skew that it spends on purpose (TOP_TREE_MAY_SKEW, in ps).
proc tree_skew_options {skew} {
    set options [list -max_skew $skew]
    if {[info exists ::env(TOP_TREE_MAY_SKEW)] && $::env(TOP_TREE_MAY_SKEW) ne ""} {
        lappend options -may_skew $::env(TOP_TREE_MAY_SKEW)
    }
    return $options
}

# Behind the global route, hold repair pads only the ends that miss: those that meet were padded before.
proc hold_missed_options {} {
    list -hold_missed_only
}

# repair_design leaves the loads of a port under case analysis unbuffered without -case_ports, and scan_en
# is one.
proc case_port_options {} {
    list -case_ports
}
