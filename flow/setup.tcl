set level $::env(LEVEL)
set build $::env(BUILD)
set sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef

# slow corner
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

proc load_stage {file} {
    global platform sdc
    read_db $file
    read_sdc $sdc
    source $platform/setRC.tcl
    route_layers
}

# M1 carries the cells' pins and rails, and nothing of the partition goes above M5.
proc route_layers {} {
    set_routing_layers -signal M2-M5 -clock M2-M5
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Flops without a scan twin stay barred, and so do the smallest sizes, whose pins are hard to reach.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL* ICG*}
