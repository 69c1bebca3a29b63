source flow/top/setup.tcl
load_stage 8_place

# port buffers
# Every port that switches needs a buffer between it and its logic; repair left 22 of the AHB-Lite inputs
# straight on the gates that decode them. The clocks get the tree's root buffers.
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk hclk} || [$bterm getSigType] in {POWER GROUND}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer [$iterm getInst]]} { set bare 1 }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -location $place \
        -buffer_name port_buffer -net_name port_buffer
    incr added
}
puts "port buffers: $added"
settle_fences
detailed_placement

estimate_parasitics -placement

# scan_en is held by case analysis, and would keep every one of its loads unbuffered
set_max_fanout 24 [current_design]
set_max_transition 320 [all_outputs]
repair_design {*}[case_port_options]
if {[llength [info procs after_design_repair]]} { after_design_repair }
repair_timing -setup -skip_pin_swap
settle_fences
detailed_placement

# Buffers that stood over a partition or in the mesh band moved to the nearest row, so repair once more
# from the legal places.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
settle_fences
detailed_placement
check_placement -verbose

save_stage 9_repair
