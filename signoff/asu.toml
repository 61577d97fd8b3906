include = "signoff/asu.limits.toml"
design = "designs/asu.json"

[files]
synth = "build/synth/asu/asu.v"
def = "build/layout/top/asu.def"
gds = "build/layout/top/asu.gds"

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

# Functional budgets also hold in the shift mode
[[timing.port]]
name = "match_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "action_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Hardened partitions, with the views of their routed layouts
[[macro]]
name = "asu_lane"
lef = "build/layout/lane/asu_lane.lef"
gds = "build/layout/lane/asu_lane.gds"
lib = { slow = "build/layout/lane/asu_lane_slow.lib", typical = "build/layout/lane/asu_lane_typical.lib", fast = "build/layout/lane/asu_lane_fast.lib" }

[[macro]]
name = "asu_pool"
lef = "build/layout/pool/asu_pool.lef"
gds = "build/layout/pool/asu_pool.gds"
lib = { slow = "build/layout/pool/asu_pool_slow.lib", typical = "build/layout/pool/asu_pool_typical.lib", fast = "build/layout/pool/asu_pool_fast.lib" }

# Scan flops, chains and the scan enable tree are added by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
