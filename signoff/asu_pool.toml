include = "signoff/asu_pool.limits.toml"
design = "designs/asu_pool.json"

[files]
synth = "build/synth/asu_pool/asu_pool.v"

[[mode]]
name = "func"
sdc = ["constraints/asu_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_pool_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
