include = "signoff/asu_lane.limits.toml"
design = "designs/asu_lane_revc.json"

[files]
synth = "build/revc/synth/asu_lane/asu_lane.v"
def = "build/revc/layout/lane/asu_lane.def"
gds = "build/revc/layout/lane/asu_lane.gds"

# Revision C is a metal-only change on revision B's routed lane (ASU interface,
# Saturation flag): the flag and its logic take spare cells that the lane
# already holds, so every cell, fill cell and clock tree branch stays where
# revision B placed it, and only wires change.
[frozen]
start = "build/eco/layout/lane/asu_lane.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# No cell added, moved or resized by the change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 0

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

# Port budgets of the partition, from the floorplan's wire lengths (ASU plan, Port budgets)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "match_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.48]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Scan flops, chains and the scan enable tree are added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
