set out $::env(REVISION_BUILD)
read_db $::env(REVISION_START)
set block [ord::get_db_block]

proc move_pin {cell pin net_name} {
    set inst [$::block findInst $cell]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "revision: no $cell or no net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# the change's connections; every wire stays until the pruning step
source $out/patch.tcl

set used 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![$inst isDoNotTouch]} {
        incr used
    }
}
puts "revision: $used spare cells are free of dont_touch"

write_db $out/1_patched.odb
write_def $out/1_patched.def
