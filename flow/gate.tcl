source flow/setup.tcl

set stage $::env(STAGE)
set failures {}

# Warnings of the constraint reader are counted from here on, since any of them means that an object
# named in the SDC was not found.
read_db $build/$stage.odb
tee -variable sdc_text "read_sdc $sdc"
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA} $line]} { lappend failures "constraint: $line" }
}
source $platform/setRC.tcl
estimate_parasitics -placement

# unconstrained and unclocked
foreach check {-no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    tee -variable report "check_setup -verbose $check"
    set report [string trim $report]
    if {$report ne ""} { lappend failures "check_setup $check: [lindex [split $report "\n"] 0]" }
}

# placement, macros included
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
set die [[ord::get_db_block] getDieArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match *PLACED [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}

# supply pins
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

foreach failure $failures { puts "GATE FAIL $failure" }
if {[llength $failures]} {
    puts "GATE FAIL: [llength $failures] problems in $stage"
    exit 1
}
# placed netlist, for the equivalence check of the flow through placement
write_verilog $build/$stage.v
puts "GATE PASS $stage"
