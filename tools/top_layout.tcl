# Settings of the top's layout that only laypnr has, sourced by flow/top/setup.tcl through TOP_LAYOUT_HOOK.

# set_net_routing keeps a clock net of the spine and taps to its layers in both routers.
proc clock_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# clock_tree_synthesis spends skew on timing unless -max_skew bounds it.
proc tree_skew_options {skew} {
    list -max_skew $skew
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
