include = "signoff/rutland_jdc.limits.toml"
design = "design.json"

[files]
synth = "build/rutland_jdc/results/1_synth.v"
odb = "build/rutland_jdc/results/6_final.odb"
gds = "build/rutland_jdc/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rutland_jdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rutland_jdc_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
