set utilization 0.50
set die_height 104.0
set scan_chains 16
set place_density 0.60

set west_pins [concat beat_valid beat_sof [lsort -dictionary [port_names beat_data]]]
set east_pins [concat set_valid set_restart [lsort -dictionary [port_names set_data]]]

set south_pins [concat clk rst_n cfg_enable cfg_align cfg_relock stat_accept stat_drop stat_slip stat_locked scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set south_pins [spread_in $south_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {($chain + 0.5) / $scan_chains}]]
}
set north_pins {}
