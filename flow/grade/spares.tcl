# Spare groups of the grade, placed before routing. Each group's cells are dropped on its anchor, tied and
# marked dont_touch, and the detailed placer makes room for them among the placed cells. The low tie drives
# every input of its group, and the high tie's net waits for a later change that needs a constant 1.
proc place_spares {sites} {
    source $sites
    set block [ord::get_db_block]
    set db [ord::get_db]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set count 0
    foreach anchor $spare_anchors {
        lassign $anchor group x y
        set low [odb::dbNet_create $block spare_${group}_low]
        $low setSigType SIGNAL
        foreach member $spare_members {
            lassign $member name master_name
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${group}_$name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach {pin net} [list VDD $vdd VSS $vss] {
                set iterm [$inst findITerm $pin]
                $iterm connect $net
                $iterm setSpecial
            }
            if {$name eq "tie_low"} {
                [$inst findITerm L] connect $low
            } elseif {$name eq "tie_high"} {
                set high [odb::dbNet_create $block spare_${group}_high]
                $high setSigType SIGNAL
                [$inst findITerm H] connect $high
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count cells in [llength $spare_anchors] groups"
}
