include = ["signoff/rop_slice.limits.toml", "signoff/rop_slice.bumps.toml"]
design = "design.json"
patience = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/rop_slice/synth.v"
odb = "build/rop_slice/final.odb"
gds = "build/rop_slice/final.gds"

# the bump map's source points, committed so that a change of the grid shows
[[rebuilt]]
committed = "signoff/rop_slice.bumps.toml"
built = "build/rop_slice/bumps.toml"
