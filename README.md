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

The picture shows the routed block of run 08 (195.7 x 123.9 µm): the
write-data and read-return macros in MY and R0 pairs along the south
edge, the ring band along the north edge, fabric pins on the west edge.

## Status

RTL freeze is declared at commit `7ce48a1`. Later RTL changes need a
reason from a report, a review or a failing test. A second review of the
plan changed the RTL in three places (the snoop state, the request
promise and the slot free at RspIWb, run 08), and the outline stayed as
frozen.

The design is **signed off**. `make signoff` from a clean checkout of
commit `bf33638` rebuilt the block from synthesis to GDS, and the
sign-off command gave `SIGNOFF PASS home_agent: 29 passed` in both modes
(run 08), with its figures held to `runs/signoff.csv`. The project's own
checks passed on the same layout. Two throughput runs that the plan
asked for, beyond the specification's targets, fall short of 0.5 lines
per cycle and stand in `signoff/pending` as listed misses of the
project's own figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| uclk setup, SS, routed | 1.25 ns | slack +52.5 ps | run 08 |
| hold, SS and FF, both modes | ≥ 0 | +10.5 ps (FF), +24.9 ps (SS) | run 08 |
| rclk setup, SS, routed | 1.0 ns | met (+233.5 ps in the flow) | run 08 |
| CAM match and allocate | 1 cycle | 4 edges from request to memory read, bench assertion | `+test=chains` |
| read return to snoop or write command | at most 4 cycles | bench assertion passes | `+test=directed`, `+test=chains` |
| feed-through latency | exactly 2 rclk cycles | bench assertion; two flops per bit in the routed netlist | `+test=ring`, `make feedthrough` |
| throughput, workload | at least 0.5 lines per cycle | 0.5000 | `+test=workload`, run 08 |
| reads alone at a 128-cycle round trip | 0.5 (plan) | 0.27, listed miss | `+test=readsonly` |
| reads with WbOtoI at 128 cycles | 0.5 (plan) | 0.4641, listed miss | `+test=wbotoi` |
| deadlock freedom above 64 entries | writebacks always progress | passes at 80 entries | `make deep-table` |
| instances | about 50,000 | 57,579 logic cells at 48 entries | run 08 |
| SLVT share | at most 25% | 1.3% | run 08, `make slvt` |
| outline | 1.6:1 at 50% start | core 191.4 x 119.6 µm, die 195.7 x 123.9 µm | run 03 |
| grid share of M6, M7 | at most 20%, 30% | 19.1%, 26.4% | run 08, `scripts/grid_share.py` |
| layers | M1 to M7 only | nothing above M7 in the GDS | run 08, `make gds` |
| static IR drop | at most 3% per rail | 2.83% (19.8 mV) | run 08 |
| clock skew, slew | sign-off's limits | 20.6 ps, 33.0 ps | run 08 |
| DRC, LVS, routing | no violation | 0, pass, 0 | run 08 |
| bench coverage | 90% lines and branches | 99.82% lines, 99.76% branches | run 08 |
| mutants | 85% and 70% | 93.3%, 95.0% | run 08 |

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
placed netlist and the early sign-off run, and ends with one line
`ci: N passed, N failed`. It takes about 16 minutes on 15 cores.

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, grid, scan swap, placement, scan stitching, repair, checks |
| `make groute` | global route and the congestion report |
| `make final` | clock trees, routing, ECO and the GDS on the seven-layer stack |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff` | everything from a clean checkout, then the whole sign-off run |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, port registers, feed-through, 80-entry deadlock run |
| `make model` | the Murphi models (outside CI) |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): what is seen at the ports and registers
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the test of each finding
- [doc/models.rst](doc/models.rst): the protocol models, what they found and what they leave out
- [tests/README.rst](tests/README.rst): the project's own checks
- [runs/runs.rst](runs/runs.rst): the run table and records
