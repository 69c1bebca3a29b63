set out $::env(REVISION_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# A scratch session from the pruned DEF, as the tie nets of release 1.2 were routed. Every net keeps its
# wires as special wires of the same shapes. The nets that gain pins are routed among them: a new net
# whole, and a touched net only between the pin that anchors it to its released wiring and its new pins,
# its other pins let go here alone. Only the routed branches are taken back into the layout.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(REVISION_MACRO_LEFS) { read_lef $lef }
read_def $out/2_pruned.def
set block [ord::get_db_block]

# nets to route, each with the pins that stay on it here
set routed {}
set branches [open $out/branches.txt]
while {[gets $branches line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [split $line]
    if {[lindex $words 0] eq "new"} {
        dict set routed [lindex $words 1] [lrange $words 3 end]
    } else {
        set added [lrange $words [expr {[lsearch $words added] + 1}] [expr {[lsearch $words removed] - 1}]]
        if {$added ne "-"} {
            dict set routed [lindex $words 1] [concat [lindex $words 3] $added]
        }
    }
}
close $branches

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    if {![dict exists $routed [$net getName]]} {
        $net setSpecial
        incr held
    }
}

foreach name [dict keys $routed] {
    set net [$block findNet $name]
    set stay [dict get $routed $name]
    foreach iterm [$net getITerms] {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[lsearch -exact $stay $pin] < 0} {
            $iterm disconnect
        }
    }
    if {[llength [$net getITerms]] != [llength [lsort -unique $stay]]} {
        error "revision: $name keeps [llength [$net getITerms]] of its [llength $stay] pins"
    }
}
puts "revision: $held nets held, [dict size $routed] routed"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $out/3_branches_drc.rpt -verbose 1
write_def $out/3_branches.def
