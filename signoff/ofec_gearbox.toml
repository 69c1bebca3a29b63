include = "signoff/ofec_gearbox.limits.toml"
design = "designs/ofec_gearbox.json"

[files]
synth = "build/ofec_gearbox/1_synth.v"
def = "build/ofec_gearbox/6_final.def"
gds = "build/ofec_gearbox/6_final.gds"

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
model = ["build/sources/1.0/rtl/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
