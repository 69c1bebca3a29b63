set utilization 0.50
# partition height, set by the lane
set die_height 76.15
set scan_chains 16
set place_density 0.60

set west_pins [concat beat_valid beat_sof [lsort -dictionary [port_names beat_data]]]
set east_pins [concat set_valid set_restart [lsort -dictionary [port_names set_data]]]

set controls [lmap name {clk rst_n cfg_enable cfg_align cfg_relock scan_en stat_accept stat_drop stat_slip stat_locked} {list $name 0.5}]
set south_pins [merge_at {} [concat $controls [chain_ports $scan_chains]]]
set north_pins {}
