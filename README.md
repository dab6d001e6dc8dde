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
`home_agent_7200_eco`, adds a version 2 ID and the CONTROL register by a
metal-only change of its layout, and release 2.0, `home_agent_7200_b0`,
is a full-layer revision of the grade with release 1.3's function that
gates the register files' clocks and draws 47 mW where the grade drew 75.
Release 3.0, `home_agent_e80`, is the derivative for memory round trips of
up to 128 cycles: release 2.0's function at 80 entries with a 96-line
read-return buffer in twelve register files, at 800 MHz, in a slot of its
own.

![Routed block](doc/layout.png)

The picture shows the routed block of release 1.1 (run 11, the ECO on
run 09's layout; 195.7 x 123.9 µm, `make release-picture`): the
write-data and read-return macros in MY and R0 pairs along the south
edge, the ring band along the north edge, fabric pins on the west edge.

![Routed 900 MHz grade](doc/layout_7200.png)

The 900 MHz grade in the same slot (run 13d, `make g7200-picture`), with
the same macro row, ring band and pins and its own placement, clock tree
and wider M5 and M7 straps.

![Release 1.3's change](doc/layout_7200_eco.png)

Release 1.3's change on the grade's layout (run 14, `make
e7200-picture`): the 78 nets that the ECO routed, with every other net
hidden, in the die's west half from 50 µm up. The spare cells that it
uses stand in the cluster on the west edge and at two groups along the
96 µm row.

![Release 2.0](doc/layout_7200_b0.png)

Release 2.0 in the same slot (run 15d, `make b0-picture`): the same
macro row, ring band, pins and grid, with its own placement and tree and
the eight register-file clock gates in the macro pairs' channels.

![Release 3.0](doc/layout_e80.png)

Release 3.0 in its own slot of 237.0 x 149.9 µm (run 16b, `make
e80-picture`): the write-data buffer's two pairs and the read-return
buffer's four pairs along the south edge, each of the latter holding a
slice's 128x64 and 64x64 register files, the ring band along the north
edge and release 1.0's pins in release 1.0's order on every edge.

## Status

RTL freeze is declared at commit `7ce48a1`. Later RTL changes need a
reason from a report, a review or a failing test. A second review of the
plan changed the RTL in three places (the snoop state, the request
promise and the slot free at RspIWb, run 08), and the outline stayed as
frozen.

**Release 3.0** is the 80-entry derivative for long memory round trips,
level `home_agent_e80` (`signoff/home_agent_e80.toml`, targets in
`e80/e80.mk` and `e80/verify.mk`, run 16, `runs/r16_release_3_0.rst`).
Its sources are release 2.0's patched copy with `e80/rtl.patch`: 80
entries (ID `0x48410250`), 96 read-return slots in two banks of register
files, each bank's ports gated as in release 2.0, and three changes of
one cycle or less that bring a read's entry lifetime from 147 to 144
cycles at a 128-cycle round trip (`doc/plan.rst`, `doc/interface.rst`).
Its RTL freeze, and the outline derived from its first synthesis, is
declared at commit `b85a02c`. The bench is release 1.3's with four lines
changed in checked copies (`e80/bench_lines.txt`). It gives 0.5000 lines
per cycle on the workload, on reads alone and on reads with WbOtoI at 128
cycles on seeds 1 to 8, and reads alone hold 0.5 up to 128 cycles
(`runs/round_trips_e80.rst`). The layout is the block's flow with
`flow/settings_e80.tcl` and `flow/floorplan_e80.tcl` on a die of 237.0
x 149.9 µm (35,515 µm², ceiling 35,810). `signoff run
signoff/home_agent_e80.toml --record` gave `SIGNOFF PASS home_agent_e80:
29 passed` (run 16b, commit `5331bbb`, 2 h 5 min, peak 25.0 GB) with the
four seeded faults of the second bank caught and every own check passing:
59.28 mW on the workload, setup +39.0 ps and hold +12.4 ps, drop 1.22%. Its first whole run (16a) failed
only the SDC audit, which passed its 60-minute time-out on this size, and
found the 64x64 register file derated 5% where 10% is due; both are
mended. Not done yet: the clean checkout's `make signoff` of all six
levels, the `--release` run, release 3.0's views and further DRC draws
(below). Release 3.0
is not yet signed off as a release.

**Release 2.0** is the grade's full-layer revision, level
`home_agent_7200_b0` (`signoff/home_agent_7200_b0.toml`, targets in
`b0/b0.mk` and `b0/verify.mk`, run 15, `runs/r15_release_2_0.rst`). Its
sources are release 1.3's patched copy with `b0/rtl.patch`, which clocks
each register-file port through its own gate, open only in the cycles
whose enable is 1. Its function is release 1.3's: the locked bench passes
unchanged at 900 MHz with release 1.3's figures, a macro model that
fails any access with its clock gated off (`tb/ha_gate_check.sv`) runs in
every bench and gate-level run, and a lockstep simulation against release
1.3's sources found every output equal in every cycle of the 12 bench
runs (10,469,178 comparisons, `make b0-lockstep`), because the
equivalence checker cannot take a gated clock as a macro port's enable
(`tools/README.rst`). The checker proves release 2.0's netlists equal to
its own sources. The layout is the grade's flow with
`flow/settings_b0.tcl`: the gates hang in the pairs' channels, higher in
the tree to keep the macros' clock arrival, and hold repair may use the
library's hold buffers. `signoff run signoff/home_agent_7200_b0.toml
--record` gave `SIGNOFF PASS home_agent_7200_b0: 30 passed`, with the
five seeded faults of the change caught and every own check passing (run
15d, commit `de9c09b`): 47.21 mW on the workload against 75.11, 70,390
logic cells and 10,426.7 µm² against 73,073 and 10,701.1, setup +44.1 ps
and hold +9.0 ps. The hold cells, 3,067 and 210.3 µm² against release
1.2's 3,899 and 347.1 µm², miss the bound of 2,789 and 196.5 µm² that
the hold-cell trial on release 1.2's layout set, after three attempts,
and stand open in `signoff/pending`. Release 2.0 is built from commit
`de9c09b`; later commits change documents and records only. From a
clean clone of it with an empty build folder and nothing else on the
machine, `make signoff` built the five layouts (each byte for byte equal
to the working ones) and gave SIGNOFF PASS on `home_agent` (29 passed),
`home_agent_eco` (30), `home_agent_7200` (30), `home_agent_7200_eco`
(31) and `home_agent_7200_b0` (30, recorded), with every own check of
each level passing, and exited 0 in one go after 3 h 48 min (13,710 s)
with a peak of 27.6 GB (run 15e). Release 2.0's drop at the worst bump
offset is 1.43%. `signoff run signoff/home_agent_7200_b0.toml --release`
gave `SIGNOFF PASS home_agent_7200_b0: 31 passed` on the same layout in
the working checkout (run 15f), and release 2.0's views were written,
read back and compared with the block at every port (PASS, run 15g).
CI passed (below). Release 2.0 is signed off, with the hold-cell bound
open.

**Release 1.3** is a metal-only ECO of release 1.2's 900 MHz grade, level
`home_agent_7200_eco`: the ID reads version 2 (`0x48410230`) and CONTROL
at index `0x03` holds FREEZE, which stops the five event counters
(`doc/interface.rst` gives the edges and which release carries which
register map). The sources are release 1.1's with a further RTL and
bench patch (`eco/rtl_7200.patch`, `eco/bench_7200.patch`);
`eco/layout_7200.tcl` checks release 1.2's rebuilt database against its
fingerprint (`eco/base_7200.fingerprint`), finds every net of the change
by its function, and makes the change of 35 of the grade's 682 spare
cells in 8 groups. No cell is added, removed, resized or moved, and
sign-off's `frozen` check finds the base layers, placement, clock tree,
ports, pins, pin order and outline unchanged, with 78 nets rerouted
(run 14, `runs/r14_eco_7200.rst`). The 800 MHz block has no spare cells
and stays at release 1.1. Release 1.3 is built from commit
`213d4d9`; later commits change documents and records only. From a clean
checkout of it with an empty build folder, `make signoff` rebuilt
releases 1.0, 1.1 and 1.2 and then release 1.3 on the grade's rebuilt
database, whose start matched the fingerprint and whose result came out
byte for byte equal to the working one, and gave `SIGNOFF PASS
home_agent_7200_eco: 30 passed` with `--record`, the seeded faults
included, with the two-step equivalence, every own check and the drop
at the worst bump offset passing. Three other sign-off runs of that
`make signoff` did not finish for the machine's sake, not the design's:
release 1.0's failed its mutants check with a bench build error when the
disk filled, and 1.1's and 1.2's were killed for memory while other
runs shared the machine. Each was run again in the same checkout:
`SIGNOFF PASS home_agent: 29 passed`, `make eco-signoff` with `SIGNOFF
PASS home_agent_eco: 30 passed` and its checks, and `SIGNOFF PASS
home_agent_7200: 30 passed`, each within its record. `signoff run
signoff/home_agent_7200_eco.toml --release` gave `SIGNOFF PASS
home_agent_7200_eco: 31 passed` on the same layout in the working
checkout, and `make views` wrote, read back and compared release 1.3's
views there (run 14). CI passed on clean clones of `e7bd3d3` and
`e6d8fa4` (below).
Release 1.3 is signed off.

**Release 1.2** adds the DDR5-7200 grade, `home_agent_7200`: release
1.1's sources laid out afresh at uclk 1.111 ns (900 MHz) in the same
slot, with its own settings (`flow/settings_7200.tcl`), targets
(`flow/grade_7200.mk`, `make g7200-final`) and configuration
(`signoff/home_agent_7200.toml`, which includes the grade's locked
limits). Its function is release 1.1's, proved equal to those sources by
the equivalence checker; its pins, pin order and outline are release
1.0's (sign-off's `frozen` check); its grid is wider on M5 and M7, and it
carries 62 groups of spare cells for later metal-only changes (run 13,
`runs/r13_grade_7200.rst`). Release 1.2 is built from commit
`934884b`. From a clean checkout of it with an empty build folder, `make
signoff` rebuilt release 1.0 (`SIGNOFF PASS home_agent: 29 passed`) and
its 1.1 ECO (`SIGNOFF PASS home_agent_eco: 30 passed`), each within its
record, and then the grade (`SIGNOFF PASS home_agent_7200: 30 passed`,
record included), with the equivalence of its routed netlist, every own
check on each layout and the drop at the worst bump offset passing;
the grade's DEF came out byte for byte equal to the one recorded. `signoff
run signoff/home_agent_7200.toml --release` gave `SIGNOFF PASS
home_agent_7200: 30 passed` on that layout, built in the working
checkout with the same scripts. `make views` wrote and read back the
grade's views, and its port-arc comparison fails at one port (below).
CI passed on the same commit (runs 13e and 13f). The grade is signed
off.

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
from 1.0; the requester's side of the Err rule is not simulated; in
releases 1.0 and 1.1, 65 ports have as their port buffer a buffer of
global placement's, up to 74 µm from the pin (the grade's flow takes
those out, run 13). For the 900 MHz grade: the block keeps only 4.6 to
7.0 ps of hold behind its `scan_`, `snp_` and `mc_` inputs at FF in its
views (release 1.1: 12.8 ps); 2,592 hold buffers on port-input
registers. For release 1.3: the counter wrap runs only from its own top
(`make e7200-wrap`, in CI), because sign-off's bench may not reach into
the block to preload the counters; near a FREEZE write the bench checks
the ERRORS counts of the resolver and the snoop response input loosely
(either result for 32 edges), since their counting edge is not fixed at
the ports; the equivalence checker proves the routed netlist against the
patched synthesis, itself proved against the sources, because the direct
proof did not end in 780 s. Sign-off's DRC draws
(52 of 260 windows each, the recorded run's and seeds 11 to 28) found no
violation and drew 66 of the 67 windows that hold a changed wire; one,
c3r5 (29.4 to 39.1 µm across, 47.7 to 57.2 µm up), was never drawn in
19 draws (`runs/drc_changed_windows_7200_eco.csv`). For release 2.0: the
hold cells miss the trial's bound (above); the equivalence checker cannot
take a gated clock as a macro port's enable, so function against release
1.3 is shown by the lockstep simulation, which runs in the simulator on
the RTL and not in sign-off's bench; the block keeps 9.0 ps of hold
behind its `ring_` inputs at FF, against 14.9 ps in release 1.2; the
register files are clocked 12 to 18 ps later at SS than in release 1.2.
For release 3.0: the clean checkout's `make signoff` of all six levels,
the `--release` run and the views are not yet run (the plan is in run
16); sign-off's bench takes twelve runs, so the deep run stands as a
further bench that coverage and mutants count but a release does not, and
`make e80-deep` runs it on both netlists; two control mutants survive,
the synchronized reset of `fab_lock_w` and the retiring read's free place
for `fab_req_ready_rd` (the bench prints the rate and does not bound it;
`make e80-throughput` now fails below 0.499 and catches the second,
`make e80-throughput-test`); only `+test=full` takes a slot of the second
bank; reads alone hold 0.5 exactly up to 128 cycles (0.4965 at 129); the
SDC audit of the whole run takes about 100 minutes on this layout, so the
level's sign-off run takes about two hours; the spare groups are 86, 5%
fewer for the area than release 1.2's.

The views' 2.74 ps optimism at the grade's `fab_wdat_valid` is found and
mended: the timing model writer drops paths through a full adder's
output-to-output arc (CON to SN) from setup arcs but not from hold arcs,
and `flow/views.tcl` now raises each input's setup tables by the slack
that those paths take (run 14, `runs/r14_eco_7200.rst`). With it, `make
views` wrote, read back and compared the grade's and release 1.3's views,
and both comparisons pass at every port (largest difference -0.93 and
-0.94 ps, `fab_wdat_valid` +0.00 ps at FF).

Release 1.1, `home_agent` at 800 MHz:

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

The 900 MHz grade, `home_agent_7200` (run 13d is its recorded sign-off
run on commit `934884b`):

| target | limit | measured | run, commit |
|---|---|---|---|
| uclk setup, SS, routed | 1.111 ns | slack +47.4 ps (func), +745.6 ps (shift) | run 13d, `934884b` |
| hold, SS and FF, both modes | ≥ 0 | +9.3 ps (FF), +18.9 ps (SS) | run 13d |
| rclk setup, SS | 1.0 ns | +266.7 ps | run 13d |
| fixed latencies, feed-through | release 1.1's | the 1.1 bench's assertions pass at `+period_ns=1.111`; two rclk flops a bit in the routed netlist | run 13d, `make g7200-checks` |
| throughput, workload at 900 MHz | at least 0.5 lines per cycle | 0.5000 | run 13d |
| equivalence with release 1.1's sources | equal | placed and routed netlists proved equal | `make g7200-equiv`, `make g7200-equiv-final` |
| same slot | ports, pins, pin order, outline of release 1.0 | 0 changes | run 13d (`frozen`) |
| SLVT share | at most 25% | 3.5%; 20 SLVT cells in the input ports' cones, 8 on short paths | run 13d, `scripts/slvt_summary.py` |
| grid share of M6, M7 | at most 20%, 30% | 19.1%, 29.7% | run 13d, `scripts/grid_share.py` |
| static IR drop at 75.11 mW | at most 3% per rail | VDD 2.31% (16.2 mV), VSS 2.17% (15.2 mV) at the nominal bump offset; VDD 2.55%, VSS 2.58% at the worst offset allowed, (+1.25, +2.5) µm | run 13d; run 13h, `make g7200-bump-offset-ir` |
| cells by stage | at most 100,000 | 58,170 synthesized, 67,841 placed (682 spare cells), 71,427 after the tree, 73,073 routed | run 13d, `make closure-report` |
| hold buffers | | 3,899, of them 2,592 on port-input registers | run 13d |
| spare cells | about 1% of the logic cells | 62 groups, 682 cells, 62 scan flops on the chains | `make g7200-checks` |
| DRC, LVS, routing | no violation | 0, pass, 0; DRC on 52 of 260 windows a run, 169 (65.0%) in five draws, 0 violations in each | run 13d; run 13g |
| Liberty views against the block | within 2 ps optimistic | every port: largest optimism +0.01 ps, `fab_wdat_valid` +0.00 ps at FF since the views fix of run 14 (2.74 ps optimistic before) | `make views`, run 14 |
| bench coverage | 90% lines and branches | 99.82% lines, 99.76% branches | run 13d |
| mutants | 85% and 70% | 93.3%, 95.0% | run 13d |
| die area (goal) | at most 24,253 µm² | 24,252.6 µm² | run 13d |

Release 1.3, `home_agent_7200_eco` (run 14f is its recorded sign-off
run, in the clean checkout of commit `213d4d9`):

| target | limit | measured | run, commit |
|---|---|---|---|
| function | ID version 2, CONTROL.FREEZE | bench's 12 runs pass at `+period_ns=1.111`, the directed run with the CONTROL cases; counter wrap passes from its own top | run 14f, `make e7200-wrap` |
| seeded faults in the changed lines | each caught | 9 of 9 (ID version, write strobe, reset term, each counter's hold, read-back) | run 14f, sign-off's `faults` |
| equivalence with the patched sources | equal | the patched synthesis equal to them, the routed netlist equal to it | `make e7200-equiv-final` |
| metal only | 0 cells added, removed, resized | 0, 0, 0; base layers, placement, clock tree, ports, pins, pin order, outline unchanged | run 14f (`frozen`, goals) |
| rerouted nets | at most the stage's 74 and the router's 4 | 78 | run 14f |
| release 1.2's base | equal to its fingerprint | equal; a start with one cell moved is refused | `make e7200-fingerprint-test` |
| uclk setup, SS | 1.111 ns | slack +46.2 ps (func), +745.6 ps (shift) | run 14f |
| hold, SS and FF, both modes | ≥ 0 | +9.9 ps (FF), +17.7 ps (SS) | run 14f |
| spare cells | spare cells only | 35 of 682 in 8 groups; the FREEZE flop in its chain place | `make e7200-checks` |
| static IR drop at 75.11 mW | at most 3% per rail | VDD 2.31% (16.2 mV), VSS 2.17% (15.2 mV) at the nominal bump offset; VDD 2.55%, VSS 2.58% at the worst offset allowed | run 14f, `make e7200-bump-offset-ir` |
| DRC, LVS, routing | no violation | 0, pass, 0 | run 14f |
| Liberty views against the block | within 2 ps optimistic | every port; largest difference -0.94 ps, largest optimism +0.01 ps | `make views` |
| bench coverage, mutants | 90%; 85% and 70% | 99.82%, 99.76%; 93.3%, 95.0% | run 14f |

Release 2.0, `home_agent_7200_b0` (run 15d is its recorded sign-off
run on commit `de9c09b`, run 15e the clean checkout's `make signoff`):

| target | limit | measured | run, commit |
|---|---|---|---|
| function | release 1.3's, cycle for cycle at every port | the locked bench passes unchanged at `+period_ns=1.111` with release 1.3's figures; lockstep with release 1.3's sources over the 12 runs: 10,469,178 comparisons equal | run 15e, `make b0-lockstep` |
| register-file gates | no access with its clock gated off | the gate check passes in every bench and gate-level run; it fails on a gate closed a cycle early | run 15e, `make b0-gate-check-test` |
| seeded faults in the change | each caught | 5 of 5 (gate enables tied off, a late enable, clocks swapped, a wrong enable) | run 15e, sign-off's `faults` |
| equivalence with its own sources | equal | synthesized and routed netlists proved equal | `make b0-equiv`, `make b0-equiv-final` |
| same slot | pins, pin order, outline of release 1.2 | 0 changes (ports too) | run 15e (`frozen`) |
| power, workload at 900 MHz (goal) | at most 60 mW | 47.21 mW (estimate: typical-only register-file view); register files 28.72 mW against 55.95 | run 15e |
| logic instances, cell area (goals) | below 73,073 and 10,701.1 µm² | 70,390 and 10,426.7 µm² | run 15e |
| hold cells (bound of the trial) | at most 2,789 and 196.5 µm² | 3,067 and 210.3 µm², open in `signoff/pending` (release 1.2: 3,899 and 347.1 µm²) | `make b0-hold-bound`, run 15 |
| uclk setup, SS | 1.111 ns | slack +44.1 ps (func), +772.2 ps (shift) | run 15e |
| hold, SS and FF, both modes | ≥ 0 | +9.0 ps (FF), +31.8 ps (SS) | run 15e |
| register-file clock arrival | within a few ps of release 1.2's | 12 to 18 ps later at SS, 1 to 8 ps later at FF | run 15, `scripts/macro_clocks.tcl` |
| SLVT share | at most 25% | 2.7% | `make b0-checks` |
| grid share of M6, M7 | at most 20%, 30% | 19.1%, 29.7% | `make b0-checks` |
| static IR drop at 47.21 mW | at most 3% per rail | 1.27% (8.9 mV) at the nominal bump offset, 1.43% (10.0 mV) at the worst offset allowed | run 15e, `make b0-bump-offset-ir` |
| spare cells | release 1.2's 62 groups on its grid | 62 groups, 682 cells, 62 scan flops on the chains | `make b0-checks` |
| DRC, LVS, routing | no violation | 0, pass, 0 | run 15e |
| Liberty views against the block | within 2 ps optimistic | every port; largest difference -2.56 ps (pessimistic), largest optimism +0.01 ps | `make views` |
| bench coverage, mutants | 90%; 85% and 70% | 99.82%, 99.76%; 93.3%, 95.0% | run 15e |

Release 3.0, `home_agent_e80` (run 16b is its recorded sign-off run on
commit `5331bbb`):

| target | limit | measured | run, commit |
|---|---|---|---|
| function | release 2.0's at 80 entries, ID `0x48410250` | the bench's 12 runs and the deep run pass at 800 MHz on the sources and both netlists, with the gate check on both macro sizes | run 16b, `make e80-deep` |
| bench copies | release 1.3's bench but four lines | every `make e80-src` checks them; a fifth change fails | `make e80-bench-copy-test` |
| seeded faults in the second bank | each caught | 4 of 4 (bank select, read gate, write enable, 6-bit slot) | run 16b, sign-off's `faults` |
| equivalence with its own sources | equal | synthesized and routed netlists proved equal | run 16b, `make e80-equiv` |
| workload at 128 cycles (goal) | at least 0.5 lines per cycle | 0.5000 | run 16b |
| reads alone, reads with WbOtoI at 128 cycles (goals) | at least 0.499 | 0.5000 and 0.5000, on seeds 1 to 8 too | run 16b, `make e80-throughput` |
| read-return credits, entries in use | | reads alone 68.75 and 70.25 on average (96 and 72 to use) | `runs/throughput_e80.csv` |
| die area (goal) | at most 35,810 µm² | 35,515 µm² | run 16b |
| uclk setup, SS | 1.25 ns | slack +39.0 ps | run 16b |
| hold, SS and FF, both modes | ≥ 0 | +12.4 ps | run 16b |
| SLVT share | at most 25% | 1.3% | `make e80-checks` |
| grid share of M6, M7 | at most 20%, 30% | 18.9%, 28.7% | `make e80-checks` |
| static IR drop at 59.28 mW | at most 3% per rail | 1.22% on each rail at the nominal bump offset; VDD 1.34% (9.4 mV), VSS 1.41% (9.9 mV) at the worst offset allowed | run 16b, `make e80-bump-offset-ir` |
| cells by stage | at most 170,000 | 86,339 synthesized, 100,769 placed, 106,802 routed (logic cells) | `scripts/instance_counts.py` |
| pin order | release 1.0's on every edge | equal; two swapped pins fail | `make e80-pin-order`, `make e80-pin-order-test` |
| spare cells | release 1.2's density | 86 groups, 946 cells, 86 scan flops on the chains | `make e80-checks` |
| DRC, LVS, routing | no violation | 0, pass, 0 | run 16b |
| bench coverage, mutants | 90%; 85% and 70% | 99.8%, 99.8%; 100%, 90.0% | run 16b |

`runs/grade_comparison.rst` sets release 1.1's, 1.2's, 1.3's and 2.0's
sign-off figures side by side, with power by class, hold cells and the
register-file clocks (`make b0-compare`). `runs/runs.rst` keeps every run with its figures,
and each record says what was run and what was not.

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
by side, one a level, each step in order and logged under `build/ci/`:
the bench and mutants through the sign-off command, the release 1.1
bench on the patched copy, synthesis and placement with the floorplan
check, the equivalence proof of the placed netlist, the tree stage's
checks and the early sign-off run; for the 900 MHz grade its bench at
900 MHz, placement with the floorplan check, the equivalence proof of its
placed netlist and its early run; for release 1.3 its patched bench, the
counter wrap from its own top, the patched synthesis with its
equivalence proof and its early run; for release 2.0 its bench at 900
MHz with the gate check, its synthesis with its equivalence proof, the
lockstep run against release 1.3's sources and its early run; for
release 3.0 its bench at 80 entries, the bench copy check on a fifth
change, its synthesis with its equivalence proof and its early run. It
ends with one line `ci: N passed, N failed of 22 steps in S s`. On a
clean clone of commit `5331bbb` with an empty HOME it gave `ci: 22
passed, 0 failed of 22 steps in 1752 s` (29 minutes) on 15 cores, beside
release 3.0's sign-off run, and on a clean clone of `7cfc8dd` (records
added) `ci: 22 passed, 0 failed of 22 steps in 1438 s` (24 minutes)
beside release 3.0's drop run at the worst bump offset. Release 3.0's
early run, about 20 minutes, is the longest step, since its SDC audit
takes that long at this size.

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
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, port registers, feed-through, 80-entry deadlock run |
| `make tree-checks` | equivalence, feed-through and scan shift of the clock tree stage's netlist |
| `make closure-report` | hold buffers by class, register-file slacks, instances by stage and the drop by layer, into `build/reports/` |
| `make g7200-final` | the 900 MHz grade from synthesis to GDS in `build/g7200/` (`make g7200-place`, `g7200-route` and the rest stop earlier) |
| `make g7200-signoff` | the grade's sign-off run, the equivalence of its routed netlist with release 1.1's sources, its own checks and the drop at the worst bump offset |
| `make g7200-bench`, `g7200-early`, `g7200-equiv` | the grade's bench at 900 MHz, its early run and the equivalence of its placed netlist (in CI) |
| `make g7200-drc-draws`, `g7200-picture` | four more DRC window draws and their union, the picture |
| `make e7200-final` | release 1.3: the patched copy and its synthesis, the ECO stage on the grade's routed database (after its fingerprint check) and both modes' timing, the GDS, in `build/e7200/` |
| `make e7200-signoff` | release 1.3's recorded sign-off run, the two-step equivalence, its own checks (the scan chains against release 1.2's among them) and the drop at the worst bump offset |
| `make e7200-bench`, `e7200-wrap`, `e7200-equiv`, `e7200-early` | the patched bench at 900 MHz, the counter wrap from its own top, the patched synthesis's equivalence and its early run (in CI) |
| `make e7200-fingerprint-test`, `e7200-paths`, `e7200-drc-draws`, `e7200-picture` | the start check on a start with one cell moved, slack at the changed loads before and after, DRC draws until every changed window is drawn, the picture of the change |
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
