# Cantanhede-HA: directory home agent tracker

`home_agent` is the directory home agent for one DDR5 subchannel of a
four-socket server processor. It takes coherent requests from the fabric
mesh stop, reads each line with its 6-bit directory from the memory
controller, snoops only the recorded holders over the inter-socket link,
merges their answers and writes the line back with the new directory when
needed. A 320-bit ring bus on its own clock passes through the block from
west to east in exactly two cycles. The processor carries 24 copies, one
beside each memory controller.

The block is built flat on ASAP7 with the metal stack cut to M7, at a uclk
of 800 MHz, with 48 tracker entries and eight 128x64 register-file macros.
A second grade, `home_agent_7200`, runs uclk at 900 MHz for the DDR5-7200
part, with the same function in the same chip slot. Its release 1.3,
`home_agent_7200_eco`, adds a version 2 ID and the CONTROL register, and
release 2.0, `home_agent_7200_b0`, is a revision of the grade with
release 1.3's function that gates the register files' clocks and draws
about 47 mW where the grade draws 75. Release 3.0, `home_agent_e80`, is
the derivative for memory round trips of up to 128 cycles: release 2.0's
function at 80 entries with a 96-line read-return buffer in twelve
register files, at 800 MHz, in a slot of its own.

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.1 (run 17, the ECO on
release 1.0's layout; 195.7 x 123.9 µm, `make release-picture`): the
write-data and read-return macros in MY and R0 pairs along the south
edge, the ring band along the north edge, fabric pins on the west edge.
The grade (`doc/layout_7200.png`), release 2.0 (`doc/layout_7200_b0.png`)
and release 3.0 (`doc/layout_e80.png`) are drawn in the same way from
their run 17 layouts, release 2.0 from its run 18 layout.

## Status

Every level signs off. The layouts are those of run 17
(`runs/r17_port_faults_and_grid.rst`), release 2.0's that of run 18
(`runs/r18_release_2_0_goals.rst`), each signed off at four cores with
`--record`. Release 1.0's layout, built in a clean clone, is byte for
byte equal to the one signed off.

| level | release | sign-off (run 17; 2.0 run 18) | time, peak memory | own checks |
|---|---|---|---|---|
| `home_agent` | 1.0 | `SIGNOFF PASS home_agent: 28 passed` | 2,288 s, 16.7 GB | pass |
| `home_agent_eco` | 1.1 | `SIGNOFF PASS home_agent_eco: 29 passed` | 2,283 s, 20.2 GB | pass |
| `home_agent_7200` | 1.2 | `SIGNOFF PASS home_agent_7200: 29 passed` | 2,269 s, 17.6 GB | pass |
| `home_agent_7200_eco` | 1.3 | `SIGNOFF PASS home_agent_7200_eco: 30 passed` | 2,731 s, 18.5 GB | pass |
| `home_agent_7200_b0` | 2.0 | `SIGNOFF PASS home_agent_7200_b0: 30 passed` (run 18c, recorded) | about 2,050 s; peak not logged | pass in run 18b, the hold-cell bound open as listed |
| `home_agent_e80` | 3.0 | `SIGNOFF PASS home_agent_e80: 29 passed` | 4,080 s, 26.4 GB | pass |

Release 2.0 meets its goals of fewer placed cells and less cell area
than release 1.2 had in run 15: 72,709 against 73,072 cells and 10,668
against 10,701 µm² (run 18). Its register-file pins tied to a constant
share a tie in runs of at most 24 pins (`flow/macro_ties.tcl`), setup
repair after the clock tree changes failing paths alone, and the ECO
times hold in sign-off's func and shift modes over the routed parasitics
and mends the ends under 5 ps there (`flow/settings_b0.tcl`). These
settings are off on the other levels.

Two rules at the ports hold on every level, from `rtl/`, which every
level's patched copy takes:

- `snp_rsp_ready` is 1 only while the two-beat snoop response queue
  holds at most one beat 0, so beat 1 of a data response is taken in the
  cycle after beat 0 (`rtl/snoop_unit.sv`).
- A merged writeback leaves its chain and frees its entry at its CmpWb,
  wherever it stands, so a table full of reads whose owners write back
  does not deadlock (`rtl/tracker.sv`).

A bench of its own beside the locked one tests both (`tb/rules/`,
`make rules`: `snoop_beat1_tb`, `merged_wb_tb`, `rdat_hold_tb`), and
every level's bench target and CI run it. Both tests fail on every level
with the sources of commit `96af5d0`, which lack these rules.

The grid's track share (`scripts/grid_share.py`) reads each layer's
spacing table from the stack's LEF and fails on a layer whose table it
cannot read. The straps are widths of each layer's width table: M7
0.544 µm on every level, M6 0.288 µm on the 800 MHz levels and 0.544 µm
on a 7.29 µm pitch on the grade and release 2.0, with M5 at 0.312 µm
(0.216 µm on release 3.0) for the drop (`make grid-trials`). Every
level keeps M6 at 17.2% to 19.8% and M7 at 29.7% to 29.9%.

Release 1.3 is laid out by the grade's flow from its own sources in
release 1.2's slot, with release 1.0's ports, pins, pin order and
outline frozen. The scripts of its earlier metal-only ECO
(`eco/layout_7200.tcl`, `scripts/eco_find.py`,
`eco/base_7200.fingerprint`) stay in the tree, outside the build and CI,
and build at commit `96af5d0`; they do not find their nets on the
present netlist. Release 1.1 is an ECO of release 1.0's layout
(`eco/layout.tcl`, four cells added in fill sites).

The releases:

- **1.0 and 1.1**, `home_agent` and `home_agent_eco`: the 800 MHz block.
  Release 1.1 answers a read that finds an invalid directory code with
  Err, by a metal-only ECO of release 1.0's layout whose sign-off freezes
  its placement, tree, pins and outline (run 11).
- **1.2**, `home_agent_7200`: release 1.1's sources at 900 MHz in the same
  slot, with its own settings (`flow/settings_7200.tcl`), 62 groups of
  spare cells and its equivalence with release 1.1's sources (run 13).
- **1.3**, `home_agent_7200_eco`: ID version 2 and the CONTROL register
  with FREEZE (`doc/interface.rst`), on the grade's flow (runs 14 and 17).
  The counter wrap runs from its own top (`make e7200-wrap`).
- **2.0**, `home_agent_7200_b0`: release 1.3's function with each
  register-file port clocked through its own gate, shown equal to release
  1.3 cycle for cycle by a lockstep simulation (`make b0-lockstep`,
  run 15).
- **3.0**, `home_agent_e80`: 80 entries and 96 read-return slots, 0.5
  lines per cycle on reads alone and with WbOtoI at a 128-cycle round
  trip, in its own outline of 237.0 x 149.9 µm (run 16).

RTL freeze of the block is at commit `7ce48a1`, and release 3.0's at
`b85a02c`. Later RTL changes need a reason from a report, a review or a
failing test; run 08 and run 17 made such changes.

Open items, in `signoff/pending`:

- The plan's two throughput runs at a 128-cycle round trip on 48
  entries: reads alone 0.27, reads with WbOtoI 0.4641 (0.4376 at 900
  MHz).
- Release 2.0's hold cells against the bound that the hold-cell trial
  set: 3,586 cells and 259.9 µm² (run 18) against 2,789 and 196.5 µm².

Not done, and weaknesses:

- Release 2.0 keeps +3.0 ps of hold at sign-off: its ECO holds 5 ps in
  the flow's own mode reads, which lie about 2.7 ps above sign-off's on
  the port paths. Trials of a larger margin were not run. On the other
  levels the ECO reads the SDC before the routed parasitics, and they
  keep one tie a pin and the whole-block repair after the tree.
- The hand-off views (`make views`), the `--release` runs, the clean
  checkout's `make signoff`, further DRC draws and the closure reports
  were not run on the layouts of runs 17 and 18. `doc/integration.rst`
  gives the views' clock and port figures of the earlier layouts where
  it says so.
- The tracker's pipeline model (`make model`) retires only chain heads,
  so the retirement of a merged writeback inside its chain is shown by
  `merged_wb_tb` alone, not proved for every interleaving.
- The snoop response queue takes a stream of data responses at one in
  three cycles where the write port is free, since it does not refuse a
  beat 1 to take the next beat 0. A snoop data beat waits while memory
  beats arrive back to back, and the bench's workloads send no snoops,
  so the bench's figures do not show either.
- Sign-off's mutant draw (93.3% and 95.0% on every level, limits 85% and
  70%) leaves three survivors on each level, since it runs the locked
  bench alone. `make rules-mutants` catches five of the six with the
  rule tests; `snoop_dirty_12` has no effect at the ports and stays open.
- The register files have a typical-only view; the kit has no LVS deck;
  the bump array must sit within 1.25 µm across and 2.5 µm along the M7
  straps of its nominal offset; the ID register does not tell 1.1 from
  1.0; the requester's side of the Err rule is not simulated; sign-off's
  bench takes twelve runs, so release 3.0's deep run is a further bench
  that coverage and mutants count and `make e80-deep` runs on both
  netlists; only `+test=full` takes a slot of release 3.0's second bank.

## Targets and results

Run 17's sign-off runs and own checks, one column a level, release 2.0's
from run 18 (release 1.1 is release 1.0's layout with its ECO; its
column gives the ECO's run where they differ). Slacks are sign-off's worst over modes and corners.

| target | limit | 1.0 / 1.1 | 1.2 | 1.3 | 2.0 | 3.0 |
|---|---|---|---|---|---|---|
| uclk period | 1.25 ns, grade 1.111 ns | 1.25 ns | 1.111 ns | 1.111 ns | 1.111 ns | 1.25 ns |
| setup slack, SS | ≥ 0 | +64.5 / +64.4 ps | +38.5 ps | +48.0 ps | +44.0 ps | +40.2 ps |
| hold slack, FF | ≥ 0 | +14.0 ps | +12.1 ps | +13.6 ps | +3.0 ps | +7.2 ps |
| power on the workload | (2.0: at most 60 mW) | 68.90 mW | 74.69 mW | 75.21 mW | 47.04 mW | 58.70 mW |
| static drop, nominal bumps (VDD, VSS) | at most 3% | 2.50%, 2.27% | 2.56%, 2.44% | 2.55%, 2.44% | 1.42%, 1.45% (run 18d) | 1.38%, 1.39% |
| static drop, worst bump offset (VDD, VSS) | at most 3% | 2.75%, 2.72% (1.1) | 2.86%, 2.92% | 2.85%, 2.91% | 1.38%, 1.61% (run 18d) | 1.53%, 1.58% |
| grid share of M6, M7 | at most 20%, 30% | 17.4%, 29.9% | 19.8%, 29.9% | 19.8%, 29.9% | 19.8%, 29.9% | 17.2%, 29.7% |
| layers | M1 to M7 | pass | pass | pass | pass | pass |
| SLVT share | at most 25% | 1.5% | 1.6% | 1.8% | 2.5% | 2.9% |
| die area | 1.0's slot; 3.0 at most 35,810 µm² | 24,252.6 µm² | same slot | same slot | same slot | 35,515.3 µm² |
| synthesized cells | about 50,000 at 48 entries | 58,465 | 58,863 | 58,905 | 59,395 | 88,982 |
| workload, lines per cycle | at least 0.5 | 0.5 | 0.5 | 0.5 | 0.5 | 0.5 |
| reads alone, with WbOtoI, 128 cycles | 0.5 (plan; 3.0 goals 0.499) | 0.27, 0.4641 (pending) | 0.27, 0.4376 (pending) | 0.27, 0.4376 (pending) | 0.27, 0.4376 (pending) | 0.5000, 0.5000 |
| port rule tests | pass | pass | pass | pass | pass | pass |
| equivalence with own sources | equal | equal (1.1 ECO netlist) | equal | equal | equal | equal |
| bench coverage (lines, branches) | 90% | 99.82%, 99.77% | 99.82%, 99.77% | 99.82%, 99.77% | 99.82%, 99.77% | 99.83%, 99.78% |
| mutants (all, control) | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% |
| DRC, LVS, routing | no violation | pass (sign-off) | pass | pass | pass | pass |
| spare cells | grade: 1% of the logic | none | 62 groups | 62 groups | 62 groups | 86 groups |

Release 2.0's power goal is 60 mW and release 3.0's goals are in
`signoff/home_agent_e80.toml`. Run 17's drop at the grade's worst bump
offset keeps 0.08% of its 3% on VSS, the least margin of any level.
`runs/grade_comparison.rst` and the records of runs 13 to 16 hold the
earlier layouts' figures by class; they were not made again for run 17.
`runs/runs.rst` keeps every run with its figures, and each record says
what was run and what was not.

## Using the repository

Tools needed: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), synthesis, the router, the simulator
and the equivalence checker (see [tools/README.rst](tools/README.rst) for
their versions and which tool runs each step), OpenROAD for pictures,
KLayout for the GDS, Verilator, Python 3 and make. The ASAP7 kit is read
from `$FLOW_HOME/platforms/asap7`, and the M1 to M7 stack is derived from
it at build time (`make stack`).

The test command, which CI runs through `.ci/run`:

    make ci

It writes the shared sources first, then runs five groups of steps side
by side, one a level, each step in order and logged under `build/ci/`.
Every level's bench step runs the port rule tests of `tb/rules/` on that
level's sources first. For release 1.0: the bench, coverage and mutants
through the sign-off command, the release 1.1 bench on the patched copy,
the rule tests on each copy with a surviving mutant, synthesis and
placement with the floorplan check, the equivalence proof of the placed
netlist, the tree stage's checks and the early sign-off run; for the 900
MHz grade its bench at 900 MHz, placement, the equivalence proof of its
placed netlist and its early run; for release 1.3 its patched bench, the
counter wrap from its own top, the patched synthesis with its
equivalence proof and its early run; for release 2.0 its bench with the
gate check, its synthesis with its equivalence proof, the lockstep run
against release 1.3's sources and its early run; for release 3.0 its
bench at 80 entries, the bench copy check on a fifth change, its
synthesis with its equivalence proof and its early run. It ends with one
line `ci: N passed, N failed of 23 steps in S s`. On a clean clone of
commit `5d22fcc` with an empty HOME it gave `ci: 23 passed, 0 failed of
23 steps in 790 s` on 15 cores, beside release 2.0's sign-off run, and
on a clean clone of `5eaac7b` (run 17's records added) `ci: 23 passed, 0
failed of 23 steps in 854 s`; on a clean clone of `414e872` (run 18's
record) `ci: 23 passed, 0 failed of 23 steps in 759 s`, beside release
2.0's sign-off run.
Release 3.0's early run, about 8 minutes, is the longest step.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, grid, scan swap, placement, scan stitching, repair, checks |
| `make groute` | global route and the congestion report |
| `make final` | clock trees, routing, ECO and the GDS on the seven-layer stack |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | every layout from a clean checkout, then the whole sign-off run and the own checks of release 1.0, release 1.1, the 900 MHz grade, release 1.3, release 2.0 and release 3.0 (recorded), one sign-off run at a time with the last level's checks beside it, release 3.0's alone, peak memory in `build/signoff-usage.txt` |
| `make eco-final` | the release 1.1 ECO: patched sources, their synthesis, `eco/layout.tcl` on the 1.0 database and the GDS, in `build/eco/` |
| `make eco-signoff` | sign-off of the ECO layout, its equivalence with the patched RTL and the own checks on it |
| `make eco-bench` | the patched bench through the sign-off command (in CI) |
| `make rules`, `rules-<level>` | the port rule tests of `tb/rules/` on every level's sources, or one level's (run before each level's bench target) |
| `make grid-trials` | the grid trials of `runs/trials/grid_trials.txt` on the placed 800 MHz block and grade, with track shares and drops |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, port registers, feed-through, 80-entry deadlock run |
| `make tree-checks` | equivalence, feed-through and scan shift of the clock tree stage's netlist |
| `make closure-report` | hold buffers by class, register-file slacks, instances by stage and the drop by layer, into `build/reports/` |
| `make g7200-final` | the 900 MHz grade from synthesis to GDS in `build/g7200/` (`make g7200-place`, `g7200-route` and the rest stop earlier) |
| `make g7200-signoff` | the grade's sign-off run, the equivalence of its routed netlist with release 1.1's sources, its own checks and the drop at the worst bump offset |
| `make g7200-bench`, `g7200-early`, `g7200-equiv` | the grade's bench at 900 MHz, its early run and the equivalence of its placed netlist (in CI) |
| `make g7200-drc-draws`, `g7200-picture` | four more DRC window draws and their union, the picture |
| `make e7200-final` | release 1.3: the patched copy, its synthesis and the grade's flow to GDS, in `build/e7200/` |
| `make e7200-signoff` | release 1.3's sign-off run, the equivalence of its routed netlist with its sources, its own checks and the drop at the worst bump offset |
| `make e7200-bench`, `e7200-wrap`, `e7200-equiv`, `e7200-early` | the patched bench at 900 MHz, the counter wrap from its own top, the patched synthesis's equivalence and its early run (in CI) |
| `make e7200-drc-draws` | four more DRC window draws on release 1.3's layout and their union |
| `make b0-final` | release 2.0: release 1.3's copy with `b0/rtl.patch`, its synthesis and the grade's flow with `flow/settings_b0.tcl` to GDS, in `build/b0/` |
| `make b0-signoff` | release 2.0's recorded sign-off run, the equivalence of its routed netlist, the lockstep run against release 1.3, its own checks (the hold-cell bound among them) and the drop at the worst bump offset |
| `make b0-bench`, `b0-equiv`, `b0-lockstep`, `b0-early` | release 2.0's bench with the gate check, its synthesis's equivalence, the lockstep run and its early run (in CI) |
| `make b0-lockstep-test`, `b0-gate-check-test`, `b0-hold-bound-test`, `b0-compare`, `b0-picture` | the lockstep and the gate check each on a faulty copy, the hold bound on release 1.2's layout, the figure table of releases 1.1 to 2.0, the picture |
| `make e80-final` | release 3.0: release 2.0's copy with `e80/rtl.patch`, the bench's checked copies, its synthesis and the block's flow with `flow/settings_e80.tcl` and `flow/floorplan_e80.tcl` to GDS, in `build/e80/` |
| `make e80-signoff` | release 3.0's recorded sign-off run, the equivalence of its routed netlist, its own checks (pin order among them), the deep run on the routed netlist, the throughput runs with their 0.499 bound and the drop at the worst bump offset |
| `make e80-bench`, `e80-bench-copy-test`, `e80-equiv`, `e80-early` | release 3.0's bench at 80 entries, the copy check on a fifth change, its synthesis's equivalence and its early run (in CI) |
| `make e80-throughput`, `e80-round-trips`, `e80-fault-runs`, `e80-paths`, `e80-synth-units`, `e80-picture` | credits and entries in use at 128 cycles, the round-trip sweep, which bench run catches each fault, worst paths by group, the trial's figures by unit, the picture |
| `make views` | the hand-off views of release 1.1, of the grade and of releases 1.3, 2.0 and 3.0 by mode and corner, read back and compared with the block at every port, with the grid and drop report and a manifest, into `build/views/`, `build/views-7200/`, `build/views-7200-eco/`, `build/views-7200-b0/` and `build/views-e80/` (after `make signoff`) |
| `make release-picture` | the README's picture of the released layout |
| `make model` | the Murphi models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test of each finding
- [doc/models.rst](doc/models.rst): the protocol models, what they found and what they leave out
- [tests/README.rst](tests/README.rst): the project's own checks
- [runs/runs.rst](runs/runs.rst): the run table and records
