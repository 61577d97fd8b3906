include = "signoff/asu_lane.limits.toml"
design = "designs/asu_lane_revb.json"

[files]
synth = "build/eco/synth/asu_lane/asu_lane.v"
def = "build/eco/layout/lane/asu_lane.def"
gds = "build/eco/layout/lane/asu_lane.gds"

# Revision B is an ECO on revision A's routed lane (ASU plan, Revision B). The
# ECO adds its cells beside the counter loop and sweeps the cell that the
# change leaves without load; the ECO stage stops if that cell changes.
[frozen]
start = "build/layout/lane/asu_lane.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_06978_", "_06998_"]
reason = "the saturation change sweeps the OA21 and the XNOR2 whose outputs it replaces; every other cell, pin and clock tree branch stays where revision A placed it"

# At most 400 cells added, moved or resized by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 400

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
