include = "signoff/asu_pool.limits.toml"
design = "designs/asu_pool_revc.json"

[files]
synth = "build/synth/asu_pool/asu_pool.v"
def = "build/revc/layout/pool/asu_pool.def"
gds = "build/revc/layout/pool/asu_pool.gds"

# Revision C takes the pool's layout as revisions A and B have it. The start is
# revision A's routed database before fill, because the sign-off command refuses a
# start that is the final layout itself.
[frozen]
start = "build/layout/pool/7_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision C changes only the lane's metal, so the pool is signed off again on its frozen layout with revision C's RTL and testbench"

[[mode]]
name = "func"
sdc = ["constraints/asu_pool_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_pool_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Port budgets of the partition, from the floorplan's wire lengths (ASU plan, Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.44]

[[timing.port]]
name = "action_*"
output_ns = [0.0, 0.48]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Memories of the lanes, which the top's testbench simulates around the pool
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Scan flops, chains and the scan enable tree are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
