include = "signoff/inter.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/inter/base/1_synth.v"
odb = "build/flow/results/asap7/inter/base/6_final.odb"
gds = "build/flow/results/asap7/inter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
