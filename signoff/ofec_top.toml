include = "signoff/ofec_top.limits.toml"
design = "designs/ofec_top.json"

[files]
synth = "build/ofec_top/synth/ofec_top.v"
def = "build/ofec_top/final.def"
gds = "build/ofec_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
