# Each flop becomes its scan twin under the same name, with the test enable on scan_en.
# The twin's extra pins rule out swapMaster, so the cell is made anew.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_R)$} [$master getName] -> edge size suffix]} continue
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]
if {[llength $left]} { error "flops without a scan twin: [lsort -unique $left]" }
