set top [lindex $argv 0]
set netlist [lindex $argv 1]
set out [file dirname $netlist]
set sdc [lindex $argv 2]
set macros {}
set boxes {}
set defines {}
set sources {}
set words [lrange $argv 3 end]
for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
        -macro { lappend macros [lindex $words [incr i]] }
        -blackbox { lappend boxes [lindex $words [incr i]] }
        -define { lappend defines [lindex $words [incr i]] }
        default { lappend sources $word }
    }
}
file mkdir $out

set_thread_count 4

# libraries, slow corner
# RVT is read first, so flip-flops and clock buffers come from it and the time unit is ps.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach group {INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
        read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
    }
}
foreach lib $macros { read_liberty $lib }

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# cells barred
# DFFHQx4 and the other flops without a scan twin would block the scan swap after the floorplan. The
# asynchronous-clear flop stays allowed for the two flops of the reset synchronizer, which no chain holds.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top]
foreach define $defines { lappend options -define $define }
foreach box $boxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $netlist
