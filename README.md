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

The picture shows the routed block of run 09 and release 1.0 (195.7 x 123.9 µm): the
write-data and read-return macros in MY and R0 pairs along the south
edge, the ring band along the north edge, fabric pins on the west edge.

## Status

RTL freeze is declared at commit `7ce48a1`. Later RTL changes need a
reason from a report, a review or a failing test. A second review of the
plan changed the RTL in three places (the snoop state, the request
promise and the slot free at RspIWb, run 08), and the outline stayed as
frozen.

**Release 1.0** is built from commit `7e1ae45`. From a clean checkout
of that commit, `make signoff` rebuilt the block from synthesis to GDS
and gave `SIGNOFF PASS home_agent: 29 passed` with its record, then
`signoff run signoff/home_agent.toml --release` gave `SIGNOFF PASS
home_agent: 29 passed`, and `make views` wrote and read back the
hand-off views (run 10, `runs/r10_release_1_0.rst`); CI passed on the
same commit. The layout is run 09's (commit `c52a545`, recorded in
`runs/signoff.csv`): run 09 took the routed block's margins at their
causes, hold buffers by class (7,770 to 3,931), the clock trunk rule
that the layout did not follow (removed) and the static drop (2.83% to
2.29%), in `runs/r09_closure_margins.rst`. Every figure below comes from
that layout; the run that measured it is named.

Still open: two throughput runs that the plan asked for, beyond the
specification's targets, fall short of 0.5 lines per cycle at a
128-cycle round trip and stand in `signoff/pending` as listed misses of
the project's own figures. Weaknesses still listed: 2,546 hold buffers
remain on the port-input registers (the input budgets' minimum of 0 at
the mean clock arrival with the 15 ps margin); three mutants survive;
the register files have a typical-only view, so their paths are
estimates; the kit has no LVS deck; the Liberty views are 18 to 26 ps
optimistic at the outputs (`doc/integration.rst`); the drop was signed
off for R0 with one offset of the bump array.

| target | limit | measured | run, commit |
|---|---|---|---|
| uclk setup, SS, routed | 1.25 ns | slack +109.8 ps (func), +751.2 ps (shift) | run 09c, `c52a545` |
| hold, SS and FF, both modes | ≥ 0 | +10.0 ps (FF), +30.9 ps (SS) | run 09c, `c52a545` |
| rclk setup, SS, routed | 1.0 ns | met (+223.4 ps in the flow) | run 09c, `c52a545` |
| CAM match and allocate | 1 cycle | 4 edges from request to memory read, bench assertion | `+test=chains` |
| read return to snoop or write command | at most 4 cycles | bench assertion passes | `+test=directed`, `+test=chains` |
| feed-through latency | exactly 2 rclk cycles | bench assertion; two flops per bit in the routed netlist | `+test=ring`, `make feedthrough` |
| throughput, workload | at least 0.5 lines per cycle | 0.5000 | `+test=workload`, run 09c |
| reads alone at a 128-cycle round trip | 0.5 (plan) | 0.27, listed miss; 0.5 held up to a 61-cycle round trip | `+test=readsonly`, run 09 sweep |
| reads with WbOtoI at 128 cycles | 0.5 (plan) | 0.4641, listed miss; 0.5 held up to 78 cycles | `+test=wbotoi`, run 09 sweep |
| deadlock freedom above 64 entries | writebacks always progress | passes at 80 entries | `make deep-table` |
| instances | about 50,000 | at N_ENTRIES = 48: 57,687 synthesized, 66,460 placed, 70,135 after the tree, 71,060 routed (logic cells, no taps or fill) | run 09, `c52a545` |
| SLVT share | at most 25% | 1.9% | run 09, `make slvt` |
| outline | 1.6:1 at 50% start | core 191.4 x 119.6 µm, die 195.7 x 123.9 µm | run 03 |
| grid share of M6, M7 | at most 20%, 30% | 19.1%, 28.7% | run 09, `scripts/grid_share.py` |
| layers | M1 to M7 only | nothing above M7 in the GDS | run 09, `make gds` |
| static IR drop | at most 3% per rail | VDD 2.26% (15.9 mV), VSS 2.29% (16.0 mV) | run 09c |
| clock skew, slew | sign-off's limits | 27.6 ps, 27.7 ps | run 09c |
| DRC, LVS, routing | no violation | 0, pass, 0 | run 09c |
| bench coverage | 90% lines and branches | 99.82% lines, 99.76% branches | run 09c |
| mutants | 85% and 70% | 93.3%, 95.0% | run 09c |
| die area (goal) | at most 24,253 µm² | 24,252.6 µm² | run 09c |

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

It runs the bench and mutants through the sign-off command, synthesis
and placement with the floorplan check, the equivalence proof of the
placed netlist, the tree stage's checks (equivalence, feed-through and
scan shift of its netlist) and the early sign-off run, and ends with one line
`ci: N passed, N failed`. It takes about 11 minutes on 15 cores.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, grid, scan swap, placement, scan stitching, repair, checks |
| `make groute` | global route and the congestion report |
| `make final` | clock trees, routing, ECO and the GDS on the seven-layer stack |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | everything from a clean checkout, then the whole sign-off run |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, port registers, feed-through, 80-entry deadlock run |
| `make tree-checks` | equivalence, feed-through and scan shift of the clock tree stage's netlist |
| `make closure-report` | hold buffers by class, register-file slacks, instances by stage and the drop by layer, into `build/reports/` |
| `make views` | the hand-off views by mode and corner, read back, with the grid and drop report and a manifest, into `build/views/` (after `make signoff`) |
| `make model` | the Murphi models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test of each finding
- [doc/models.rst](doc/models.rst): the protocol models, what they found and what they leave out
- [tests/README.rst](tests/README.rst): the project's own checks
- [runs/runs.rst](runs/runs.rst): the run table and records
