source flow/setup.tcl
source flow/report.tcl
source flow/pins.tcl
source flow/scan_check.tcl
load_stage $build/4_place.odb
source $settings

# bank clock pins off the tree
# The tree builder would give the banks a macro tree of their own, clocked well before the registers. They are
# taken off clk here and hung on the register tree's leaf nets once it stands.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set bank_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend bank_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "banks: [llength $bank_clock_pins] clock pins taken off clk"

# tree
set tree_options {}
if {[info exists clock_leaf_size]} { lappend tree_options -sink_clustering_size $clock_leaf_size }
if {[info exists clock_max_slew]} { lappend tree_options -max_slew $clock_max_slew }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -no_inverters {*}$tree_options
report_cts -out_file $build/5_cts_tree.rpt

# banks on the register tree
# Each bank gets a buffer of its own beside its clock pins, fed from the tree two levels above the nearest leaf
# buffer. Hung on a leaf net itself, two banks' pins slowed that leaf by 120 ps, and fed one level above the
# leaves, the banks were clocked 15 ps after the registers at the fast corner. The banks' inputs need 50 ps of
# hold at every corner while their outputs have over 500 ps of setup slack, so they are clocked a little early.
set leaves {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        } elseif {[string match SDF* [$master getName]]} {
            incr registers
        }
    }
    if {$registers && $net ne $clock_net} { lappend leaves $driver }
}

set banks [dict create]
foreach iterm $bank_clock_pins { dict lappend banks [[$iterm getInst] getName] $iterm }
set bank_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
dict for {bank pins} $banks {
    set x 0
    set y 0
    foreach iterm $pins {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} { set best $leaf; set nearest $distance }
    }
    set parent [[$best findITerm A] getNet]
    set upper [$parent getFirstOutput]
    if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set parent [[[$upper getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $bank_buffer clkbuf_bank_$index]
    set net [odb::dbNet_create $block clknet_bank_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    # The buffer stands in the first row above the bank band. In the channel beside the bank it drew its
    # current through the channel's short rails and dropped 0.96% of the supply there.
    set y [expr {max($y, [[[$block findInst $bank] getBBox] yMax] + [ord::microns_to_dbu 1.35])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "bank %s: clock pins on %s, fed from %s beside %s" $bank [$net getName] [$parent getName] [$best getName]]
    incr index
}
# registers clocked ahead of the tree
# A register named in early_registers gets a buffer of its own beside it, fed from the net early_levels
# buffers above its own clock net, which clocks it ahead of the registers around it by those buffers' delay
# less its own. One level gains nothing where the register's leaf is a plain fanout buffer.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach name [expr {[info exists early_registers] ? $early_registers : {}}] {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set parent [$clock_pin getNet]
    for {set level 0} {$level < $early_levels} {incr level} {
        set leaf [[$parent getFirstOutput] getInst]
        set parent [[$leaf findITerm A] getNet]
    }
    $clock_pin disconnect
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_early_$index]
    set net [odb::dbNet_create $block clknet_early_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "register $name: clock on [$net getName], fed from [$parent getName] above [$leaf getName]"
    incr index
}
global_connect
detailed_placement

# port budgets against the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_clock_tree $build/5_cts_clock.rpt "after the tree"

# setup, then hold at both corners
repair_design_rules
repair_timing -setup -setup_margin $setup_margin
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
record_hold_cells $before $build/hold_cells.txt
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 5_cts
report_clock_tree $build/5_cts_clock.rpt "after repair" append
report_hold_cells $build/hold_cells.txt $build/5_cts.rpt
check_chains $build/5_cts_chains.rpt
save_stage 5_cts
