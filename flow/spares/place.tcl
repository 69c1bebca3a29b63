set out $::env(SPARE_BUILD)
read_db $::env(SPARE_START)
source $out/sites.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# every start cell is locked while the spares go in, and gets its own status back before the layout is
# written, so that the DEF keeps PLACED and FIXED as released
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# fill and decap give way
foreach name $spare_fill_removed {
    odb::dbInst_destroy [$block findInst $name]
}
puts "spares: [llength $spare_fill_removed] fill cells give way"

# spare and tie cells
set orients {N R0 FS MX S R180 FN MY}
set members {}
foreach record $spare_cells {
    lassign $record name master_name x y orient group
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend members $group $inst
}

# The rails reach the new cells by abutment, so their supply pins join the special nets as the start
# cells' do.
proc supplies {inst} {
    foreach name {VDD VSS} {
        set iterm [$inst findITerm $name]
        $iterm connect [[ord::get_db_block] findNet $name]
        $iterm setSpecial
    }
}

# The low tie drives every input of its group. The high tie's net has no other pin, and a later change
# that needs a constant 1 takes it from there.
dict for {group insts} $members {
    set net [odb::dbNet_create $block spare_${group}_low]
    $net setSigType SIGNAL
    foreach inst $insts {
        supplies $inst
        if {[string match *_tie_low [$inst getName]]} {
            [$inst findITerm L] connect $net
            continue
        }
        if {[string match *_tie_high [$inst getName]]} {
            set high [odb::dbNet_create $block spare_${group}_high]
            $high setSigType SIGNAL
            [$inst findITerm H] connect $high
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
    }
}
puts "spares: [llength $spare_cells] cells in [dict size $members] groups"

# a later change clears dont_touch on the spares that it uses
dict for {group insts} $members {
    foreach inst $insts {
        $inst setDoNotTouch 1
    }
}

# fill back in the rest of the freed sites
foreach record $spare_fill_added {
    lassign $record name master_name x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    supplies $inst
}
puts "spares: [llength $spare_fill_added] fill cells added"

check_placement -verbose

dict for {name status} $statuses {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
write_db $out/1_placed.odb
write_def $out/1_placed.def
