include = "signoff/ofec_gearbox.limits.toml"
design = "designs/ofec_gearbox.json"

[files]
synth = "build/ofec_gearbox/synth/ofec_gearbox.v"
def = "build/ofec_gearbox/final.def"
gds = "build/ofec_gearbox/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofec_gearbox.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofec_gearbox.shift.sdc"]

