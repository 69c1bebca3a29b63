source flow/top/setup.tcl
load_stage 3_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh band carries no straps and no tie-downs, so that its M4 to M7 tracks stay free for the mesh. A
# temporary obstruction on M5 keeps the top's straps out of it, and it has no rows for rails. It stops one
# row short of either edge, so that the straps still reach the outer rails.
set corridor [expr {[lindex [[$block findInst u_gearbox] getLocation] 1] / double($dbu)}]
set corridor [expr {floor($corridor / 2.16) * 2.16}]
set station_band [expr {$corridor - 21.6}]
set keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    0 [expr {round(($station_band + 0.27) * $dbu)}] [expr {round($die_width * $dbu)}] \
    [expr {round(($corridor - 0.27) * $dbu)}]]

# top grid: rails, M5 straps in the top's own rows, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.2
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# pdngen's default cuts between M6 and M7 stand closer than the V6 spacing, and those between M8 and M9
# break the wire rules, so both get a wider pitch.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.12 -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.12

# partitions: their M5 straps tie to the M8 straps above them
define_pdn_grid -name partitions -macro -cells {ofec_lane ofec_gearbox} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.12 -max_rows 2

pdngen

odb::dbObstruction_destroy $keepout

save_stage 4_grid
