set level $::env(LEVEL)
set build $::env(BUILD)
set sdc $::env(SDC)
# a level's settings, which a speed grade may replace with its own
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$level.tcl"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef

# Corners are slow alone up to placement. The banks have a typical view only, which every corner reads.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_codes {slow SS typical TT fast FF}
if {[llength $corners] > 1} { define_corners {*}$corners }
foreach corner $corners {
    set code [dict get $corner_codes $corner]
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} { read_liberty {*}$scene $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz }
    }
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
    read_liberty {*}$scene $lib_dir/fakeregfile_128x64.lib
}

proc load_stage {file} {
    global platform sdc
    read_db $file
    read_sdc $sdc
    source $platform/setRC.tcl
    route_layers
}

# M1 carries the cells' pins and rails, and nothing of the partition goes above M5. The clock tree routes on
# M4 and M5, so its wires are estimated there rather than at the platform's average of 51 ohm/um.
proc route_layers {} {
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_wire_rc -clock -layers {M4 M5}
}

# scan_en is held by case analysis, which hides its net from design rule repair, so the case is lifted while the
# rules are repaired. The flow times the functional mode, where scan_en is 0.
proc repair_design_rules {} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# Cut resistances as the platform's RC script gives them, so that extraction counts the vias as the sign-off does.
proc cut_resistances {} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Flops without a scan twin stay barred, and so do the smallest sizes, whose pins are hard to reach.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}

# clock tree and repair behind it, which a level's settings may change
set clock_max_skew 10
set clock_root BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set setup_margin 10
set hold_margin 6
set routed_setup_margin 5
set routed_hold_margin 3
