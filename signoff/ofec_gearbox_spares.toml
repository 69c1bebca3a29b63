include = "signoff/ofec_gearbox.limits.toml"
design = "designs/ofec_gearbox_spares.json"
name = "ofec_gearbox_spares"

# Release 1.2: spare groups added to the routed layout of release 1.0, which is otherwise unchanged. The rest
# of this file repeats the level's configuration.
[files]
synth = "build/ofec_gearbox/1_synth.v"
def = "build/spares/ofec_gearbox/6_final.def"
gds = "build/spares/ofec_gearbox/6_final.gds"

# Every start cell stays where it was, and the tie wiring keeps to M1, M2 and M3 with their vias V1 and V2, so
# M4, M5 and V4 are as released. V3, which touches M3, is kept too, because no tie wire climbs to M4.
[frozen]
start = "build/ofec_gearbox/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
layers = ["V3", "M4", "V4", "M5"]
except = ["spare_*"]
reason = "the spare groups and their tie cells and nets, which release 1.2 adds and nothing else reads"

# targets of the spare plan: 28 groups of 15 spare cells and 2 tie cells, one new tie net a group, and no
# start cell removed, moved or resized
[[goal]]
figure = "cells_added"
min = 476
max = 476

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

[[mode]]
name = "func"
sdc = ["constraints/ofec_gearbox.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_gearbox.shift.sdc"]

# port budgets of the gearbox, from the specification's partition table
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["beat_valid", "beat_sof", "beat_data"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["set_valid", "set_restart"]
output_ns = [0.0, 0.780]

[[timing.port]]
name = ["set_data", "stat_accept", "stat_drop", "stat_slip", "stat_locked"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["rst_n", "cfg_enable", "cfg_align", "cfg_relock"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# the lanes' banks, for the top's testbench that tests the gearbox where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["build/sources/1.3/rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
