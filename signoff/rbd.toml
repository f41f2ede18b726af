include = "signoff/rbd.limits.toml"
design = "design.json"

# own overwrite models of the SRAM macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/rbd.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
