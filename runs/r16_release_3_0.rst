Run 16: release 3.0, the 80-entry derivative for long memory round trips
========================================================================

Release 3.0 (``home_agent_e80``, ``signoff/home_agent_e80.toml``) is
release 2.0's function at N_ENTRIES = 80 with a 96-line read-return
buffer, at 800 MHz, in a slot of its own. Its sources are release 2.0's
patched copy with ``e80/rtl.patch``, and its layout is built by the
block's stages with ``flow/settings_e80.tcl`` and
``flow/floorplan_e80.tcl`` in ``build/e80`` (targets in ``e80/e80.mk``
and ``e80/verify.mk``).

Sources and bench
-----------------

- ``e80/rtl.patch`` sets N_ENTRIES to 80 and RR_SLOTS to 96, widens every
  slot field to 7 bits, and gives ``data_buffers.sv`` a second bank: one
  ``sram_1r1w_64x64`` (``fakeregfile_64x64``) per slice for slots 64 to 95,
  with its own read and write gates for each pair of slices, a 96-slot
  free list and a read mux on the bank of the last read. The ID reads
  ``0x48410250``.
- The bench is release 1.3's with four lines changed in copies
  (``e80/bench_lines.txt``, applied and checked by
  ``scripts/bench_copy.py`` in every ``make e80-src``), and the cases are
  written again by the copy's generator. ``make e80-bench-copy-test``
  changes a fifth line (WB_RESERVE at ``tb/ha_bench_pkg.sv:15``) and the
  check fails: "tb/ha_bench_pkg.sv:15 differs from the base and is not
  listed".
- The macro models of both sizes check the clock gates
  (``tb/ha_gate_check.sv``, ``tb/ha_gate_check_64x64.sv``).
- Sign-off's bench takes twelve runs at most and release 1.3's bench has
  twelve, so the design check failed with the deep run as a thirteenth
  ("bench/runs: 13 runs (at most 12)"). The deep run is a further bench
  of the same top and files (``[[extra_bench]]``), which coverage and
  mutants count, and ``make e80-deep`` runs it on a netlist.
- Four faults seeded by hand in the second bank's lines
  (``scripts/faults_e80.py``, ``tests/cases/faults_e80``): the bank select
  inverted, the second bank's read gates shut, its write enable dropped,
  the slot from the free list cut to 6 bits. Only ``+test=full`` fills the
  buffer past slot 63, so it catches the last three alone; the first is
  also caught by the directed, workload and WbOtoI runs
  (``make e80-fault-runs``).

Trial synthesis
---------------

The level's first synthesis at SS (``make e80-synth``, commit
``8a05e2b``) gave 86,362 cells, 18,959 registers and 12,418.9 µm² of
cells, with 3,118.8 µm² of macros, 3.2% SLVT and synthesis's own WNS of
-499.9 ps before placement and repair (an INVx1 driving 81 loads with a
1 ns slew on the C2 pick, which placement's repair buffers). The plan's
trial at 80 entries had 83,783 cells and 12,086 µm². A second synthesis
with the units kept as modules (``make e80-synth-units``, 91,672 cells in
all) gives the share of each unit:

=================  =======  ==========  =========
unit               cells    cell area   registers
=================  =======  ==========  =========
tracker            46,232   6,279 µm²   9,862
snoop_unit         15,879   2,097 µm²   2,800
completion         8,535    1,141 µm²   1,429
data_buffers       7,696    1,048 µm²   1,647
mem_cmd            4,727    691 µm²     1,385
dir_resolver       3,749    515 µm²     178
cfg_regs           2,016    277 µm²     456
ring_feedthrough   1,288    216 µm²     642
fab_ingress        1,174    194 µm²     548
=================  =======  ==========  =========

``data_buffers``'s area leaves out its twelve macros. The CAM path
(request address to ``u_tracker.c1_hit``) is 18 levels with +224.8 ps at
SS on the first placement, with placement's parasitics and ideal clocks
(``make e80-paths``), and the match to ``c1_prev`` +175.4 ps.

Throughput
----------

The first bench run at 80 entries with 96 slots gave 0.4899 lines per
cycle on reads alone at 128 cycles, on every seed, and 0.5000 (0.4998 on
seed 4) with WbOtoI. Reads alone kept 68.1 credits in use on average and
70 at most, and 69.8 entries on average and 72 at most: the entries bind.
The time from a read's acceptance to the acceptance that reuses its
entry, measured with a monitor on the reads-alone run, was 147.0 cycles
against the 144 that 72 entries allow. ``doc/plan.rst`` gives the stages.
Three causes were changed in turn, each on top of the one before:

=========  ==========================================  ========  ========  =========
attempt    change                                      reuse     reads     WbOtoI,
                                                       cycles    alone     workload
=========  ==========================================  ========  ========  =========
first run  none                                        147.0     0.4899    0.4998+
1          no command-register claim by a RdShared     146.0     0.4933    0.4998+
           from a sharer
2          1, and a read retiring this cycle frees a   145.0     0.4965    0.4998+
           read place for the ready
3          2, and a line resolved in R3 joins the      144.0     0.5000    0.5000
           read-data pick at once
=========  ==========================================  ========  ========  =========

Figures are the lowest of seeds 1 to 8; "0.4998+" means the lowest seed
read 0.4998 to 0.4999 and the others 0.5000. Attempt 1 loses a third of
its gain to reads now reaching memory in pairs. Attempt 3 went into
``e80/rtl.patch`` (commit ``b85a02c``, the level's RTL freeze), and the
bench's 13 runs pass on it with simulator seeds 1 to 3, the directed,
chains, full and both random runs with seeds 4 to 8 too. Attempt 3 moves
the entry's free one cycle earlier against the read return. The
pipeline model lets a finished head retire at any cycle after R3, so it
already holds that and needed no change; it was run again for this
release: 28,793 states, no error. After the change (``make e80-throughput``, ``runs/throughput_e80.csv``):

=================  ============  ===================  ===================
run, 128 cycles    lines, s1-8   credits mean / max   entries mean / max
=================  ============  ===================  ===================
reads alone        0.5000        68.75 / 69           70.25 / 71
reads with WbOtoI  0.5000        61.1 to 62.3 / 77    78.7 / 80
=================  ============  ===================  ===================

The round-trip sweep at 80 entries (``make e80-round-trips``, 40 to 160
cycles, seeds 1 to 8, ``runs/round_trips_e80.rst``) holds 0.499 on reads
alone up to 128 cycles and with WbOtoI up to 152. At 129 cycles reads
alone give 0.4965, so 128 is the edge that the derivation gives.

Floorplan and first placement
-----------------------------

The outline comes from the first synthesis (``doc/plan.rst``): 4,309
sites by 539 rows, die 237.0 x 149.9 µm (35,515 µm², ceiling 35,810).
The first placement (bank-major row, original RTL) met setup at SS with
+33.0 ps on placement's estimate, at 53.6% utilization, and the
floorplan check passed (28 items). The worst paths by group on the
second placement at SS (``make e80-paths``):

==============  =========  =============================================
group           slack      worst end
==============  =========  =============================================
CAM             +224.8 ps  ``u_tracker.c1_hit``
C2 issue        +97.3 ps   ``u_tracker.c3_entry[2]``
resolve pick    +81.9 ps   ``u_tracker.resolve_entry[3]``
rr credit       +112.3 ps  ``u_tracker.rr_credit[7]``
snoop unit      +110.4 ps  ``u_snoop_unit.pick_index[0]``
completion      +115.3 ps  ``u_completion.fjob_after[76]``
ingress         +122.4 ps  ``u_fab_ingress.ready_rd_q`` from ``fab_req_valid``
data buffers    +119.2 ps  ``u_data_buffers.rdat_ready_q``
slot free list  +380.1 ps  ``u_data_buffers.rr_pick[94]``
ring            +306.4 ps  ``u_ring_feedthrough.stage1_data[34]``
==============  =========  =============================================

Routing decided the row. Global routing at the placement stage (layer
adjustment 0.25) and at the route stage gave:

===============================================  ========  ===========  =============
row                                              5_groute  route stage  detail route
                                                 markers   markers
===============================================  ========  ===========  =============
banks in pairs of their own, bank-major          255       12           not run
banks in pairs of their own, slice pairs side    212       5            not run
by side
the same, M4 to M7 reserve 0.05 (trial)          n/a       2            23 violations
the same, M2 and M4 closed in the die margin     n/a       11           not run
under the macros (trial)
both banks of a slice in one pair (release)      n/a       0            0 violations
===============================================  ========  ===========  =============

The markers sat in the die margin under the macros, at the channel
edges (x 73, 90.6 and 117.4 µm), and 47 of the nets there were the
second bank's read data on their way to the read mux in the first bank's
channel. Lower reserves moved the knot onto the macros (the router named
``g_macro[1].u_rr``), and closing the margin moved it elsewhere. With a
slice's two banks in one pair, its read mux and write fan-out stay in
the pair's channel, and the read-return gates drive macros in two
neighbouring pairs (``macro_gate_span`` 40 µm in the tree stage's check).

Clock tree, routing and closure
-------------------------------

The release layout (commit ``b85a02c``'s RTL, ``make e80-final``) met
setup after the tree with +3.8 ps (``u_fab_ingress.ready_wdat_q``) and
hold with +14.3 ps at FF, routed with no global-route marker and no
router violation in six rounds, and the ECO stage found nothing to
mend (setup +32.2 ps, hold +12.9 ps by the flow's extraction). Cells by
stage (``scripts/instance_counts.py``, logic cells without taps, fill and
macros):

=====================================  =======  =====  =====  =====  ======
stage                                  logic    tree   hold   ports  repair
=====================================  =======  =====  =====  =====  ======
synthesis                              86,339   0      0      0      0
placed, chains stitched, repaired      100,769  0      6      2,294  11,601
clock tree and its repair              104,902  1,870  2,248  2,294  11,688
routed and final                       106,802  1,870  4,216  2,294  11,811
=====================================  =======  =====  =====  =====  ======

The placed count holds the 86 spare groups (946 cells). Port registers
at SS sit within 24.0 ps of the tree's mean of 373.4 ps (limit 30 ps),
SLVT is 1.3% of the logic cells, and M6 and M7 carry 18.9% and 28.7%
of their tracks under supply wires.

The deep run passes on the synthesized and routed netlists
(``make e80-deep``: 71 reads and 8 WbOtoI held entries together, 72
RspIWb, all done), and the project's checks pass on the routed layout
(``make e80-checks``): 18 chains shifted (19,045 flops, 86 spare flops),
the four-state run (648 cycles, no unknown output), SLVT, port
registers, feed-through (321 bits, two rclk flops each), grid shares,
86 spare groups and the pin order against release 1.0's floorplan.

The closure report of the routed layout (``make closure-report`` with
release 3.0's folders, one corner a session) puts the 4,216 hold
buffers at the port-input registers (1,501, 35.6%), the scan inputs in
shift (1,133), other register inputs (1,110), the register-file inputs
(275) and the rest (197). The register files are clocked at 307 to
317 ps at SS for the read-return banks and 169 to 172 ps for the
write-data buffer, against a mean of 373.4 ps at the registers, and
their inputs keep 15.5 ps or more of hold at FF and 134.2 ps or more
of setup at SS. The report's own drop map, at 0.63 V and the run's 59.28 mW
spread by the cells' share, reads 18.3 mV (2.91%) at write-data register
file 2; it is the project's breakdown by layer (M5 to M7 carry 61 to 80%
of the drop), not sign-off's figure, which is 1.22% at 0.7 V.

Sign-off
--------

Run 16a, the first whole run on the release layout (scripts of
``9b84dd3``), gave ``SIGNOFF FAIL home_agent_e80: 25 passed; failed:
clocks, sdc, constrained, exceptions``. All four came from one SDC audit
session that had not finished after 60 minutes (patience 3): it takes
about 1.6 s a port on this layout, whose 453,559 pins are 1.5 times
release 2.0's. The configuration now sets patience 6. CI's early run
then found the second fault, which the whole run had not reached: the
SDC derated the 64x64 register file by the cells' 5% where a typical-only
view needs 10% ("derated 5%, with a typical view only"). The derate of
the second bank now stands in ``constraints/home_agent_e80.sdc``, read
after the block's SDC at every stage and in sign-off's modes. The layout
came out byte for byte as before, because the flow already derated both
macros by ``macro_derate``. Run 16a also showed two surviving control
mutants, answered in the next section, and these figures:

=====================================  ==============
figure                                 run 16a
=====================================  ==============
power on the workload                  59.28 mW
setup slack, SS                        +39.0 ps
hold slack                             +12.4 ps
die area                               35,515 µm²
static drop, nominal bumps             1.22% each rail
peak memory of the run                 23.0 GB
wall time                              98 minutes
=====================================  ==============

Run 16b, the whole run with both mended (commit ``5331bbb``,
``signoff run signoff/home_agent_e80.toml --record``), gave::

  PASS  sdc          21 of 21 items passed, 7173 s
  PASS  faults       4 of 4 items passed, 291 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS home_agent_e80: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

in 7,487 s (2 h 5 min) with a peak of 25.0 GB, its figures equal to run
16a's: 59.28 mW, setup +39.0 ps at SS, hold +12.4 ps, die 35,515 µm²,
goals 0.5, 0.5 and 0.5 lines per cycle. The SDC audit took 84 minutes
of the 120 that patience 6 gives. Its sign-off DRC drew 72 of the die's
360 windows with no violation; further draws (``make e80-drc-draws``)
were started and stopped, because the audit ran slower beside them
and its time-out was near, and are not done. CI on a clean clone of ``5331bbb`` beside
this run: ``ci: 22 passed, 0 failed of 22 steps in 1752 s``. The drop at
the worst bump offset of the rule (``make e80-bump-offset-ir``, sign-off's
ir check alone on the moved feed points) is VDD 1.34% (9.4 mV) and VSS
1.41% (9.9 mV).

Surviving mutants
-----------------

Sign-off's draw on the derivative's sources caught 100% of all mutants
and 90.0% of the control mutants, above the bars, with two survivors:

- 96: ``u_ureset_sync.stage2`` stuck at 0 in ``if (rst)`` of
  ``u_data_buffers.fab_lock_w``. The lock holds ``fab_rdat`` for the
  second beat of a line. It starts at 0 in the runs that judge mutants,
  and no run resets the block with a line half sent, so a lost reset of
  it shows nowhere. The earlier releases keep a survivor of this kind.
- 109: ``(retire_candidates & entry_wb) == '0`` stuck at 0 in
  ``u_fab_ingress.retire_read_next``, the lifetime change's second part.
  With it, reads alone fall to 0.4965 and every run still passes, since
  the bench prints the rate and does not bound it. ``make
  e80-throughput`` now fails below 0.499, and ``make
  e80-throughput-test`` shows it catching exactly this change in a copy
  (0.4965, FAIL). The rate check runs in the simulator with a monitor of
  its own, so sign-off's mutant count does not see it.

Not done in this run
--------------------

- The clean checkout's ``make signoff`` of all six levels. Release 3.0's
  sign-off run takes about 100 minutes for the SDC audit alone, so the six
  runs one at a time come to about 5.5 to 6 hours with the layouts and
  checks. The plan is to start it first in a session on an idle machine,
  as for release 2.0, and to land the records between the levels.
- ``signoff run signoff/home_agent_e80.toml --release`` and release 3.0's
  views (``make views``), which follow the clean run, and further DRC
  draws (``make e80-drc-draws``).
- The comparison of release 1.1 with release 3.0, which needs release
  1.1's sign-off report from that run (``scripts/compare_runs.py``).
- The round-trip figures are the simulator's with the bench's seed at 1
  in the sweep, and seeds 1 to 8 at 128 cycles.
