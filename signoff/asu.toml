include = "signoff/asu.limits.toml"
design = "designs/asu.json"

[files]
synth = "build/synth/asu/asu.v"

[[mode]]
name = "func"
sdc = ["constraints/asu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
