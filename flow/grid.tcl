add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the partition's supply pins, and they run over the history banks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.264 -pitch $strap_pitch -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# history banks
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY R180 MX} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
