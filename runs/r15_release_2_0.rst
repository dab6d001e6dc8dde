Run 15: release 2.0, power and area recovery of the 900 MHz grade
=================================================================

Release 2.0 (``home_agent_7200_b0``, ``signoff/home_agent_7200_b0.toml``)
is the grade's full-layer revision. Its sources are release 1.3's patched
copy with ``b0/rtl.patch``, which gates each register-file port's clock
by the port's enable, and it is laid out afresh by the grade's stages with
``flow/settings_b0.tcl`` in ``build/b0`` (targets in ``b0/b0.mk`` and
``b0/verify.mk``). The function and register map are release 1.3's.

Sources and function
--------------------

- ``data_buffers.sv`` gets one ``clock_gate`` for each port of each macro
  pair (slices 0 and 1, 2 and 3), eight in all, with ``scan_en`` as test
  enable: read-return write on ``rr_write``, read-return read on
  ``rr_read``, write-data write on ``wdat_valid`` and write-data read on
  ``wd_read``. ``sram_1r1w_128x64`` takes ``read_clk`` and ``write_clk``.
  Synthesis keeps the eight gates (57,868 cells).
- The locked bench (release 1.1's with ``eco/bench_7200.patch``) passes
  unchanged at ``+period_ns=1.111``, 16 of 16, with figures equal to
  release 1.3's (4,998 cycles, 0.5 lines a cycle, 155.94 cycles mean
  holding time). Sign-off's gate-level runs pass on both netlists (24 of
  24).
- ``tb/ha_gate_check.sv`` is the macro model of release 2.0's bench and
  gate-level runs. It fails any access whose port clock did not rise at
  that uclk edge. The model copies uclk from ``+period_ns``, because
  sign-off's bench may not name the bench or reach into the design (a
  ``bind`` was refused by the design check). ``make b0-gate-check-test``
  closes pair 1's write-data write gate on the second beat and sees
  "GATE CHECK: ...g_macro[2].u_wd... write at 301000 with its write clock
  gated off".
- Five faults seeded in the change (``tests/cases/faults_b0``, written by
  ``scripts/faults_b0.py``): a read gate's enable tied to 0, a write
  gate's enable tied to 0, the read-return write gates on a registered
  enable (a cycle late), a pair's read and write clocks swapped, and the
  write-data read gates opened by ``rr_read``. Sign-off's ``faults``
  check caught 5 of 5, each by the gate check in the directed run.
- Mutants and coverage pass sign-off's bars on the 2.0 sources.

Proof of function against release 1.3
-------------------------------------

The equivalence checker compares a macro at its pins, and a gated clock
pin is not the ungated one, so it cannot take a register-file gate as an
enable of its port. A three-cell case (one macro, two ICGs, two buffers)
came out NOT-EQUIVALENT at ``u_m.rclk`` and ``u_m.wclk`` with
``clock_gates: as_enables``, and the same with the macro's clock pins
named as box controls. The checker does prove both netlists equal to
release 2.0's own sources (``make b0-equiv``, ``make b0-equiv-final``).

Function against release 1.3 is therefore shown by a lockstep simulation
(``make b0-lockstep``). ``scripts/prefix_modules.py`` copies release
1.3's sources with every module prefixed ``r13_``, and
``tb/ha_lockstep.sv``, a second top, drives that copy with the inputs of
the bench's design and compares all 34 outputs at every falling edge of
uclk and rclk. Over the 12 bench runs:

===================================  ===========  ===========  ===========
run                                  uclk cycles  rclk cycles  comparisons
===================================  ===========  ===========  ===========
directed                             75,631       84,102       5,430,922
chains                               10,463       11,635       751,332
ostate                               3,074        3,418        220,728
ureset                               3,076        3,421        220,898
rreset                               1,755        1,952        126,038
full                                 8,096        9,003        581,366
ring                                 3,846        4,277        276,182
random, seed 1                       12,330       13,711       885,394
random, seed 2, registered sender    12,435       13,828       892,942
workload                             4,986        5,544        358,020
readsonly                            5,034        5,598        361,488
wbotoi                               5,067        5,635        363,868
all                                  145,793      162,124      10,469,178
===================================  ===========  ===========  ===========

Every comparison was equal. ``make b0-lockstep-test`` delays pair 1's
read-return reads by a cycle (the case of the plan review's finding 19)
and the lockstep reports ``fab_rdat_data`` and ``mc_wdat_data`` first
at 254.648 ns (``LOCKSTEP FAIL: 4 of 16456 comparisons differ``).

Clock-tree trials
-----------------

The tree stage takes the eight gates off the tree builder and hangs each
on the feed of the pair's nearest register leaf, in the pair's channel,
with a BUFx12f beside the pins. Macro clock arrival in ps, least to most
over the 16 pins, placement parasitics at the tree stage:

=====================================  ==========  ==========  ==========  ==========
tree                                   rr, SS      wd, SS      rr, FF      wd, FF
=====================================  ==========  ==========  ==========  ==========
release 1.2                            201 to 222  174 to 177  124 to 143  116 to 119
t1, release 1.2's lift (2, 3)          273 to 285  250 to 252  164 to 171  150 to 152
t2, one level higher (3, 4)            247 to 254  226 to 228  150 to 153  136 to 138
t3, two levels higher (4, 5)           212 to 231  209 to 211  129 to 138  126 to 127
release, (4, 6)                        217 to 242  192 to 195  133 to 147  122 to 125
=====================================  ==========  ==========  ==========  ==========

The gate adds 30 ps and the buffer, driven by the gate's weaker edge,
45 ps at SS, where release 1.2's buffer took 30. t2 and t3 ran at four
threads and only their arrivals are compared. The release's lift puts
the write-data gates on a first-level trunk net and the read-return gates
two levels below the root. Clock-pin slew stays 48 to 51 ps at SS (27 to
30 ps at FF), and sign-off's clocks and electrical checks pass.

On the routed layout the arrival is 12 to 18 ps later than release 1.2's
at SS (rr 213 to 236, wd 186 to 190) and 1 to 8 ps later at FF (rr 130
to 142, wd 117 to 120). The register-file inputs took 150 hold buffers,
against 94 in release 1.2 and 138 in the hold-cell trial.

Enable timing
-------------

Each gate's enable is met at its own clock pin with room to spare, so
none is predicted. Routed, at SS, the worst setup slack of the eight
enables is +110.4 ps (``g_pair[1].u_rr_write_gate``), and their hold
slack at FF is +168 ps or more (``scripts/macro_clocks.tcl``).

Hold cells
----------

The trial on release 1.2's netlist and tree
(``runs/trials/hold_cells_7200.mk``, ``runs/trials/hold_cells_7200.csv``)
placed byte for byte as release 1.2 and repaired hold with HB1xp67 to
HB4xp67 freed. Hold repair took only the RVT cells. Routed, it holds
2,212 buffers named by hold repair (158.3 µm²) against 3,899 (347.1 µm²),
the port-input class 1,103 against 2,592. Counted as
``scripts/hold_cells.py`` counts them, with the existing buffers that
repair resized to HB cells, that is 2,789 cells and 196.5 µm². This is
the revision's bound (``make b0-hold-bound``, which fails on release
1.2's layout in ``make b0-hold-bound-test``).

Release 2.0 missed it in three attempts:

============================================  =====  ======  ========================
attempt                                       cells  µm²     setup / hold, flow
============================================  =====  ======  ========================
a1, HB1 to HB4, gates lifted (the release)    3,067  210.3   +36.5 / +8.2 ps
a2, HB3 and HB4 alone                         2,945  250.9   +36.3 / +11.0 ps
a3, gates at release 1.2's lift               3,003  211.2   +28.7 / +9.6 ps
release 1.3's netlist, trial settings         2,706  188.6   +29.9 / +12.2 ps
============================================  =====  ======  ========================

a2 followed the delay per area at FF, which is highest for HB4 (35 ps for
0.102 µm²) and lowest for HB1 (13 ps for 0.058 µm²), but without HB1 and
HB2 the repair fell back to 2,055 plain buffers. a3 tested whether the
gates' high feeds load the trunk and delay the registers behind it; they
do not. The excess lies in the port-input class (1,437 buffers against
1,103), on the gated banks ``r0_data``, ``wdat_data`` and the snoop
queue. Release 2.0 took 1.75 cells an endpoint there against 1.39 in the
trial, for a smaller mean need (-10.5 ps against -14.4 ps without the
buffers), so the count follows each layout's placement and tree rather
than the gates. Release 1.3's netlist, with release 1.2's function,
placed afresh with the trial's settings, lands between the two. The goal
stays open in ``signoff/pending`` with the best figure, and the count
and area are still 21% and 39% below release 1.2's.

Sign-off
--------

``signoff run signoff/home_agent_7200_b0.toml --record`` on the layout of
commit ``de9c09b``'s scripts (run 15d)::

  PASS  frozen       4 of 4 items passed, 342 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       5 of 5 items passed, 202 s
  SIGNOFF PASS home_agent_7200_b0: 30 passed; not applicable: antenna, rebuilt, levels, record

The run before it, without ``--record``, gave the same figures and failed
only ``record`` (no row yet). Its peak memory was 25.9 GB, which sets
``make signoff``'s order (one sign-off run at a time).

==========================================  =============  =============
figure                                      release 1.2    release 2.0
==========================================  =============  =============
setup slack, func, SS                       +47.4 ps       +44.1 ps
setup slack, shift, SS                      +745.6 ps      +772.2 ps
hold slack, FF (both modes)                 +9.3 ps        +9.0 ps
hold slack, func, SS                        +18.9 ps       +31.8 ps
clock skew, port register skew              40.2, 26.4 ps  27.5, 17.0 ps
logic cells, routed                         73,073         70,390
cell area                                   10,701.1 µm²   10,426.7 µm²
wire length                                 709,607 µm     690,067 µm
static drop, worst rail, nominal bumps      2.31%          1.27%
SLVT share                                  3.5%           2.7%
coverage, lines and branches                99.82, 99.76%  99.82, 99.76%
mutants, all and control                    93.3, 95.0%    93.3, 95.0%
==========================================  =============  =============

The three goals of the configuration pass: power 47.21 mW (at most 60),
70,390 logic cells (below 73,073) and 10,426.7 µm² (below 10,701.1). The
``frozen`` check finds ports, pins, pin order and outline equal to release
1.2's routed DEF. The checker proves the routed netlist equal to release
2.0's sources (``make b0-equiv-final``, EQUIVALENT, 8 boxes compared at
their pins). ``make b0-checks`` passes: 18 chains shifted with 13,632
flops (62 spare flops), the four-state check, SLVT 2.7%, the port
registers, two rclk flops on every ring bit, the 80-entry run, M6 19.1%
and M7 29.7% of the tracks, and 62 spare groups on release 1.2's grid
points with release 1.2's cells. The hold-cell bound reads open, as
listed.

Clean checkout
--------------

``make signoff`` on a clean clone of commit ``de9c09b`` with an empty
build folder, with nothing else on the machine (run 15e), built the five
layouts, each byte for byte equal to the working ones (release 1.3's
start equal to its fingerprint), then ran the five sign-off runs one at
a time with each level's own checks beside the next run. It exited 0
after 13,710 s (3 h 48 min) with a peak of 27.6 GB for its whole
process tree and 24.5 GB in the build folder
(``build/signoff-usage.txt``):

=======================  ========  ==========  ============================================
part                     time      peak        verdict
=======================  ========  ==========  ============================================
release 1.0 sign-off     2,247 s   25.8 GB     SIGNOFF PASS home_agent: 29 passed
release 1.0 checks       384 s     1.8 GB      pass
release 1.1 sign-off     1,881 s   26.3 GB     SIGNOFF PASS home_agent_eco: 30 passed
release 1.1 checks       1,205 s   5.6 GB      pass (equivalence, checks, bump offset)
release 1.2 sign-off     2,343 s   23.3 GB     SIGNOFF PASS home_agent_7200: 30 passed
release 1.2 checks       1,279 s   6.7 GB      pass
release 1.3 sign-off     2,406 s   25.6 GB     SIGNOFF PASS home_agent_7200_eco: 31 passed
release 1.3 checks       1,371 s   7.0 GB      pass
release 2.0 sign-off     2,453 s   25.6 GB     SIGNOFF PASS home_agent_7200_b0: 30 passed
release 2.0 checks       1,349 s   7.1 GB      pass, the hold-cell bound open as listed
=======================  ========  ==========  ============================================

A sign-off run peaks at 23 to 26 GB, so two side by side would pass the
machine's 47 GB, which is how two runs of run 14's ``make signoff`` were
lost. Releases 1.0 to 1.3 stayed within their records. Release 2.0's
run wrote its record again. Its checks gave the lockstep's 12 runs equal
(10,469,178 comparisons), the routed netlist equal to its sources, and a
drop of 1.43% (10.0 mV) on the worse rail at the worst bump offset.

Release run, views and CI
-------------------------

- ``signoff run signoff/home_agent_7200_b0.toml --release`` on the same
  layout in the working checkout (its DEF byte for byte the clean
  checkout's), run 15f: ``SIGNOFF PASS home_agent_7200_b0: 31 passed; not applicable: antenna, rebuilt, levels``.
- Release 2.0's views (``make view-files`` with release 2.0's folders,
  run 15g): 36 files in ``build/views-7200-b0``, LEF, five Liberty views
  and three SPEF read back (pass), port arcs against the block at every
  port: PASS, largest difference -2.56 ps (pessimistic, ``mc_wdat_ready``
  in shift at SS), largest optimism +0.01 ps.
- CI on a clean clone of ``1cb905b`` (the scripts of ``de9c09b``) with an
  empty HOME: ``ci: 18 passed, 0 failed of 18 steps in 1183 s``, beside
  the release run, the views and the DRC draws.
- DRC draws (run 15h): four draws of 52 windows (the recorded run's and seeds 11 to 13, ``make b0-drc-draws``) found no violation each and drew 150 of the 260 windows together (57.7%); 32 of the 110 never drawn lie on the register-file row (``runs/drc_windows_7200_b0.csv``).

Power by class
--------------

Sign-off's power on the workload at 900 MHz, in mW. The register files
include the specification's 2 mW a macro, and their view is typical
only, so these figures are estimates:

======================  ===========  ===========
class                   release 1.2  release 2.0
======================  ===========  ===========
clock network           4.92         4.94
registers               9.88         9.87
logic                   4.35         3.68
register files          55.95        28.72
all                     75.11        47.21
leakage, of all         1.09         1.08
======================  ===========  ===========

The register files fall by 27.2 mW, as the plan's duties give. The gated
clock nets toggle at their own rate in sign-off's activity
(``scripts/macro_activity.py``): every macro clock net of release 1.2 at
1.80e9 transitions a second, uclk's rate, and in release 2.0 the
read-return write nets at 45.8% of it, the read-return read nets at
36.3% and the write-data nets at 18.2%. The eight gates and their
buffers add less than the logic's own change (-0.67 mW).

Not run or open
---------------

- The hold-cell bound (above).
- The checker's direct proof against release 1.3's sources, replaced by
  the lockstep simulation, which runs in the simulator only and not in
  sign-off's Verilator bench.
- The register files' view is typical only, so every power figure that
  includes them is an estimate.
