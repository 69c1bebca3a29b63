include = "signoff/ofec_lane_1200.limits.toml"
design = "designs/ofec_lane_1200.json"
name = "ofec_lane_1200"

# Release 2.0, the 1.2 GHz grade: the lane from the project's sources with clk at 833 ps.

[files]
synth = "build/ofec_lane_1200/1_synth.v"
def = "build/ofec_lane_1200/6_final.def"
gds = "build/ofec_lane_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_lane_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_lane_1200.shift.sdc"]

# port budgets of the lane at 833 ps, as its constraints give them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pay_valid", "pay_restart"]
input_ns = [0.0, 0.414]

[[timing.port]]
name = "pay_data"
input_ns = [0.0, 0.564]

[[timing.port]]
name = ["row_valid", "row_bstart", "row_data"]
output_ns = [0.0, 0.564]

[[timing.port]]
name = "hist_out"
output_ns = [0.0, 0.570]

[[timing.port]]
name = "hist_in"
input_ns = [0.0, 0.572]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.342]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.176]
output_ns = [0.0, 0.176]

[[timing.port]]
name = "lane_id"
input_ns = [0.0, 0.300]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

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
