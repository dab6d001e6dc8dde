Runs
====

Every run that decided something, in order. WNS and TNS are setup at the
slow corner (SS) on uclk, hold is the worst hold slack at the fast
corner (FF). Overflow is the number of gcell edges over the adjusted
capacity at global route. Area is the cell area, or utilization of the
core where noted.

===  ============================  ========  ============  =========  ======  =========  ==========  ===  ==============
run  what                          commit    stage         WNS        TNS     hold       overflow    DRC  area
===  ============================  ========  ============  =========  ======  =========  ==========  ===  ==============
01   trial synthesis, 48/64/80     ea2705e   synthesis     -168 ps*   n/a     n/a        n/a         n/a  8,253 µm² (48)
02   first placement, 64 entries   partial   global route  +95.1 ps   0       not run    44, 1 each  n/a  52.4% util.
03   placement, 48 entries         cf52675   global route  +65.7 ps   0       not run    19, 1 each  n/a  52.7% util.
04   mutants and coverage          7ce48a1   bench         n/a        n/a     n/a        n/a         n/a  n/a
05   first routed pass, stale      partial   sign-off      +145 ps    0       -5.8 ps**  0           0    65% util.
06   routed, 48 entries            16cf022   sign-off      +58.8 ps   0       +12.2 ps   1, 1 each   0    60.4% util.
07   recorded sign-off, run 06     4671564   SIGNOFF PASS  +58.8 ps   0       +12.2 ps   1, 1 each   0    60.4% util.
07b  make signoff, clean checkout  4671564   SIGNOFF PASS  +58.8 ps   0       +12.2 ps   1, 1 each   0    60.4% util.
08a  review fixes, layout 1        06c04d9   sign-off      +53.8 ps   0       +9.7 ps    1 marker    0    11,618 µm²
08b  port nets held                046b99d   SIGNOFF PASS  +96.4 ps   0       +3.7 ps    0           0    11,700 µm²
08c  clocks propagated after CTS   bf33638   SIGNOFF PASS  +52.5 ps   0       +10.5 ps   0           0    10,822 µm²
08d  make signoff, clean checkout  bf33638   SIGNOFF PASS  +52.5 ps   0       +10.5 ps   0           0    10,822 µm²
09a  closure trials t1-t8, s20     partial   routed, flow  +7-+107    0       +1-+13     0           0    n/a
09b  restitched chains, first run  0f42530   sign-off      +109.8 ps  0       +10.0 ps   0           0    FAIL (equiv)
09c  closure margins, recorded     c52a545   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
09d  make signoff, clean checkout  7d177c8   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
10a  release 1.0, make signoff     7e1ae45   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
10b  release 1.0, --release run    7e1ae45   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
11a  release 1.1 ECO, recorded     b2bd7c6   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
11b  make signoff, 1.0 and ECO     a676415   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
11c  release 1.1, --release run    a676415   SIGNOFF PASS  +109.8 ps  0       +10.0 ps   0           0    10,538 µm²
12a  DRC draws, seeds 11 to 14     b2bd7c6   drc only      n/a        n/a     n/a        n/a         0    n/a
12b  drop at bump offsets          c49a2a5   ir only       n/a        n/a     n/a        n/a         n/a  n/a
13a  grade 7200, first trial t1    616b1c0   sign-off      +58.6 ps   0       +12.6 ps   0           0    FAIL (frozen)
13b  grade 7200, trials t2 to t9   partial   routed, flow  +4-+55     0       +11-+14    0           n/a  n/a
13c  grade 7200, t7 recorded       3a62094   SIGNOFF PASS  +39.4 ps   0       +6.4 ps    0           0    10,679 µm²
13d  grade 7200, t9 recorded       934884b   SIGNOFF PASS  +47.4 ps   0       +9.3 ps    0           0    10,701 µm²
13e  make signoff, three levels    934884b   SIGNOFF PASS  +47.4 ps   0       +9.3 ps    0           0    10,701 µm²
13f  grade 7200, --release run     934884b   SIGNOFF PASS  +47.4 ps   0       +9.3 ps    0           0    10,701 µm²
13g  grade 7200, DRC draws         934884b   drc only      n/a        n/a     n/a        n/a         0    n/a
13h  grade 7200, bump offset       934884b   ir only       n/a        n/a     n/a        n/a         n/a  n/a
14a  release 1.3 ECO, trial t1     partial   ECO stage     -64.1 ps   -224.5  +14.0 ps   0           0    n/a
14b  ECO trial t2                  partial   ECO stage     +34.8 ps   0       +14.0 ps   0           0    FAIL (equiv)
14c  ECO trial t3                  partial   sign-off      n/a        n/a     n/a        0           0    FAIL (slew)
14d  ECO t4, recorded              partial   sign-off      +46.2 ps   0       +9.9 ps    0           0    FAIL (faults)
14e  ECO t4, faults alone          partial   faults only   n/a        n/a     n/a        n/a         n/a  9 of 9 caught
14f  make signoff, four levels     213d4d9   SIGNOFF PASS  +46.2 ps   0       +9.9 ps    0           0    10,701 µm²
14g  release 1.3, --release run    213d4d9   SIGNOFF PASS  +46.2 ps   0       +9.9 ps    0           0    10,701 µm²
14h  release 1.3, DRC draws        213d4d9   drc only      n/a        n/a     n/a        n/a         0    n/a
15a  hold-cell trial, 1.2 netlist  fbc75ee   routed, flow  +35.6 ps   0       +14.3 ps   0           0    10,503 µm²
15b  2.0 clock-tree trials t1-t3   partial   tree stage    +6-+29     0       +14.1 ps   n/a         n/a  n/a
15c  2.0 hold attempts a2, a3      partial   routed, flow  +29-+36    0       +10-+11    0           0    n/a
15d  release 2.0, recorded         de9c09b   SIGNOFF PASS  +44.1 ps   0       +9.0 ps    0           0    10,427 µm²
15e  make signoff, five levels     de9c09b   SIGNOFF PASS  +44.1 ps   0       +9.0 ps    0           0    10,427 µm²
15f  release 2.0, --release run    de9c09b   SIGNOFF PASS  +44.1 ps   0       +9.0 ps    0           0    10,427 µm²
15g  release 2.0, views            de9c09b   views         n/a        n/a     n/a        n/a         n/a  n/a
15h  release 2.0, DRC draws        de9c09b   drc only      n/a        n/a     n/a        n/a         0    n/a
16   3.0 trial synthesis           8a05e2b   synthesis     -500 ps*   n/a     n/a        n/a         n/a  12,419 µm²
16t  3.0 row trials, four layouts  partial   route stage   +13.9-+24  0       +12-+15    2 to 12     23   n/a
16a  release 3.0, first whole run  9b84dd3   SIGNOFF FAIL  +39.0 ps   0       +12.4 ps   0           0    15,576 µm²
16b  release 3.0, recorded         5331bbb   SIGNOFF PASS  +39.0 ps   0       +12.4 ps   0           0    15,576 µm²
17a  1.0, mended RTL, new grid     67413dc   SIGNOFF PASS  +64.5 ps   0       +14.0 ps   1, 1 each   0    10,792 µm²
17b  1.1, ECO on 17a               67413dc   SIGNOFF PASS  +64.4 ps   0       +14.0 ps   1, 1 each   0    10,792 µm²
17c  1.2, mended RTL, new grid     67413dc   SIGNOFF PASS  +38.5 ps   0       +12.1 ps   1, 1 each   0    10,728 µm²
17d  1.3, laid out in full         67413dc   SIGNOFF PASS  +48.0 ps   0       +13.6 ps   1, 1 each   0    10,818 µm²
17e  2.0, first run, goals         67413dc   SIGNOFF FAIL  +32.3 ps   0       +12.2 ps   2, 1 each   0    10,738 µm²
17f  2.0, goals listed             67413dc   SIGNOFF OPEN  +32.3 ps   0       +12.2 ps   2, 1 each   0    10,738 µm²
17g  3.0, mended RTL, new grid     67413dc   SIGNOFF PASS  +40.2 ps   0       +7.2 ps    1, 1 each   0    15,865 µm²
18a  2.0, ties, repair, ECO modes  dc644da   SIGNOFF FAIL  +44.0 ps   0       +3.0 ps    1, 1 each   0    10,668 µm²
18b  2.0, new machine, rows gone   0ec9640   SIGNOFF FAIL  n/a        n/a     n/a        1, 1 each   0    10,668 µm²
18c  2.0, recorded                 b6083e7   SIGNOFF PASS  +44.0 ps   0       +3.0 ps    1, 1 each   0    10,668 µm²
18d  2.0, drop alone (ir)          dae6ad7   ir: PASS      n/a        n/a     n/a        1, 1 each   0    10,668 µm²
===  ============================  ========  ============  =========  ======  =========  ==========  ===  ==============

\* synthesis's own estimate before placement and repair, not a placed
figure. \*\* sign-off's figure; the flow's own extraction read +15.5 ps.
Runs 05 and 06 give sign-off's setup and hold figures, as do all rows
from 07 on but 09a, which gives the range of the flow's own figures
over the trial layouts, none of them signed off. Run 08a failed sign-off on one port
without its buffer; run 09b failed equivalence after the chains'
restitch moved a ring output, which commit ``c52a545`` fixed. Run 11
is the ECO of release 1.1 on run 09c's layout, signed off with its own
configuration (``home_agent_eco``); runs 12a and 12b ran single checks
of the sign-off command on that layout. Runs 13 are the 900 MHz grade
(``home_agent_7200``) at uclk 1.111 ns, whose WNS is at that period;
13b gives the range of the flow's own figures over its trial layouts,
none of them signed off. Runs 14 are release 1.3, the metal-only ECO
of the grade (``home_agent_7200_eco``). 14a and 14b give the ECO stage's
own figures (t2 then failed sign-off's equivalence), 14c sign-off's
electrical failure on a slow edge, 14d a recorded run whose seeded
faults could not be planted because the disk was full (rerun alone as
14e). 14f is the clean checkout's ``make signoff``, in which release
1.0's run failed for the disk and 1.1's and 1.2's were killed for
memory; each was run again in that checkout and passed. Runs 15 are
release 2.0 (``home_agent_7200_b0``): 15a the hold-cell trial on release
1.2's netlist that sets the hold bound, 15b the clock-tree trials of the
gated macro clocks (t2 and t3 at four threads, their arrivals only), 15c
the hold attempts that missed the bound, with the flow's own figures.
15e is the clean checkout's ``make signoff``: every level's run passed
in one go, one run at a time, in 13,710 s with a peak of 27.6 GB.
15f is release 2.0's release run, 15g its views and 15h three more DRC
draws beside the recorded run's. Runs 16 are release 3.0
(``home_agent_e80``), the 80-entry derivative at 800 MHz in its own
slot: 16 its first synthesis, which sets the outline, 16t the row and
routing trials with the flow's own figures (overflow as global-route
markers, DRC as the router's violations left in the one trial that
reached detailed routing), 16a the first whole run, which failed on an
SDC audit that passed its time-out, and 16b the recorded run. Area in
16a and 16b is sign-off's cell area with the twelve register files.
Runs 17 mend two port faults of the RTL on every level, count the grid's
track share by the stack's spacing table and narrow the M6 and M7 straps
to within their limits, and lay out and sign off every level again, each
recorded, at four cores with two runs side by side; release 1.3 is laid
out in full since its ECO no longer finds its nets. Release 2.0's first
run (17e) failed its goals of fewer cells and less area than release 1.2
of run 15, which stand in ``signoff/pending`` since, and 17f is its run
with them listed. Area in runs 17 is sign-off's cell area without the
register files.
Run 18 lays out release 2.0 again with its tied register-file pins
sharing ties, setup repair after the tree on failing paths alone and the
ECO's hold in sign-off's modes. 18a passed every item, the goals too,
and failed only because the goals still had pending rows; 18b, on a new
machine with a fresh build folder and the rows removed, failed
``frozen`` alone, since release 1.2's routed DEF was not yet built (the
make target now builds it first), and 18c is the recorded run, which signs off release 2.0 (its figures
in ``signoff.csv`` equal 18a's). 18d runs sign-off's drop alone on
run 18's layout, built again at ``dae6ad7``, at the nominal bumps and at
the worst bump offset, to give the drop figures that 18a to 18c passed
without writing them down.

Records: r01_trial_synthesis.rst, r02_first_placement.rst,
r03_placement_48_entries.rst, r04_mutants_and_coverage.rst,
r05_first_routed_pass.rst, r06_routed_and_signed_off.rst,
r07_signoff_pass.rst, r08_second_review.rst, r09_closure_margins.rst
(with ``round_trips.csv``), r10_release_1_0.rst,
r11_release_1_1_eco.rst, r12_handoff_corrections.rst (with
``drc_windows.csv``), r13_grade_7200.rst (with ``spare_cells_7200.csv``,
``drc_windows_7200.csv`` and ``grade_comparison.rst``),
r14_eco_7200.rst (with ``spare_cells_7200_eco.csv``,
``eco_7200_paths.csv``, ``drc_windows_7200_eco.csv`` and
``drc_changed_windows_7200_eco.csv``), r15_release_2_0.rst (with
``spare_cells_7200_b0.csv``, ``grade_figures.csv`` and
``trials/hold_cells_7200.csv``), r16_release_3_0.rst (with
``spare_cells_e80.csv``, ``throughput_e80.csv``, ``round_trips_e80.csv``
and ``round_trips_e80.rst``), r17_port_faults_and_grid.rst (with
``trials/grid_trials.txt``), r18_release_2_0_goals.rst.
