include = "signoff/ofec_lane.limits.toml"
design = "designs/ofec_lane_spares.json"
name = "ofec_lane_spares"

# Release 1.2: spare groups added to the routed layout of release 1.0, which is otherwise unchanged. The rest
# of this file repeats the level's configuration.
[files]
synth = "build/ofec_lane/1_synth.v"
def = "build/spares/ofec_lane/6_final.def"
gds = "build/spares/ofec_lane/6_final.gds"

# Every start cell stays where it was, and the tie wiring keeps to M1, M2 and M3 with their vias V1 and V2, so
# M4, M5 and V4 are as released. V3, which touches M3, is kept too, because no tie wire climbs to M4.
[frozen]
start = "build/ofec_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
layers = ["V3", "M4", "V4", "M5"]
except = ["spare_*"]
reason = "the spare groups and their tie cells and nets, which release 1.2 adds and nothing else reads"

# targets of the spare plan: 10 groups of 15 spare cells and 2 tie cells, one new tie net a group, and no
# start cell removed, moved or resized
[[goal]]
figure = "cells_added"
min = 170
max = 170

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
max = 10

[[mode]]
name = "func"
sdc = ["constraints/ofec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_lane.shift.sdc"]

# port budgets of the lane, from the specification's partition table
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pay_valid", "pay_restart"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "pay_data"
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["row_valid", "row_bstart", "row_data"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "hist_out"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "hist_in"
input_ns = [0.0, 0.680]

[[timing.port]]
name = "rst_n"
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

[[timing.port]]
name = "lane_id"
input_ns = [0.0, 0.450]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/sources/1.3/rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Each bank is to count 3 mW at full load, its Liberty power and the added macro power together (specification,
# Power). Its Liberty power alone came to 5.86 mW in the first whole run (power/instances.tsv: 5.72 mW internal,
# from the two clock pins toggling every cycle, 0.01 mW switching and 0.13 mW leakage), and power.macro_mw takes
# only a power above zero, so no macro power is added and the lane's power and drop are 2.86 mW a bank on the
# safe side.
