# netlist and parasitics of one level from its layout's DEF, for a level that has no whole sign-off run
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLAT_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $::env(FLAT_BLOCK_LEFS) { read_lef $lef }
read_def $::env(FLAT_DEF)

set block [ord::get_db_block]
if {[$block getName] ne $::env(FLAT_LEVEL)} {
    error "[$::env(FLAT_DEF)] holds [$block getName], not $::env(FLAT_LEVEL)"
}

# physical cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/final.v

# The technology LEF gives the cuts no resistance, so they take the platform's values, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "routed nets: $routed of [llength [$block getNets]]"

if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/rc.spef
    puts "parasitics: extracted"
} elseif {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)} {
    # A placed layout has no wires to extract. Its parasitics are estimated from placement, as the flow does
    # before routing, so that the scripts can be tried ahead of the routed layouts.
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} { read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -placement -spef_file $out/rc.spef
    puts "parasitics: estimated from placement"
} else {
    error "$::env(FLAT_DEF) has no routed net"
}
