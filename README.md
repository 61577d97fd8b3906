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

Not signed off. The lane and the pool each gave SIGNOFF PASS in a whole
run of the sign-off command on their routed layouts. The top's whole run
fails its static IR-drop check, which is open in `signoff/pending`. RTL
freeze is declared at commit 5dd6988: from there on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

Figures come from the whole sign-off runs of the layouts built at commit
9d280a6 (flow) on RTL 5dd6988: the lane's and the pool's runs on commit
7075d08, with a working copy of the testbench that commit 9eee87b later
completed, and the top's run on commit 9eee87b, which failed only its static
drop. The project's own checks ran on the files of these runs. Each run's
main figures are in `runs/signoff.csv`, and the layout runs in
`runs/runs.rst`.

| Target | Limit | Lane | Pool | Top |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS | PASS | FAIL (drop, open) |
| Setup slack, SS, 889 ps, 5% OCV (func) | at least 0 | +8.7 ps | +35.8 ps | +47.6 ps |
| Hold slack, FF (func) | at least 0 | +11.7 ps | +13.7 ps | +12.6 ps |
| Static IR drop per rail | 1% per level, 2% in all | 0.33% | 0.41% | 3.2% VDD, 2.9% VSS |
| Router violations, DRC markers outside stock rules | none | 0, 0 | 0, 0 | 0, 0 |
| Utilization of the routed core | 54% lane, 47% pool | 53.4% | 46.9% | 81.0% with partitions |
| Placed cells (estimate in the requirements) | about 105,000 in all | 6,303 (19,000) | 20,065 (19,000) | 15,737 (10,000) |
| Lookups per cycle, workload run | 4.0 | 4.0 | 4.0 | 4.0 |
| Latency, `match_valid` to `action_valid` | 18 cycles | 18 | 18 | 18 |
| Die (width x height) | north edge 1.5 x height at the top | 82.872 x 98.820 um | 149.184 x 209.640 um | 350.946 x 233.604 um (ratio 1.502) |
| SLVT share of placed cells | at most 35% | 9.9% | 7.2% | 5.8% |

### Closed

- Specification, interface, review table and integration notes.
- Reference model and self-checking testbench: seven runs, all passing on
  the RTL and on the synthesized and final netlists, with coverage and
  mutants at the sign-off command's bars at every level.
- Synthesis, equivalence, scan (four chains in each partition and four in
  the top), clock trees, routing, GDS and hand-off views of every level.
- Every check of the sign-off command at the lane and the pool, and every
  check at the top except the static IR drop.
- `MAX_GROUP` is 80, the top of its range. At every width the lane stays far
  below its estimate of 19,000 placed cells (6,303 placed at 80), so the
  block holds about a third of the estimated cells. Nothing was added to
  reach the estimate.

### Open

- Static IR drop at the top: 3.2% on VDD and 2.9% on VSS, with each partition
  at its own run's power. The top's M7 straps, and their path down to the
  lanes, were sized for the top's own cells.
- Revision B's slack reserve: the counter loop keeps 159 ps, but the paths
  from the member and counter macros into the sum register keep about 20 ps
  (an OpenROAD query of the routed lane), against the 80 ps that saturation
  needs.
- Revision B itself (the saturation ECO) is not started.
- Entries over 160 bits can't start at every 32-bit offset (review finding
  R6); the integration notes give the placement rule.
- The project's own checks on the final layouts: the scan shift through all
  24 chains and the four-state reset check (RTL, synthesized and final
  netlists) pass. Flat timing passes setup and hold at both corners in both
  modes, but puts four of the top's configuration registers 32.9 ps from the
  mean clock arrival of all port registers, against the check's 30 ps. The
  targets check passes utilization, SLVT share, the outline ratio, the
  channels and every pin's edge and order, and fails the drop split (top
  and lane together 3.5% on VDD, top and pool 3.6%, against 2%) and the
  port-register spread above. `make signoff` has not been run end to end
  from a clean checkout.
- Memory timing and power rest on the kit's typical-only fakeram views, so
  those figures are estimates.
- Mutants that no functional test can show: the member table's read enable
  held high (a power-only change), and a few others listed in
  [tb/README.rst](tb/README.rst).

## Building and testing

The test command is `make ci` (run by `.ci/run`). It synthesizes every
level, proves each netlist equal to its RTL, takes the lane through
placement with its floorplan check and the flow's failing cases, runs the
sign-off command's early constraint check on every level, and runs its lock,
design, bench and mutant checks on every level. It takes about 20 minutes.

| Target | Work |
|---|---|
| `make synth` | Synthesis of the lane, the pool and the top (partitions as black boxes) |
| `make eqcheck` | Equivalence of each synthesized netlist with the RTL |
| `make layout` | Floorplan to routed GDS and hand-off views of the lane, the pool and the top |
| `make signoff-views` | Checks and lists the hand-off views under `build/layout/<level>/` |
| `make signoff` | Rebuilds every level, runs the sign-off command on each, then the project's own checks |
| `make check-timing`, `check-reset`, `check-scan`, `check-targets`, `check-cases` | The project's own checks ([scripts/README.rst](scripts/README.rst)) |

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
