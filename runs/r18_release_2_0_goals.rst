Run 18: release 2.0's cells and area under its goals
====================================================

Release 2.0 (``home_agent_7200_b0``) failed its goals in run 17: 73,187
placed cells against 73,072 and 10,738 µm² of cells against 10,701 µm²,
the figures of release 1.2 in run 15. Run 18 finds where the cells went
and changes release 2.0's layout stages alone. The sources, the netlist
of synthesis and the other five levels are as in run 17.

Where the cells went
--------------------

Run 15's layout of release 2.0 was rebuilt from commit ``96af5d0`` in a
worktree of its own and came out as recorded (70,390 cells,
10,426.7 µm²). Its cells and run 17's were sorted by class from the
routed DEF (the names that each stage gives its cells):

================  =================  =================
class             run 15             run 17
================  =================  =================
logic             57,929 / 9,439.3   59,577 / 9,628.0
hold cells        2,482 / 174.3      3,234 / 237.0
clock buffers     938 / 204.5        1,190 / 246.0
rebuffering       5,544 / 352.0      5,689 / 366.6
ties              583 / 25.5         583 / 25.5
================  =================  =================

(cells / µm²). Synthesis grew by 1,527 cells with the mended RTL (57,868
to 59,395; the tracker's path from C1's opcode to C3's entry is now
−221 ps at synthesis's estimate against −149 ps). The rest came from
the layout: the setup repair after the clock tree resized 16,806 cells
and rebuilt 659 cones on the whole block, and 511 of the ties were one a
pin for the register files' tied write-mask pins.

Trials
------

Each trial was release 2.0's layout from the same netlist with one
change to its settings, read at the routed stage (cells, µm²):

==========================================================  =================
trial                                                       cells / µm²
==========================================================  =================
tied pins share a tie in runs of at most 24 along the edge  73,289 / 10,755.9
the same, no pin swap in the repair after the tree          72,745 / 10,733.1
the same, repair after the tree on failing paths alone      72,708 / 10,668.1
the same, power recovery at 25 ps after the tree            72,686 / 10,705.9
==========================================================  =================

Ties alone cut 488 cells, but the repair after the tree then rebuilt
2,734 cones and added 1,098 logic cells. Repair on the failing paths
alone keeps the logic of placement and ends with the least area; power
recovery rebuilt 867 cones for more area. Run 18 takes the third
(``flow/macro_ties.tcl``, ``macro_tie_runs`` and
``tree_repair_failing_only`` in ``flow/settings_b0.tcl``; both are off
in ``flow/settings.tcl``, so no other level changes).

A quick sign-off run (``--only slack,electrical``) on the third trial
gave setup +43.97 ps and failed hold in shift mode at FF by −0.592 ps
at ``fab_wdat_data[197]`` into ``u_fab_ingress.wdat_data[197]``. The
flow's ECO read +9.7 ps there in its layout mode. It reads the SDC
before the routed parasitics, so its port budgets take the estimate's
mean arrival; read again over the routed parasitics in sign-off's func
and shift modes, the same path gave +2.1 ps. The ECO now reads the SDC
again in each mode of ``eco_hold_modes`` (``func`` and ``shift`` on
release 2.0, none elsewhere) over the routed parasitics and repairs in
that mode the ends under ``eco_mode_hold_margin`` (5 ps). Repairing all
ends under the margin added 483 cells (73,191 / 10,691.1); repairing
the missed ones alone added one hold buffer and rerouted two nets:
72,709 / 10,668.2, with the flow's hold at +6.4 ps in both modes.

Release 2.0's layout of run 18, by class (cells / µm²): logic
59,747 / 9,624.6, rebuffering 5,721 / 350.3, hold 3,134 / 230.5, clock
buffers 1,098 / 224.2 (1,045 in the tree, macro latency 279 to
295 ps), input 1,244 / 89.1, output 1,050 / 76.5, spare 620 / 68.7,
ties 95 / 4.2. The repair after the tree resized 14 cells; the route
stage's repair 5.

The same code was run on the other levels: releases 1.0, 1.1, 1.2, 1.3
and 3.0 gave final DEFs byte for byte equal to run 17's (sha256 of
each), and their ECOs found nothing to repair, so the mode reads, which
run on release 2.0 alone, leave them as they are.

Sign-off
--------

``make b0-signoff`` (``--record``, four cores), on the layout above:

- First run, with the two goals still listed in ``signoff/pending``:
  ``SIGNOFF FAIL home_agent_7200_b0: 29 passed; failed: goals``. Both
  goals passed, and sign-off fails an item that passes under a pending
  row until the row is removed. Setup +43.97 ps (SS), hold +3.03 ps
  (FF), power 47.035 mW, cell area 10,668 µm², SLVT 2.5%, DRC 52
  windows, drop pass, mutants with the same three survivors.
- The two rows removed, the machine was replaced between sessions, the
  layout was built again from the committed files (the flow's figures
  equal to the first build's: setup 41.1 ps, hold 6.4 ps in both modes
  after the ECO, two nets rerouted, 703,870 µm of wire) and the run
  repeated (18b). It failed ``frozen`` alone, since release 1.2's routed
  DEF, which that check reads, was still being built in the fresh build
  folder; ``make b0-signoff`` now builds it first.
- Run 18c, the recorded run with both fixed (commit ``b6083e7``):
  ``SIGNOFF PASS home_agent_7200_b0: 30 passed; not applicable: antenna,
  rebuilt, levels, record``, its SDC audit ending at 2,044 s; the
  figures it wrote to ``runs/signoff.csv`` equal 18a's. Its peak memory
  was not logged. The own checks that ``make b0-signoff`` runs after it
  are those of 18b on the same layout, listed below.

- Run 18d, the drop alone (``signoff run ... --only ir``, four cores,
  its own output folders) on run 18's layout, built again from commit
  ``dae6ad7`` on a replaced machine (flow figures again setup 41.1 ps,
  hold 6.4 ps in both modes, two nets rerouted; 59,395 synthesized
  cells): nominal bumps VDD 1.4166%, VSS 1.4523% (512 s); the worst
  bump offset of the rule VDD 1.3806%, VSS 1.6089% (588 s), with the
  feed points that ``scripts/bump_offset.py`` wrote, equal to the
  committed ones. Both ``ir: 2 of 2 items passed``, verdict ``SIGNOFF
  PARTIAL``, as ``--only`` gives. Not recorded.

Own checks of runs 18a and 18b, each passing but the hold bound: the
equivalence of the routed netlist with release 2.0's sources, the
lockstep run against release 1.3 (12 of 12 runs, 147,040 uclk and
163,507 rclk cycles, 10,558,598 comparisons, all equal), the scan shift
of all 18 chains, the four-state check, the feed-through, the grid share
(M6 19.8%, M7 29.9%), the spare cells at release 1.2's places, and the
drop at the worst bump offset. The hold-cell bound stays open: 3,586
cells and 259.9 µm² against 2,789 and 196.5 µm².

The hold slack at sign-off fell from +12.2 ps (run 17) to +3.0 ps: the
ECO now holds 5 ps in the flow's mode reads, and its figure lies about
2.7 ps above sign-off's on the port paths.

Not done in this run
--------------------

- Trials of a larger ECO hold margin (10 and 12 ps) were started and
  lost with the machine; not run again.
- The other levels keep one tie a pin and the whole-block repair after
  the tree; their layouts were not changed.
- The flow's ECO on the other levels still reads the SDC before the
  routed parasitics.
- The views, the ``--release`` run, DRC draws and the clean checkout's
  ``make signoff`` were not run on release 2.0's new layout.
