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

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.1 (run 11, the ECO on
run 09's layout; 195.7 x 123.9 µm, `make release-picture`): the
write-data and read-return macros in MY and R0 pairs along the south
edge, the ring band along the north edge, fabric pins on the west edge.

## Status

RTL freeze is declared at commit `7ce48a1`. Later RTL changes need a
reason from a report, a review or a failing test. A second review of the
plan changed the RTL in three places (the snoop state, the request
promise and the slot free at RspIWb, run 08), and the outline stayed as
frozen.

**Release 1.1** answers a RdShared or RdOwn that reads an invalid
directory code with Err instead of handling the code as I
(`doc/interface.rst`), and it reaches the signed-off release 1.0 layout
as an ECO: the patches in `eco/` apply to a copy of the sources,
`eco/layout.tcl` adds four cells in fill sites of the 1.0 routed
database and routes eight nets again, and `signoff/home_agent_eco.toml`
signs it off with the same locked limits, a frozen table (ports, pins,
pin order, outline, clock tree and placement all unchanged) and its own
goals (run 11, `runs/r11_release_1_1_eco.rst`). Release 1.1 is built
from commit `a676415`. From a clean checkout of that commit, `make
signoff` rebuilt release 1.0 from synthesis to GDS and gave `SIGNOFF
PASS home_agent: 29 passed`, then built the ECO on it and gave `SIGNOFF
PASS home_agent_eco: 30 passed` (record and frozen items included),
with every own check passing on both layouts and the drop at the worst
bump offset within its limit; then `signoff run
signoff/home_agent_eco.toml --release` gave `SIGNOFF PASS home_agent_eco: 30 passed`, and `make
views` wrote and read back the views of the ECO layout and compared
them with it at every port (runs 11b and 11c). CI passed on the same commit. The same release
corrects the hand-off (run 12, `runs/r12_handoff_corrections.rst`): the
views agree with the block at every port once the chip derates them as
cells, the bump array has a placement rule with its drop run at the
worst allowed offset, the register files' power in the drop is stated,
and the DRC runs' coverage of the die is measured.

Release 1.0 is commit `7e1ae45` (run 10), and `make final` still
builds its database. Every figure below names its run.

Still open: two throughput runs that the plan asked for, beyond the
specification's targets, fall short of 0.5 lines per cycle at a
128-cycle round trip and stand in `signoff/pending` as listed misses of
the project's own figures. Weaknesses still listed: 2,546 hold buffers
remain on the port-input registers; three mutants survive; the register
files have a typical-only view, so their paths are estimates; the kit
has no LVS deck; the shift-mode views are up to 11.1 ps pessimistic at
three ports, cause not found; sign-off's DRC covered 168 of the die's
260 windows (64.6%) in five draws, and 31 of the 92 never drawn lie on
the register-file row; the bump array must sit within 1.25 µm across and 2.5 µm along the M7 straps of its nominal offset, since the drop fails beyond it; the ID register does not tell 1.1
from 1.0; the requester's side of the Err rule is not simulated.

| target | limit | measured | run, commit |
|---|---|---|---|
| uclk setup, SS, routed | 1.25 ns | slack +109.8 ps (func), +751.2 ps (shift) | run 11, `b2bd7c6` |
| hold, SS and FF, both modes | ≥ 0 | +10.0 ps (FF), +30.9 ps (SS) | run 11, `b2bd7c6` |
| rclk setup, SS, routed | 1.0 ns | met (+223.4 ps in the flow) | run 11, `b2bd7c6` |
| CAM match and allocate | 1 cycle | 4 edges from request to memory read, bench assertion | `+test=chains`, 1.1 bench |
| read return to snoop or write command | at most 4 cycles | bench assertion passes | `+test=directed`, `+test=chains`, 1.1 bench |
| feed-through latency | exactly 2 rclk cycles | bench assertion; two flops per bit in the ECO netlist | `+test=ring`, `make eco-checks` |
| throughput, workload | at least 0.5 lines per cycle | 0.5000 | `+test=workload`, run 11 |
| reads alone at a 128-cycle round trip | 0.5 (plan) | 0.27, listed miss; 0.5 held up to a 61-cycle round trip | `+test=readsonly`, run 09 sweep |
| reads with WbOtoI at 128 cycles | 0.5 (plan) | 0.4641, listed miss; 0.5 held up to 78 cycles | `+test=wbotoi`, run 09 sweep |
| deadlock freedom above 64 entries | writebacks always progress | passes at 80 entries on the 1.1 sources | `make eco-checks` (deep run) |
| instances | about 50,000 | at N_ENTRIES = 48: 57,687 synthesized, 66,460 placed, 70,135 after the tree, 71,060 routed in 1.0, 71,064 in 1.1 (logic cells, no taps or fill) | runs 09 and 11 |
| ECO: frozen items | unchanged | ports, pins, pin order, outline, clock tree, placement: 0 changes | run 11, `b2bd7c6` |
| ECO goals | at most 12, 16, 40 | 4 cells added, 0 removed, 11 nets rerouted | run 11, `b2bd7c6` |
| SLVT share | at most 25% | 1.9% | run 11, `make eco-checks` |
| outline | 1.6:1 at 50% start | core 191.4 x 119.6 µm, die 195.7 x 123.9 µm | run 03 |
| grid share of M6, M7 | at most 20%, 30% | 19.1%, 28.7% | run 11, `scripts/grid_share.py` |
| layers | M1 to M7 only | nothing above M7 in the GDS | run 11, `make eco-final` |
| static IR drop | at most 3% per rail | VDD 2.27% (15.9 mV), VSS 2.29% (16.0 mV) at the nominal bump offset; VDD 2.51%, VSS 2.76% at the worst offset allowed, (+1.25, +2.5) µm | run 11; run 12 |
| clock skew, slew | sign-off's limits | 27.6 ps, 27.7 ps | run 11 |
| DRC, LVS, routing | no violation | 0, pass, 0; DRC on 52 of 260 windows a run, 168 (64.6%) in five draws | run 11; run 12 |
| Liberty views against the block | | every port within 0.02 ps optimistic; shift views up to 11.1 ps pessimistic | run 12, `make views` |
| bench coverage | 90% lines and branches | 99.82% lines, 99.76% branches | run 11 |
| mutants | 85% and 70% | 93.3%, 95.0% | run 11 |
| die area (goal) | at most 24,253 µm² | 24,252.6 µm² | run 11 |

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

It runs the bench and mutants through the sign-off command, the
release 1.1 bench on the patched copy, synthesis
and placement with the floorplan check, the equivalence proof of the
placed netlist, the tree stage's checks (equivalence, feed-through and
scan shift of its netlist) and the early sign-off run, and ends with one line
`ci: N passed, N failed`. It took 15 minutes on 15 cores beside a
sign-off run (commit `a676415`).

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, grid, scan swap, placement, scan stitching, repair, checks |
| `make groute` | global route and the congestion report |
| `make final` | clock trees, routing, ECO and the GDS on the seven-layer stack |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | everything from a clean checkout, then the whole sign-off run and the own checks, for release 1.0 and then for the ECO of release 1.1 |
| `make eco-final` | the release 1.1 ECO: patched sources, their synthesis, `eco/layout.tcl` on the 1.0 database and the GDS, in `build/eco/` |
| `make eco-signoff` | sign-off of the ECO layout, its equivalence with the patched RTL and the own checks on it |
| `make eco-bench` | the patched bench through the sign-off command (in CI) |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, port registers, feed-through, 80-entry deadlock run |
| `make tree-checks` | equivalence, feed-through and scan shift of the clock tree stage's netlist |
| `make closure-report` | hold buffers by class, register-file slacks, instances by stage and the drop by layer, into `build/reports/` |
| `make views` | the hand-off views of release 1.1 by mode and corner, read back and compared with the block at every port, with the grid and drop report and a manifest, into `build/views/` (after `make signoff`) |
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
