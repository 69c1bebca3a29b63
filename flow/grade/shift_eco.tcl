# The grade's top: hold of the scan chains' inputs in shift mode, an ECO on the routed layout.
#
# The routed repair works in functional mode, and shift-mode hold is repaired once, on placement estimates
# (11_shift_hold). The scan inputs' delays count from the mean clock arrival of the registers. Flat timing
# takes that mean over every register of the die, the top alone over its own registers and the partitions'
# views. On scan_in[1] into u_in_station.data_q[349]/SI, hold at FF read -0.43 ps in flat run FL10, +8.1 ps
# in sign-off run S11-top, and +9.1 ps in this stage's session on extracted wires (trial SE4; the +13.9 ps
# that trial SE1 read here came from placement estimates, since the stage's reports read the extraction
# back as SPEF only from SE4 on). This stage therefore repairs hold in shift mode on extracted wires with
# the scan inputs' minimum delay 20 ps below the constraint and no further margin, so that the repair aims
# at the paths from the scan_in ports alone: in this session every other path meets hold at FF in shift
# mode by 3.7 ps or more before the repair. The repair mends only the ends that miss (the hook's reason):
# 3 hold buffers on the scan inputs' paths (trial SE4, layout GT14), where the repair that also kept slack
# in hand at ends that met hold padded 18 coded-row bits and resized 16 cells (trial SE3). Keeping 12 ps
# more on the input station's clock pins instead (run GT12) counted it on the payload inputs too and broke
# their setup by 69.7 ps.
set ::clock_tree_built 1
source flow/top/setup.tcl
load_stage 13_route $shift_sdc

set scan_early 20
set scan_inputs [get_ports scan_in*]
if {![info exists ::outside_clk] || ![info exists ::outside_hclk] || ![info exists ::hclk_scan_in]} {
    error "the shift constraints did not leave the scan inputs' reference in outside_clk and outside_hclk"
}
puts "scan inputs' reference: $::outside_clk; $::outside_hclk"

# The stage's reports time extracted wires: the extraction reaches the timer as SPEF, one read a corner, as
# in the final stage. The repair extracts again on its own.
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::results/$name.spef
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$scene $::results/$name.spef
    }
}

cut_resistances
time_extracted 13_shift_eco_before
file mkdir $results/reports
proc report_scan_hold {file} {
    set out [open $file w]
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
        with_output_to_variable text {
            report_checks -path_delay min {*}$scene -from $::scan_inputs -group_path_count 5 -digits 2 \
                -format end
        }
        with_output_to_variable every {
            report_checks -path_delay min {*}$scene -group_path_count 40 -digits 2 -format end
        }
        puts $out "corner $corner, paths from the scan inputs"
        puts $out $text
        puts $out "corner $corner, every path"
        puts $out $every
    }
    close $out
}
report_scan_hold $results/reports/13_shift_eco_before.txt

# the scan inputs' minimum delay, 20 ps early, against the same references as the constraints
set_input_delay {*}$::outside_clk -min [expr {-$scan_early}] $::clk_scan_in
set_input_delay {*}$::outside_hclk -min [expr {-$scan_early}] $::hclk_scan_in

set routed_setup_margin 5
set routed_hold_margin 0
# hold alone: the routed repair's design-rule pass, run in this mode, buffered functional nets that this
# session times only in shift mode, and a mesh link then missed setup by 300.7 ps (trial SE1)
if {![info exists ::env(ROUTED_HOLD_HOOK)]} {
    error "the shift-mode ECO needs ROUTED_HOLD_HOOK"
}
source $::env(ROUTED_HOLD_HOOK)
check_placement -verbose

# the constraints as written, for the record
set_input_delay {*}$::outside_clk -min 0 $::clk_scan_in
set_input_delay {*}$::outside_hclk -min 0 $::hclk_scan_in
time_extracted 13_shift_eco_after
report_scan_hold $results/reports/13_shift_eco_after.txt
report_corners $results/reports/13_shift_eco.txt

save_stage 13_shift_eco
