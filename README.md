# ASU: action and selector unit

The ASU is one stage of a switch ASIC's action path. Four lanes each take one
match result per cycle, resolve it through a selector group to a member,
count the hit against that member and read the member's action entry from a
shared pool of 2,048 x 128 bits. The pool aligns each entry into the lane's
quarter of a 1,024-bit action bus, so four results leave every cycle, exactly
18 cycles after their match results. Software reaches the tables through an
AHB-Lite slave on an asynchronous fabric clock. The block is built in ASAP7
at 1.125 GHz (889 ps) as four hardened lanes, one hardened pool and the top,
with 32 SRAM macros.

![Routed top](doc/img/top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Status

Signed off. `make signoff` on a clean checkout of commit bf93240 rebuilt
every level from its RTL, and the sign-off command gave SIGNOFF PASS on the
lane, the pool and the top in whole runs, after which the project's own
checks all passed. RTL freeze is declared at commit 5dd6988: from there on
an RTL change needs a reason from a report, a review or a failing test,
given in its commit message. No RTL changed after it.

Figures come from that run (layouts of the flow at bf93240, RTL 5dd6988).
Excerpts of its reports are in
[runs/signoff_reports.rst](runs/signoff_reports.rst), each level's main
figures in `runs/signoff.csv` (written from the runs' reports by
`scripts/signoff_figures.py`), and the layout runs in `runs/runs.rst`. The
layouts before this run left the lane 0.03 ps of setup slack; the run
record [runs/layout_repair_modes.rst](runs/layout_repair_modes.rst) gives
the cause and the fix.

| Target | Limit | Lane | Pool | Top |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS | PASS | PASS |
| Setup slack, SS, 889 ps, 5% OCV (func) | at least 0 | +16.9 ps | +74.3 ps | +65.1 ps |
| Hold slack, FF (func) | at least 0 | +14.8 ps | +9.4 ps | +12.2 ps |
| Static IR drop per rail | 1% per level, 2% in all | 0.42% VDD, 0.44% VSS | 0.40%, 0.40% | 0.31%, 0.28% |
| Drop of top and partition together | at most 2% a rail | top and lane 0.73% | top and pool 0.71% | |
| Router violations, DRC markers outside stock rules | none | 0, 0 | 0, 0 | 0, 0 |
| Utilization of the routed core | 54% lane, 47% pool | 53.5% | 46.4% | 81.0% with partitions |
| Placed cells (estimate in the requirements) | about 105,000 in all | 6,356 (19,000) | 18,736 (19,000) | 16,337 (10,000) |
| Lookups per cycle, workload run | 4.0 | 4.0 | 4.0 | 4.0 |
| Latency, `match_valid` to `action_valid` | 18 cycles | 18 | 18 | 18 |
| Die (width x height) | north edge 1.5 x height at the top | 82.872 x 98.820 um | 149.184 x 209.640 um | 350.946 x 233.604 um (ratio 1.502) |
| SLVT share of placed cells | at most 35% | 3.9% | 0.2% | 5.3% |
| Port registers of all levels, from their mean clock arrival | at most 30 ps | | | 20.1 ps SS, 21.6 ps FF (flat) |
| Revision B reserve into the counter sum register | at least 80 ps | 104.9 ps (member table path) | | |

### Closed

- Specification, interface, review table and integration notes.
- Reference model and self-checking testbench: seven runs, all passing on
  the RTL and on the synthesized and final netlists, with coverage and
  mutants at the sign-off command's bars at every level.
- Synthesis, equivalence, scan (four chains in each partition and four in
  the top), clock trees, routing, GDS and hand-off views of every level.
- Every check of the sign-off command at every level, in both modes.
- The project's own checks on the final layouts: flat timing (setup, hold
  and port-register clock arrival, both modes and both corners), the
  four-state reset check on the RTL, the synthesized and the final
  netlists, the scan shift through all 24 chains, every target that the
  sign-off command does not measure, and revision B's reserve; each of
  them fails on its bad input in `tests/cases/`.
- The top's grid stands on the partitions' supply straps; its drop fell
  from 3.2% to 0.31% ([runs/layout_grid_reserve.rst](runs/layout_grid_reserve.rst)).
- The layout's setup repairs aim at the sign-off modes, with the test
  inputs held low, and its hold repairs keep the setup margin; the lane's
  setup slack at sign-off rose from 0.03 to 16.9 ps.
- `MAX_GROUP` is 80, the top of its range. At every width the lane stays far
  below its estimate of 19,000 placed cells (6,356 placed at 80, about a
  third), so the block places about 60,500 cells (four lanes, the pool and
  the top) against the estimated 105,000. Nothing was added to reach the
  estimate. The placed counts exceed the synthesized ones (4,665, 14,182
  and 4,734) mainly by hold buffers (822, 2,110 and 7,142), then by port
  buffers, repeaters and clock buffers, which the run records of the
  [lane](runs/layout_lane.rst), the [pool](runs/layout_pool.rst) and the
  [top](runs/layout_top.rst) count by kind.

### Open

- Revision B itself (the saturation ECO) is not started. Its reserve is
  kept: every path into the counter sum register keeps at least 104.9 ps.
- No step takes back hold buffers that a later repair leaves with room to
  spare. With the test inputs free, as the layout's constraints leave them,
  the paths from `scan_en` miss at the functional period by up to 540 ps;
  no sign-off mode times them, and no repair works on them.
- The pool's worst hold at the fast corner fell from 13.7 to 9.4 ps with
  the new repairs, on an input from `req_width`; the cause was not traced.
- Entries over 160 bits can't start at every 32-bit offset (review finding
  R6); the integration notes give the placement rule.
- Memory timing and power rest on the kit's typical-only fakeram views, so
  those figures are estimates.
- The lock check of the sign-off command reads `not applicable` on a
  checkout that stands alone, as in the run above; in the working checkout
  the command's lock comparison passed on the commit of that run, and it
  passed in every earlier whole run made there.
- Mutants that no functional test can show: the member table's read enable
  held high (a power-only change), and a few others listed in
  [tb/README.rst](tb/README.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It synthesizes every
level, proves each netlist equal to its RTL, takes the lane through
placement with its floorplan check and the flow's failing cases, runs the
sign-off command's early constraint check on every level, and runs its lock,
design, bench and mutant checks on every level. It took 19 to 27 minutes
in the last runs from a clean checkout (commits 8628cce, 7c7222d and 61bc071).

| Target | Work |
|---|---|
| `make synth` | Synthesis of the lane, the pool and the top (partitions as black boxes) |
| `make equiv` | Equivalence of each synthesized netlist with the RTL |
| `make layout` | Floorplan to routed GDS and hand-off views of the lane, the pool and the top |
| `make signoff-views` | Checks and lists the hand-off views under `build/layout/<level>/` |
| `make signoff` | Rebuilds every level, runs the sign-off command on each, then the project's own checks |
| `make check-timing`, `check-reset`, `check-scan`, `check-targets`, `check-reserve`, `check-cases` | The project's own checks ([scripts/README.rst](scripts/README.rst)) |

The build folder is `build/`. Everything rebuilds from the committed files
and the installed tools.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the project's sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions, options and the steps they
run are listed in [tools/README.rst](tools/README.rst). Open tools do the
rest: OpenROAD and OpenSTA, Verilator, KLayout with its Python module, and
Python 3. The ASAP7 kit comes from the installed OpenROAD flow scripts
(`$FLOW_HOME/platforms/asap7`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top, the lane and the pool, with the memory, clock-gate and synchronizer wrappers |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench ([tb/README.rst](tb/README.rst)); `tb/models/` has the memories' simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing and view scripts ([flow/README.rst](flow/README.rst)) |
| `scripts/`, `tests/cases/` | The project's own checks and their failing inputs |
| `designs/`, `signoff/` | The sign-off command's design descriptions, configurations, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the team's tools |
