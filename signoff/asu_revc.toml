include = "signoff/asu.limits.toml"
design = "designs/asu_revc.json"

[files]
synth = "build/synth/asu/asu.v"
def = "build/revc/layout/top/asu.def"
gds = "build/handoff/revC_top/asu.gds"

# Revision C keeps the top's layout as revisions A and B have it, with revision C's
# lane. The start is revision A's routed database before fill, because the sign-off
# command refuses a start that is the final layout itself.
[frozen]
start = "build/layout/top/7_eco.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision C changes only the lane's metal, so the top is signed off again on its frozen layout with revision C's lane views, RTL and testbench"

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
lef = "build/revc/layout/lane/asu_lane.lef"
gds = "build/revc/layout/lane/asu_lane.gds"
lib = { slow = "build/revc/layout/lane/asu_lane_slow.lib", typical = "build/revc/layout/lane/asu_lane_typical.lib", fast = "build/revc/layout/lane/asu_lane_fast.lib" }
report = "build/signoff/asu_lane_revc/report.json"

[[macro]]
name = "asu_pool"
report = "build/signoff/asu_pool_revc/report.json"
lef = "build/layout/pool/asu_pool.lef"
gds = "build/revc/layout/pool/asu_pool.gds"
lib = { slow = "build/layout/pool/asu_pool_slow.lib", typical = "build/layout/pool/asu_pool_typical.lib", fast = "build/layout/pool/asu_pool_fast.lib" }

# Scan flops, chains and the scan enable tree are added by the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings between the fabric and core domains (ASU plan, Configuration path)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_cfg.ack", "u_cfg.ready", "u_ahb.u_ready_sync.q"]
reason = "four-phase handshake levels and the ready level returned to the core side, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.held"]
reason = "the synchronized fabric reset, carried into the core domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_fabric_reset.held", "u_fabric_reset.meta"]
reason = "fabric reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["hresetn"]
to = ["u_fabric_reset.held", "u_fabric_reset.meta"]
reason = "in the scan mode the fabric reset pin still clears its synchronizer asynchronously and is released through it, while test_mode keeps the synchronized reset inactive"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "in the scan mode the core reset pin still clears its synchronizer asynchronously and is released through it, while test_mode keeps the synchronized reset inactive"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_addr", "u_ahb.req_wdata"]
to = ["u_cfg.access_write", "u_cfg.access_addr", "u_cfg.access_wdata"]
reason = "held stable while the request is high, and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_error", "u_cfg.ack_rdata"]
to = ["u_ahb.answer_error", "u_ahb.ahb_hrdata"]
reason = "held stable while the acknowledge is high, and copied on the synchronized acknowledge"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "ahb_htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which are both answered with a zero-wait OKAY"

# Partition power for the top's drop: each partition's total from its own sign-off run
# (lane 50.7 mW and pool 60.8 mW on the workload, memories and logic together);
# make check-targets fails when they differ from the partitions' runs by more than 0.05 mW
[power]
macro_mw = { asu_lane = 50.7, asu_pool = 60.8 }
