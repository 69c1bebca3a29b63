source flow/top/setup.tcl
load_stage 6_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# first placement, for the flip-flops' places
global_placement -timing_driven -density 0.6
save_stage 7_place_first

source flow/top/chains.tcl
stitch_chains

# the constant that fed the chain outputs
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            puts "removed unused [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

save_stage 7_stitch
