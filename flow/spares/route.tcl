set out $::env(SPARE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# A scratch session from the placed DEF. The router moves the neighbours of the nets that it routes, the
# clock's included, so every existing net becomes special here, with its wires as special wires of the same
# shapes, and the tie nets are routed alone among them. Obstructions in their place carry no line-end or
# corner rules, and tie wires routed among them broke those rules against the held wires. Only the tie
# nets' wiring is taken back into the layout, as commands that encode it again wire by wire.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(SPARE_MACRO_LEFS) { read_lef $lef }
read_def $out/1_placed.def

set block [ord::get_db_block]
set held 0
set shapes_held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match spare_*_low [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes_held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "spares: $held nets held as special wiring of $shapes_held shapes"

# tie nets, on M2 and M3 alone
set_routing_layers -signal M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc $out/2_ties_drc.rpt -verbose 1
write_def $out/2_ties.def

# The DEF reader gives each wire segment a path of its own, so the wires hold paths, points, vias and
# patches alone.
set opcodes {0 path 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm 10 bterm 12 end}
set script [open $out/2_ties_wires.tcl w]
foreach net [$block getNets] {
    if {![string match spare_*_low [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "spares: [$net getName] is not routed"
    }
    puts $script "set encoder \[odb::dbWireEncoder\]"
    puts $script "\$encoder begin \[odb::dbWire_create \[\$block findNet [$net getName]\]\]"
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set code [$decoder next]
        if {![dict exists $opcodes $code]} {
            error "spares: [$net getName] holds wire opcode $code"
        }
        switch [dict get $opcodes $code] {
            path { puts $script "\$encoder newPath \[\$tech findLayer [[$decoder getLayer] getName]\] [$decoder getWireType]" }
            point { puts $script "\$encoder addPoint [$decoder getPoint]" }
            point_ext { puts $script "\$encoder addPoint [$decoder getPoint_ext]" }
            tech_via { puts $script "\$encoder addTechVia \[\$tech findVia [[$decoder getTechVia] getName]\]" }
            via { error "spares: [$net getName] holds a generated via" }
            rect { puts $script "\$encoder addRect [$decoder getRect]" }
            end { break }
        }
    }
    puts $script "\$encoder end"
}
close $script
