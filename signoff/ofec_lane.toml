include = "signoff/ofec_lane.limits.toml"
design = "designs/ofec_lane.json"

[files]
synth = "build/ofec_lane/synth/ofec_lane.v"
def = "build/ofec_lane/final.def"
gds = "build/ofec_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
