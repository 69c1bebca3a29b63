source flow/setup.tcl
source flow/pins.tcl

read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc
source $platform/setRC.tcl

source $settings

# outline
# Flops are counted at the size of their scan twins, which replace them below.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_R)$} [$master getName] -> edge size suffix]} {
        set master [$db findMaster SDF${edge}x${size}_$suffix]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set row_height 0.27
set site_width 0.054
set margin_bottom 2.16
set margin_side 1.08
set rows [expr {int(($die_height - $margin_bottom - 1.08) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[info exists min_core_width]} {
    set sites [expr {max($sites, int(ceil($min_core_width / $site_width)))}]
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_side}]
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, at %.0f%% a core of %.1f um2; %d rows of %d sites, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area [expr {100 * $utilization}] $core_area $rows $sites $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_side $margin_bottom [expr {$margin_side + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
route_layers

# macros
if {[llength [info procs place_macros]]} { place_macros }

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# supply grid
source flow/grid.tcl

# pins
set windows [strap_windows M5 0.1]
set core [ord::get_core_area]
set side_from [expr {[lindex $core 1] + 1}]
if {[info exists side_pin_floor]} { set side_from [expr {max($side_from, $side_pin_floor)}] }
place_edge west M4 $west_pins $side_from [expr {[lindex $core 3] - 1}] {}
place_edge east M4 $east_pins $side_from [expr {[lindex $core 3] - 1}] {}
place_edge south M5 $south_pins [expr {[lindex $core 0] + 0.5}] [expr {[lindex $core 2] - 0.5}] $windows
place_edge north M5 $north_pins [expr {[lindex $core 0] + 0.5}] [expr {[lindex $core 2] - 0.5}] $windows

# scan flops
source flow/scan_swap.tcl

save_stage 2_floorplan
