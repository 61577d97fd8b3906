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

The block comes in three revisions. Revision A wraps the hit counters.
Revision B makes each count saturate at its all-ones value, as a functional
change of 86 cells on revision A's routed lane; the pool and the top stay as
they are and are built on revision B's lane views. Revision C adds a
saturation flag to each lane's `LANE_INFO` register as a change of metal
and vias alone on revision B's lane, using spare cells that every level now
carries in its base.

![Routed top](doc/img/top_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration, with the files of each revision, in
[doc/integration.rst](doc/integration.rst). The patches of revisions B and C
and their builds are described in [eco/README.rst](eco/README.rst).

## Status: release 1.5, signed off (commit 6b500c7)

Release 1.5 is commit 6b500c7. `make signoff` on a clean checkout of that
commit, with an empty build folder and four threads a step, rebuilt all
three revisions at every level and gave SIGNOFF PASS with `--release` on
all nine configurations, then passed every own check of every revision
(`signoff: PASS`, 66 minutes 1 second on this machine, three
configurations side by side). The figures in this README come from that
run unless a line names another. Release 1.5 keeps release 1.3's RTL, flow
and constraints, and the run rebuilt its figures exactly. It adds the
bench's sweep of the `selection` test, five core resets in revision B's
`core_reset` case, the reset-structure check on the synthesized and final
netlists, the partitions' power in the targets check (Closed, below) and
two measurements of the routed layouts
([scripts/README.rst](scripts/README.rst)). Release 1.4 is commit e2950b0,
release 1.3 commit d28c5c1, release 1.2 commit e137c13, release 1.1 commit 4b2b3f3 and
release 1.0 commit e3e9b22; `make signoff` on a checkout of any of them
rebuilds it.

| Configuration | Verdict | Checks passed | Setup SS / FF (func) | Hold FF / SS (func) | Static drop |
|---|---|---|---|---|---|
| `asu_lane` | SIGNOFF PASS | 29 | +30.2 / +129.4 ps | +10.1 / +29.4 ps | 0.33% |
| `asu_pool` | SIGNOFF PASS | 29 | +59.4 / +193.7 ps | +10.2 / +15.8 ps | 0.47% |
| `asu` | SIGNOFF PASS | 30 | +68.7 / +293.0 ps | +8.9 / +22.5 ps | 0.31% |
| `asu_lane_revb` | SIGNOFF PASS (frozen, 86 cells added, 2 removed) | 30 | +30.1 / +130.0 ps | +10.1 / +29.4 ps | 0.33% |
| `asu_pool_revb` | SIGNOFF PASS (frozen) | 30 | +59.4 / +193.7 ps | +10.2 / +15.8 ps | 0.47% |
| `asu_revb` | SIGNOFF PASS (frozen, levels) | 31 | +68.7 / +293.0 ps | +8.9 / +22.5 ps | 0.31% |
| `asu_lane_revc` | SIGNOFF PASS (frozen with base layers, 0 cells added, moved or resized) | 30 | +22.8 / +129.5 ps | +10.2 / +31.5 ps | 0.33% |
| `asu_pool_revc` | SIGNOFF PASS (frozen) | 30 | +59.4 / +193.7 ps | +10.2 / +15.8 ps | 0.47% |
| `asu_revc` | SIGNOFF PASS (frozen, levels) | 31 | +68.7 / +293.0 ps | +8.9 / +22.5 ps | 0.31% |

The project's own checks of that run passed for every revision: flat
timing, the four-state reset, the reset structure, scan shift and capture
through every chain with the spare flops, spares, targets, correlation
(with its open rows listed), the hand-off SDC, revision A's reserve into
the counter sum register (126.2 ps) and all failing cases. Report
excerpts, with the worst slack of every mode and corner, the drops and the
frozen items, are in [runs/signoff_reports.rst](runs/signoff_reports.rst).

### Spare cells

Every level carries spare clusters in its base, so that a fix after
tapeout needs new masks for metal and vias only. A cluster holds one
inverter, buffer, two-input NAND, NOR, AND, OR and XOR, AOI21, OAI21, an
AOI22 as a multiplexer, one scan flop of the registers' kind and a tie
cell (1.18 um2). The lane has 11 clusters (13.0 um2, 1.23% of its
standard-cell area), two of them beside the counter loop and one amid the
configuration unit, the pool 42 (49.6 um2, 1.59%) and the top 24 (28.3
um2, 1.81%). Every standard cell has a whole cluster within 21.4 um in the
lane, 21.4 um in the pool and 37.3 um in the top (bars 25, 25 and 40 um).
The spare flops are working scan flops in the chains, so full scan holds
for every flop. Spares are counted as their own kind and never toward the
cell estimates ([plan](doc/plan.rst), Spare cells;
[run record](runs/layout_spares.rst)).

| Target | Limit | Lane A | Lane B | Lane C | Pool | Top A | Top B | Top C |
|---|---|---|---|---|---|---|---|---|
| Setup slack, SS, 889 ps, 5% OCV (func) | at least 0 | +30.2 ps | +30.1 ps | +22.8 ps | +59.4 ps | +68.7 ps | +68.7 ps | +68.7 ps |
| Hold slack, FF (func) | at least 0 | +10.1 ps | +10.1 ps | +10.2 ps | +10.2 ps | +8.9 ps | +8.9 ps | +8.9 ps |
| Setup slack, FF (func) | at least 0 | +129.4 ps | +130.0 ps | +129.5 ps | +193.7 ps | +293.0 ps | +293.0 ps | +293.0 ps |
| Hold slack, SS (func) | at least 0 | +29.4 ps | +29.4 ps | +31.5 ps | +15.8 ps | +22.5 ps | +22.5 ps | +22.5 ps |
| Setup slack, SS (shift, 10 ns) | at least 0 | +3,297.0 ps | +3,296.9 ps | +3,296.6 ps | +3,285.3 ps | +615.8 ps | +615.8 ps | +615.8 ps |
| Hold slack, FF (shift) | at least 0 | +10.1 ps | +10.1 ps | +10.2 ps | +10.2 ps | +8.9 ps | +8.9 ps | +8.9 ps |
| Static IR drop | 1% per level | 0.33% | 0.33% | 0.33% | 0.47% | 0.31% | 0.31% | 0.31% |
| Die area (locked outline goal) | 8,190 / 31,280 / 81,990 um2 | 8,189.4 um2 | 8,189.4 um2 | 8,189.4 um2 | 31,274.9 um2 | 81,982.4 um2 | 81,982.4 um2 | 81,982.4 um2 |
| Placed cells, spares apart (spare cells) | about 105,000 in all | 6,209 (132) | 6,293 (132) | 6,293 (132, 19 in use) | 18,036 (504) | 10,546 (288) | 10,546 (288) | 10,546 (288) |
| Power, TT, workload run (memory power estimated) |  | 50.7 mW | 50.7 mW | 50.7 mW | 60.8 mW | 266.5 mW | 266.5 mW | 266.5 mW |
| Cells added, moved or resized by the change | 400 (B), 0 (C) |  | 86 | 0 |  |  |  |  |
| Lookups per cycle, workload run | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 | 4.0 |
| Latency, match_valid to action_valid | 18 cycles | 18 | 18 | 18 | 18 | 18 | 18 | 18 |
| Hold buffers (make cell-kinds) |  | 586 | 586 | 586 | 1,263 | 1,402 | 1,402 | 1,402 |
| Utilization of the routed core | 54% lane, 47% pool | 53.5% | 53.5% | 53.5% | 46.5% | 80.5% with partitions | 80.5% | 80.5% |
| Spare area, share of the standard-cell area | at most 2% | 1.23% | 1.23% | 1.23% | 1.59% | 1.81% | 1.81% | 1.81% |
| Farthest standard cell from a whole cluster | 25 um (lane, pool), 40 um (top) | 21.4 um | 21.4 um | 21.4 um | 21.4 um | 37.3 um | 37.3 um | 37.3 um |
| Reserve into the counter sum register (revision A) | at least 80 ps | 126.2 ps |  |  |  |  |  |  |
| Drop of top and partition together | at most 2% a rail |  |  |  |  | top and lane 0.64%, top and pool 0.79% | the same | the same |
| Port registers of all levels, from their mean clock arrival (flat) | at most 30 ps |  |  |  |  | 27.6 ps SS, 14.7 ps FF | the same | 27.7 ps SS, 14.6 ps FF |
| SLVT share of placed cells | at most 35% | 6.7% | 7.8% | 7.8% | 0.2% | 6.9% | 6.9% | 6.9% |

Power is almost all memory power: in the lane 49.5 mW of 50.7 mW, in the
pool 57.4 mW of 60.8 mW, and the top counts each partition at the power of
its own sign-off run (50.7 mW a lane, 60.8 mW for the pool, given in the
top's configuration). Memory power is an estimate from typical-only
Liberty views and the specification's per-macro figures. The pool and the
top of revisions B and C are revision A's frozen layouts, signed off again
with the revision's RTL, testbench and lane views.

### Revision C

Revision C's flag is specified in the [interface](doc/interface.rst)
(Saturation flag) and planned in the [plan](doc/plan.rst) (Revision C), and
the review findings R13 to R17 are in the [review table](doc/design_review.rst).
Its RTL, model and bench are patches in `eco/revc/` over revision B's. The
bench's `saturation_flag` test checks 14 cases on all four lanes and takes
the edge that serves each `LANE_INFO` access from the top's ports alone,
with the interface's window of 420 ps (ASU interface, Transfers). It passes
on revision C's RTL in the simulator and in the sign-off command's
Verilator bench, with every other test of revision B; three failing copies
of the RTL each fail their case, and CI runs them. `make layout-lane-revc`
maps the change onto spares of revision B's routed lane (the spare flop
beside the loop and 18 spare gates), reconnects them by metal, routes only
the 38 changed nets with the other 7,215 nets held and with two free tracks
beside the new wires on M4 to M7, and proves the final netlist equal to
revision C's synthesized netlist and, in the project's equivalence step,
to its RTL. The sign-off command's frozen check confirms that every base
layer, cell, fill cell, pin and clock tree branch is revision B's, with 0
cells added, moved or resized. The flag's set path is the lane's worst
setup path, +22.8 ps at the slow corner in sign-off; in the layout's timing
the loop into the sum register has 155.3 ps (157.8 on revision B), and the
error register, whose change the mapping takes at an input of the gate
that drives its data pin, 85.5 ps ([run record](runs/layout_lane_revc.rst)).

![Revision C's lane](doc/img/lane_revc.png)

Revision C's lane: the 19 spares that the change took in red, its 38
changed nets in orange, every other wire as revision B routed it.

### Closed

- Release 1.5 (commit 6b500c7): SIGNOFF PASS with `--release` on all nine
  configurations and every own check of every revision, from one `make
  signoff` on a clean checkout (above); `runs/signoff.csv` holds the
  figures that the run's `record` checks matched, the same as releases
  1.3 and 1.4 (commits d28c5c1 and e2950b0), with the same DEF files as
  release 1.4's run.
- The short core reset: the core side's ready level waits for the slave's
  synchronized ready, returned through a synchronizer that no core reset
  clears, to read low with the request low, so the rules of ASU interface,
  Resets, Core reset hold for an `rst_n` pulse of any width. The bench
  test `short_reset` pulses `rst_n` for 0.1 to 60 ns in 152 trials over
  every `hclk` edge of the cut transfer, in four cases, and checks every answer, every read and the five-cycle bound; each
  case fails on release 1.2's RTL and passes on the new, in both
  simulators and in revisions B and C.
- The member write asks for its write slot from the cycle after the read's
  grant ([run record](runs/bench_reset_and_member_write.rst)). The bench
  test `member_write` leaves two free cycles 1, 2, 3, 6 or 41 apart, or
  bubbles of 3 and 4 idle cycles, under full-rate lookups on every lane; release 1.2's RTL timed out at 1 or 2
  apart and at a bubble of 3, the new RTL writes every member.
- The retimed resets of the top: `make check-reset-structure` traces every
  asynchronously cleared flop's output through the flattened RTL of each
  revision and lists 33 registers and gates on release 1.2's RTL and none
  on the new. It also traces the synthesized and final netlists of every
  level and revision, which pass with the RTL's 15 retiming flops. CI runs
  it on the RTL and the synthesized netlists and the whole sign-off on all
  three, each with its failing case.
- The interface's and integration notes' rules of resets, transfers, a
  stopped `hclk`, the fabric reset's ERROR response and `ASU_ID`, with the
  serve-edge window of 420 ps from the routed top (418 ps at the slow
  corner, 244 ps at the fast one).
- The lane and the top relaid by the flow on the mended RTL, with the
  lane's clock tree measured round its memory columns ([run
  record](runs/layout_clock_round_memories.rst)); revision B's change (86
  cells added, 2 removed) and revision C's metal-only change (19 spares, 38
  nets) remade on the relaid lane by their own scripts, every target met,
  and no ECO or metal-change script left unused. Revision A's reserve into
  the counter sum register is 126.2 ps (at least 80).
- Spare clusters in the base of every level, placed by a script after
  global placement and before the clock tree, their gates and ties kept
  from every repair, their flops stitched into balanced chains; `make
  check-spares` measures their area, wholeness, ties, flops and reach on
  the routed layouts and fails on its three bad inputs in `tests/cases/`.
- Revision C's specification, plan, review findings R13 to R17, RTL,
  model, bench and three failing RTL copies, all run by CI; its metal-only
  change as a scripted stage (`make layout-lane-revc`) with the base layers
  frozen, and its final netlist proved equal to its synthesized netlist
  and, by `make revc-equiv-final`, to its RTL.
- The bench's `selection` test covers every bit of the live bitmap. In the
  release run the mutant checks of the lanes of all three revisions leave
  only the survivors listed in [tb/README.rst](tb/README.rst) (Known
  survivors), and none in the selector.
- Revision B's `core_reset` case resets the core five times, on members in
  every counter bank, with 0 to 18 hits in flight and the fall 0.1 to
  0.8 ns after a `clk` edge, and passes with seeds 1 to 3 in both
  simulators; both failing copies still fail ([run
  record](runs/bench_revb_core_reset.rst)).
- The partitions' power in the top's drop analysis: `make check-targets`
  holds the top configuration's figures to the partitions' own runs of the
  same revision and fails on a stale table.
- Own checks of every revision: flat timing, the four-state reset, the
  reset structure, scan shift and capture through every chain, spares,
  targets, correlation and the hand-off SDC; hand-off views of every
  revision (`make handoff`, `handoff-revb`, `handoff-revc`).
- `make signoff` runs the nine configurations three side by side with
  five jobs each and four threads a step (66 minutes for the release run).
- Everything closed in release 1.2 and not named below.

### Open

- The top has 1,402 hold buffers, over the 1,000 that it was held to
  (1,165 in release 1.2, 958 in release 1.1); the lane has 586 (498 in
  release 1.2) and the pool 1,263. At the top, 1,028 of them delay the
  match inputs, whose minimum input delay of 0 counts from a reference
  register with the clock derate read early on one side and late on the
  other and no reconvergence credit ([run
  record](runs/layout_hold_buffers.rst), Where the buffers stand; `make
  hold-buffer-ends`). In the
  lane, 144 stand in front of the group table's inputs, whose clock now
  arrives about 10 ps later than that of the staged words that it writes
  ([run record](runs/layout_clock_round_memories.rst)).
- The lane's configuration unit's high-word staging register is clocked up
  to 431 ps at the slow corner, against the lane's mean of 369.6 ps, because
  its clock gate's subtree spans two register groups 40 um apart (flow
  guide, Results). It sets the lane's skew of 74.7 ps and costs no timing.
  Sign-off's clock checks pass.
- The flat port-register spread is 27.6 ps at the slow corner (27.7 ps in
  revision C), within its 30 ps. A wire added beside the port registers'
  clock leaf moves it: revision C's change keeps two free tracks beside its
  new wires for that reason.
- The layout tool's timer reads some setup ends worse than sign-off, so the
  layout's setup at sign-off's 100 worst ends is not all within 2 ps
  (`signoff/pending`, rows `correlation/NAME/ITEM`): the lane's output
  ports up to 18.8 ps worse (12.2 ps in revision C), the pool's up to
  41.5 ps, the top's scan outputs up to 86.5 ps, and a few register ends up
  to 6.4 ps at every level.
- The serve-edge window of 420 ps rests on static timing of the routed top
  at the slow and fast corners; no top netlist has been simulated with
  back-annotated delays. Revision C's bench does not model the serve-edge
  rule counting from the next `hclk` edge right behind another transfer.
- A transfer in the first four `hclk` cycles after `hresetn` rises may be
  refused (ASU interface, Resets, Fabric reset).
- The top's configuration gives each partition's power by hand. The targets
  check fails when the figures no longer follow the partitions' runs, but
  it does not update them.
- Entries over 160 bits can't start at every 32-bit offset (review finding
  R6); memory timing and power rest on typical-only views; the mutant
  survivors in [tb/README.rst](tb/README.rst); revision B's core reset case
  releases the reset at one phase and cuts every lane at the same hit;
  revision C's bench limits in
  [eco/README.rst](eco/README.rst); the hand-off SDC files are checked in
  OpenSTA alone; revision B's carries drive up to 23 gates unbuffered.

### Release 1.2

Release 1.2 (commit e137c13) gave SIGNOFF PASS with `--release` on all nine
configurations and passed every own check, with setup at the slow corner
of +30.9 ps (lane), +59.4 ps (pool) and +61.4 ps (top) and 1,165 hold
buffers at the top; its RTL had the three defects that release 1.3 mends.
Its README gives its figures in full (`git show d06655d:README.md`).
Release 1.1 is commit 4b2b3f3 and release 1.0 commit e3e9b22.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It synthesizes every
level, proves each netlist equal to its RTL, takes the lane through
placement (spare clusters included) with its floorplan check and the flow's
failing cases, runs the sign-off command's early constraint check on every
level, and runs its lock, design, bench and mutant checks on every level;
it also applies the patches of revisions B and C, runs the design and bench
checks on both revisions' lanes, and runs both revisions' benches on the
simulator with the seven failing bench cases; it also runs the structural
reset check on the RTL and on the synthesized netlists, each with its
failing case. It took 6 minutes 34 seconds on a clean checkout of commit
6b500c7 with an empty home folder, while the release run's build shared
the machine. Later commits change no file that CI reads. A checkout that stands alone, as
CI's does, has nothing for the sign-off command's lock comparison to
compare with, so that check reads not applicable there.

| Target | Work |
|---|---|
| `make synth` | Synthesis of the lane, the pool and the top (partitions as black boxes) |
| `make equiv` | Equivalence of each synthesized netlist with the RTL |
| `make layout` | Floorplan to routed GDS and views of the lane, the pool and the top (revision A) |
| `make handoff` | Revision A's hand-off views of every level under `build/handoff/revA/` |
| `make eco` | Revision B's patched sources, synthesis of its lane and equivalence with its RTL |
| `make eco-bench` | Every run of revision B's bench on the simulator |
| `make layout-lane-revb` | Revision B's change on revision A's routed lane |
| `make handoff-revb` | Revision B's hand-off views of every level under `build/handoff/revB/` |
| `make revc`, `make revc-bench` | Revision C's patched sources, synthesis of its lane, equivalence with its RTL, and its bench on the simulator |
| `make layout-lane-revc` | Revision C's metal-only change on revision B's routed lane |
| `make handoff-revc` | Revision C's hand-off views of every level under `build/handoff/revC/` |
| `make signoff` | Rebuilds the three revisions, runs the sign-off command with `--release` on the nine configurations, three side by side, then the project's own checks on every revision |
| `make check-timing`, `check-reset`, `check-scan`, `check-spares`, `check-targets`, `check-reserve`, `check-correlation`, `check-handoff-sdc`, `check-cases` | The project's own checks, revision A by default and revisions B and C with `REVISION=B` or `REVISION=C` ([scripts/README.rst](scripts/README.rst)) |

Revision A stays buildable on its own: its RTL and testbench are not
changed by revisions B and C, whose changes are patches in `eco/` and
`eco/revc/` that make applies to copies under `build/eco/src/` and
`build/revc/src/`. The build folder is `build/`.
Everything rebuilds from the committed files and the installed tools.
To rebuild release 1.0, check out commit e3e9b22 into a new folder and run
`make signoff` there.

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
whose verdict is the project's sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions, options and the steps they
run are listed in [tools/README.rst](tools/README.rst). Open tools do the
rest: OpenROAD and OpenSTA, Yosys and ABC (the cone proofs of revisions B
and C),
Verilator, KLayout with its Python module, and Python 3. The ASAP7 kit comes
from the installed OpenROAD flow scripts (`$FLOW_HOME/platforms/asap7`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top, the lane and the pool, with the memory, clock-gate and synchronizer wrappers (revision A) |
| `eco/` | The patches of revisions B and C to the RTL, the model and the testbench, and their builds |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench ([tb/README.rst](tb/README.rst)); `tb/models/` has the memories' simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | Floorplan, power grid, placement, spare cells, scan, clock tree, routing, the changes of revisions B and C, view and hand-off scripts ([flow/README.rst](flow/README.rst)) |
| `scripts/`, `tests/cases/` | The project's own checks and their failing inputs |
| `designs/`, `signoff/` | The sign-off command's design descriptions, configurations, locked limits and open items |
| `runs/` | Table of runs, a record of each run that decided something, the sign-off figures and report excerpts |
| `tools/` | Everything that names the team's tools |
