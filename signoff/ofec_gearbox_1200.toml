include = "signoff/ofec_gearbox_1200.limits.toml"
design = "designs/ofec_gearbox_1200.json"
name = "ofec_gearbox_1200"

# Release 2.0, the 1.2 GHz grade: the gearbox from the project's sources with clk at 833 ps.

[files]
synth = "build/ofec_gearbox_1200/1_synth.v"
def = "build/ofec_gearbox_1200/6_final.def"
gds = "build/ofec_gearbox_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_gearbox_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_gearbox_1200.shift.sdc"]

# port budgets of the gearbox at 833 ps, as its constraints give them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "beat_data"
input_ns = [0.0, 0.397]

[[timing.port]]
name = ["beat_valid", "beat_sof"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["set_valid", "set_restart"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["set_data", "stat_accept", "stat_drop", "stat_slip", "stat_locked"]
output_ns = [0.0, 0.564]

[[timing.port]]
name = ["rst_n", "cfg_enable", "cfg_align", "cfg_relock"]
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

# the lanes' banks, for the top's testbench that tests the gearbox where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
