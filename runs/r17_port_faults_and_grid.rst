Run 17: two port faults mended and the grid's track share counted to the kit's rules
====================================================================================

Two faults of the RTL were found at the ports, and a fault of the grid's
own check was found in the committed files. All three reach every
delivered level, so the RTL is mended once in ``rtl/``, which every
level's patched copy starts from, the grid is set again in the flow
settings, and every level is laid out again and signed off.

Faults and fixes
----------------

- ``snp_rsp_ready`` fell in the cycle after beat 0 of a snoop data
  response whenever the response queue (two beats) filled behind a memory
  beat, because the ready followed only ``count_next < 2``. Memory beats
  take the read-return buffer's write port first, so a beat 1 can wait
  there. The ready is now 1 only while the queue holds at most one beat 0
  (``rtl/snoop_unit.sv``): a response without data at the head leaves in
  the next cycle, and beat 0 of a data response keeps the other place for
  its beat 1. The trial that waits for two free places also mends it, but
  halves the rate of responses without data (2,400 RdOwn snooping three
  sharers each took 14,487 cycles against 8,753); the fix takes 8,753. A
  stream of data responses alone drains in 11,250 cycles against 9,683,
  since a beat 1 is no longer refused to let the next beat 0 in.
- A merged writeback kept its entry after its CmpWb until it became the
  chain head, since only heads retired (``rtl/tracker.sv``). The retire
  pick now takes ``done & (head | merged)``. A merged writeback inside its
  chain leaves it: the entry behind it takes its ``prev``, a request in C1
  that linked behind it is written with that ``prev``, and when it was the
  tail, the entry ahead of it becomes the tail (the CAM sees that a cycle
  early through a registered one-hot, one OR term on its path). The
  neighbours of the entry retiring in a cycle are not picked in that
  cycle, so the head, tail and ``prev`` of a pick do not change at the
  edge that registers them. Release 3.0's patch keeps its
  ``retire_read_next`` on the new candidates.
- ``scripts/grid_share.py`` took 0.032 µm beside every M6 and M7 strap.
  The stack's LEF gives both layers a spacing table (0.072 µm beside any
  wire wider than 0.033 µm), which the router keeps. The script now reads
  each layer's least width and spacing table from the LEF and fails on a
  table it cannot read. With it, the grid of run 16 and earlier took
  22.2% of M6 and 32.0% of M7 on the 800 MHz block (32.7% of M7 on the
  grade), over both limits, and 0.60 and 0.62 µm are not widths of the M7
  width table (0.032, 0.16, 0.288, 0.416, 0.544 µm).

Port tests
----------

The locked bench stays as it is. Two tests of the interface's rules stand
beside it in ``tb/rules/``, each a top of its own, and ``make
rules-<level>`` runs them on a level's sources with its macro and
clock-gate models; every level's bench target runs them first, and so
does CI.

- ``snoop_beat1_tb``: 2,400 requests to fresh lines, read returns back to
  back on ``mc_rdat_``, owners answering with RspFwdO or RspFwdI and beat
  1 offered once, in the cycle after beat 0. After every beat 0 taken on
  ``snp_rsp_``, ``mc_rdat_`` and ``fab_wdat_`` the ready must be 1 in the
  next cycle, and every line, state, snoop and memory word is checked.
- ``merged_wb_tb``: both inputs of the fault for both writeback opcodes
  and both merge paths (by search at the RspIWb, and at the writeback's
  allocation): the number of WbOtoI taken against the free entries, a
  table full of reads whose owners answer RspIWb and then write back, a
  sweep of a later request from 3 cycles before to 8 after the merged
  tail's CmpWb at six table fillings, and neighbours released together.

``make -k rules`` on a checkout of commit ``96af5d0`` with these tests,
and on this run's sources:

=======  ====================================================  ===================
level    96af5d0                                               mended
=======  ====================================================  ===================
1.0      snoop: 0 after beat 0, entry 24 (82 faults);          both TEST PASS
         merged: took 46 WbOtoI with 47 of 48 entries free
1.1      the same                                              both TEST PASS
1.2      the same                                              both TEST PASS
1.3      the same                                              both TEST PASS
2.0      the same                                              both TEST PASS
3.0      snoop: entry 55 (159 faults); merged: took 78 WbOtoI  both TEST PASS
         with 79 of 80 entries free
=======  ====================================================  ===================

Before the mend, a table full of reads whose owners write back after
their RspIWb left 80 of 96 requests open at 48 entries and 144 of 160 at
80. With the promise check off (``+no_promise_check``), the snoop test
still fails on the data: "beat 1 of the line for request 86 carries other
data". Mutants of the new logic were run by hand: the snoop test fails on
each of four (either term of the ready, either input of its beat
select); the merged test fails on every single-bit fault of the new
registers and without the C1 term of the tail hand-over tried, the line
then ends with two tails. The locked bench passes 16 of 16 on every level
before and after, with the same figures (workload 0.5, reads alone 0.27
and reads with WbOtoI 0.4641 at 48 entries, 0.4376 at 900 MHz, 0.5 and
0.5 at 80 entries), since its workloads send no snoop; ``make
e80-throughput`` gives 0.5000 on its 16 runs as before.

Grid
----

``scripts/grid_trial.tcl`` rips up the grid of a placed database, builds
it again with the straps given, and solves both rails at TT with a
uniform activity scaled to the level's sign-off power, fed at the bump
points of the new grid. Its drop is not sign-off's figure, but two trials
on the same placement compare. Each strap width is one of its layer's
width table. ``make grid-trials`` runs the trials of
``runs/trials/grid_trials.txt`` on the placed databases of this run (the
tables below); on the placements of commit ``96af5d0`` they gave the same
figures within 0.1 mV.

=================================  ======  ======  ======  ========  ========
800 MHz block, 68.9 mW             M5      M6      M7      VDD mV    VSS mV
=================================  ======  ======  ======  ========  ========
run 16's grid                      28.2%   22.2%   32.0%   18.1      19.7
M6 0.288, M7 0.544 µm              28.2%   17.4%   29.9%   21.4      22.7
the same, M5 0.312 µm (chosen)     35.4%   17.4%   29.9%   19.8      19.4
M6 0.416 µm on 6.48 µm             28.2%   18.2%   29.9%   19.5      22.6
M6 0.544 µm on 7.29 µm             28.2%   19.8%   29.9%   19.7      21.6
=================================  ======  ======  ======  ========  ========

=================================  ======  ======  ======  ========  ========
900 MHz grade, 75.1 mW             M5      M6      M7      VDD mV    VSS mV
=================================  ======  ======  ======  ========  ========
run 13's grid                      35.4%   22.2%   32.7%   18.5      18.6
M6 0.288, M7 0.544 µm              35.4%   17.4%   29.9%   22.2      21.7
the same, M5 0.408 µm              42.6%   17.4%   29.9%   20.5      21.2
M6 0.544 µm on 7.29 µm (chosen)    35.4%   19.8%   29.9%   20.4      20.6
the same, M5 0.408 µm              42.6%   19.8%   29.9%   19.0      20.2
M6 0.288, M5 0.504 µm              49.9%   17.4%   29.9%   18.9      19.7
=================================  ======  ======  ======  ========  ========

Narrowing M6 and M7 alone adds 15 to 20% to the drop, which the worst
bump offset of runs 11 and 13 (2.76% and 2.58%) would not carry. On the
800 MHz block a wider M5, which has no limit, takes it back; the grade
already had M5 at 0.312 µm, and M6 at its widest strap on a wider pitch
keeps most of its conductance within 20% of the tracks. Release 2.0
takes the grade's grid. Release 3.0 keeps release 1.0's first M5 straps
(0.216 µm), since its drop was 1.41% at the worst offset and its routing
was the tightest. The pin slots are still counted from release 1.0's
first straps, so no pin moves; on the grade, 87 M6 pins now face a strap
on their track 2.2 µm or more inside the core edge, where 85 M5 pins of
run 13 already did.

Layouts
-------

The mended sources were laid out on every level with the new grid:
release 1.0 by ``make final``, release 1.1 by its ECO on it (4 cells
added, as before), release 1.2 by ``make g7200-final``, release 2.0 by
``make b0-final`` and release 3.0 by ``make e80-final``. Release 1.3's
metal-only ECO no longer runs on the grade's new netlist: its function
finder stops at "no net computes low_three" (the index decode that the
ECO reuses is now synthesized in another form) and then finds no single
net that carries read-data bit 8 into all four response queue slots. Its
sources are therefore laid out by the grade's flow in release 1.2's slot
(``make e7200-final``), and its sign-off configuration freezes release
1.0's ports, pins, pin order and outline in place of the ECO's frozen
base and spare-cell goals. The ECO's scripts stay in the tree and build
from commit ``96af5d0``.

The flow's own figures at the routed stage (SS setup, FF hold, the
router's violations):

=========  ==============  ==============  ==========
level      setup           hold            violations
=========  ==============  ==============  ==========
1.0        +56.1 ps        +12.6 ps        0
1.2        +14.4 ps        +8.6 ps         0
1.3        +35.7 ps        +3.4 ps         0
2.0        +48.2 ps        +2.1 ps         0
3.0        +41.6 ps        +12.5 ps        0
=========  ==============  ==============  ==========

The pin slots first followed the grade's new M6 pitch, and sign-off's
``frozen`` check of the grade failed on 1,078 moved pins ("fail pins:
1078 changes: fab_rdat_agent[0] (was M4 ..., is M6 ...)"). The slots are
now counted from release 1.0's first straps by width, pitch and offset
(``pin_slot_straps``); that run was stopped and the grade, release 1.3
and release 2.0 were laid out again (the figures above are theirs), with
release 1.0's pins exactly. Release 1.0's and release 3.0's layouts came
out byte for byte the same with the new slot code, release 1.0's in a
clean clone and release 3.0's in the working folder.

Sign-off
--------

Each level's whole run with ``--record`` (17f without), at four cores
(``-j 4``), two runs side by side; a third beside them took the machine to 44 of 47 GB
and was stopped. Each level's own checks ran beside the runs.

====================  =======================================================  ========  =======
level                 verdict                                                  time      peak
====================  =======================================================  ========  =======
1.0 (17a)             SIGNOFF PASS home_agent: 28 passed                       2,288 s   16.7 GB
1.1 (17b)             SIGNOFF PASS home_agent_eco: 29 passed                   2,283 s   20.2 GB
1.2 (17c)             SIGNOFF PASS home_agent_7200: 29 passed                  2,269 s   17.6 GB
1.3 (17d)             SIGNOFF PASS home_agent_7200_eco: 30 passed              2,731 s   18.5 GB
2.0 (17e)             SIGNOFF FAIL home_agent_7200_b0: 29 passed; failed:      2,881 s   20.1 GB
                      goals
2.0 (17f)             SIGNOFF OPEN home_agent_7200_b0: 30 passed; open:        2,860 s   18.4 GB
                      goals
3.0 (17g)             SIGNOFF PASS home_agent_e80: 29 passed                   4,080 s   26.4 GB
====================  =======================================================  ========  =======

The record item is not applicable in a recording run, so each count but
17f's is one below a later run's.

Release 2.0's first run failed only its goals of run 15, fewer placed
cells and less cell area than release 1.2 had then ("fail placed_cells:
73187 (at most 73072)", "fail cell_area_um2: 10738 (at most 10701)").
The mended RTL adds about 800 cells at synthesis on every 48-entry level
(release 1.0: 57,687 to 58,465), release 2.0's hold cells rose from
3,067 to 3,813 (275.7 µm²), and release 1.2 of run 17 places 72,893
cells in 10,728 µm², so release 2.0 is above the grade that it revises
by either measure. Both goals now stand in ``signoff/pending`` with the
hold-cell bound, and run 17f is the same layout's run with them listed.
No further attempt at release 2.0's hold cells was made in run 17.

==========================  =============  =============  =============  =============  =============
figure                      1.0 / 1.1      1.2            1.3            2.0            3.0
==========================  =============  =============  =============  =============  =============
setup slack, SS             +64.5 ps       +38.5 ps       +48.0 ps       +32.3 ps       +40.2 ps
hold slack, FF              +14.0 ps       +12.1 ps       +13.6 ps       +12.2 ps       +7.2 ps
power                       68.90 mW       74.69 mW       75.21 mW       47.40 mW       58.70 mW
drop, nominal (VDD, VSS)    2.50, 2.27%    2.56, 2.44%    2.55, 2.44%    1.42, 1.45%    1.38, 1.39%
drop, worst offset          2.75, 2.72%    2.86, 2.92%    2.85, 2.91%    1.38, 1.61%    1.53, 1.58%
M6, M7 share                17.4, 29.9%    19.8, 29.9%    19.8, 29.9%    19.8, 29.9%    17.2, 29.7%
synthesized cells           58,465         58,863         58,905         59,395         88,982
SLVT                        1.5%           1.6%           1.8%           1.4%           2.9%
==========================  =============  =============  =============  =============  =============

Before run 17 the same figures were: setup +109.8 ps (1.1), +47.4 ps
(1.2), +46.2 ps (1.3), +44.1 ps (2.0), +39.0 ps (3.0); drop at the worst
offset 2.51 and 2.76% (1.1), 2.55 and 2.58% (1.2), 1.43% (2.0), 1.34 and
1.41% (3.0). The narrower M6 and M7 straps cost the grade 0.31% on VDD
and 0.34% on VSS at the worst offset, which leaves 0.08% of the 3%.

Own checks, each passing on each level: the equivalence of the routed
netlist with the level's sources (release 1.1's ECO netlist with its
patched sources), scan shift of every chain, the four-state run, SLVT,
port registers, the feed-through, the 80-entry deep run, the grid share,
spare cells, the drop at the worst bump offset; for release 2.0 the
lockstep run against release 1.3's sources and the hold-cell bound
(3,813 cells and 275.7 µm² against 2,789 and 196.5 µm², open as listed); for release 3.0 the pin order, the deep run on the routed
netlist and the throughput runs (0.5000 on all 16, ``runs/throughput_e80.csv``).

Mutants
-------

Sign-off's draw changed with the sources. Surviving now: on releases 1.0
to 2.0 ``c1_prev[1]`` stuck at 0 in ``c1_link_onehot`` (new logic, killed
by ``merged_wb_tb``), ``cur_accept`` inverted in the ``snoop_dirty``
logic, and the reset of ``fab_lock_w`` (control, listed since run 04); on
release 3.0 ``!r3_initial && r3_data_wd`` stuck at 0 in ``entry_slot``,
bit 5 of a 64x64 read address inverted, and the reset of ``fab_lock_w``.
Sign-off's own check runs the locked bench alone, so it still lists
them. Each was written as a patch of exactly the mutated line
(``tests/cases/mutants/``; the mutant tables name the entry, which a
stopped ``signoff run --only design,mutants`` showed in its
``mutated.v``), and ``make rules-mutants`` runs the rule tests on a copy
of the level with each:

========================  ================  ================================================
mutant                    caught by         failing line
========================  ================  ================================================
``retire_link_21``        ``merged_wb_tb``  writeback in entry 21, other line at offset -1:
                                            time-out, 1 of 26 requests never completed
``fab_lock_reset``        ``rdat_hold_tb``  after the reset, RdShared from a sharer got no
                                            line in 400 cycles
``e80_merged_slot_76``    ``merged_wb_tb``  RdOwn in entry 76: line got the wrong line data
``e80_bank2_read_bit5``   all three tests   beat 0 of the line for request 250 carries other
                                            data (72 faults)
``snoop_dirty_12``        none              open: the flag only adds a memory write when the
                                            directory is unchanged, and every case that sets
                                            it also changes the directory
========================  ================  ================================================

``merged_wb_tb`` first caught only 5 of the 48 single-comparator forms of
the link decode; two cases that place the writeback and the merged read
in every entry in turn now catch all 48 (and all 80 slot forms at 80
entries). Its compares and ``snoop_beat1_tb``'s were ``!=``, which let
unknown data pass, and the bank-2 mutant passed through that; they are
now ``!==``. ``rdat_hold_tb`` shows that the reset of ``fab_lock_w``,
listed as a survivor since run 04, is seen at the ports when a line is
held part-way on ``fab_rdat_`` through a uclk reset.

Not done in this run
--------------------

- The views of run 17's layouts, the ``--release`` runs, the clean
  checkout's ``make signoff``, further DRC draws, the closure reports and
  the comparison tables (``runs/grade_comparison.rst``).
- The pipeline model was not extended to a merged writeback that retires
  inside its chain.
- The plan's statement that the read-return buffer's write port
  alternates between memory and snoop data does not match the RTL, which
  gives memory beats the port first. It was found here and left as it is.
