include = "signoff/asu_lane.limits.toml"
design = "designs/asu_lane.json"

[files]
synth = "build/synth/asu_lane/asu_lane.v"

[[mode]]
name = "func"
sdc = ["constraints/asu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
