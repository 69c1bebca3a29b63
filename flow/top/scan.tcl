source flow/top/setup.tcl
load_stage 5_taps

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Every plain flip-flop becomes its scan twin of the same drive, under the same name, in the same fence.
# The two flip-flops of the reset synchronizer have an asynchronous clear and no scan twin.
set twins {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
           DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set members [fence_members]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set group [expr {[dict exists $members $name] ? [dict get $members $name] : ""}]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $scan_en
    if {$group ne ""} {
        $group addInst $twin
    }
    incr swapped
}
puts "scan flip-flops: $swapped"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
        puts "left plain: [$inst getName] [[$inst getMaster] getName]"
    }
}
puts "flip-flops without scan: $plain"

global_connect
save_stage 6_scan
