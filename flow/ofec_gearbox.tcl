# The queue's four gated entries are placed bit by bit side by side. Chains cut by location alone went from one
# entry's subtree to another's at most of their links, and 2,549 of those links took a hold cell.
set sweep_clock_branches 1

set utilization 0.50
# partition height, set by the lane
set die_height 83.71
set scan_chains 16
set place_density 0.60
set strap_pitch 6.048

# Leaves of 40 registers rather than the tree builder's 20 and a BUFx16f at the root, since eight levels took
# the 5,962 registers to 263 ps at the slow corner.
set clock_leaf_size 40
set clock_root BUFx16f_ASAP7_75t_R
lappend clock_buffers BUFx16f_ASAP7_75t_R

# The repair on extracted wires keeps 3 ps of hold in hand, so placement's estimates are padded by 2 ps only. It
# also keeps 15 ps of setup in hand for the sign-off's extraction, which read the ports' paths up to 10 ps slower.
set hold_margin 2
set routed_setup_margin 15

# adv leaves straight from these registers with 133 ps to the pins, of which the flop's clock-to-output takes
# 85 ps at the slow corner, so they are clocked two buffers ahead of the free tree.
set early_registers {u_control.set_valid$_SDFF_PP0_ u_control.set_restart$_SDFF_PP0_}
set early_levels 2

set west_pins [concat beat_valid beat_sof [lsort -dictionary [port_names beat_data]]]
set east_pins [concat set_valid set_restart [lsort -dictionary [port_names set_data]]]

set controls [lmap name {clk rst_n cfg_enable cfg_align cfg_relock scan_en stat_accept stat_drop stat_slip stat_locked} {list $name 0.5}]
set south_pins [merge_at {} [concat $controls [chain_ports $scan_chains]]]
set north_pins {}
