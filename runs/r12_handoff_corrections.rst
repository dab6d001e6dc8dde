Run 12: hand-off corrections of release 1.1
===========================================

A review of the release 1.0 hand-off found five weaknesses: the views'
optimism at the outputs, a drop signed off at one offset of the bump
array, a misleading statement of the register files' power, a DRC that
checks part of the die without saying so, and a 3.3 MB README picture.
This run corrects each. The layout is release 1.1's (run 11); the views
and the DRC draws were also run on release 1.0's, with the same
results.

1. Views against the block
--------------------------

The release 1.0 comparison timed the view with no derate at all. The
view writer puts the session's derates into the setup and hold arcs only
and leaves the clock-to-output arcs and the clock pins' tree paths
nominal, so every output looked about 5% of its arrival too fast. At SS,
func:

=============================  ==========================  ==========================
session                        ``fab_rdat_data[0]``        ``fab_req_addr[0]``
                               setup / hold, ps            setup / hold, ps
=============================  ==========================  ==========================
block, the flow's derates      829.48 / 354.27             1248.28 / -111.90
block, no derate               849.50 / 372.91             1268.89 / -90.48
view, no derate (run 10)       849.52 / 372.80             1248.28 / -111.90
view, 5% delay derate (now)    829.50 / 354.16             1248.28 / -111.90
=============================  ==========================  ==========================

A view written with every derate removed has the same output arcs, and
neither the order of derate and propagated clocks nor a driving cell (the
views have none) moves them. The views were right for a chip that
derates them as cells, and the comparison was wrong. ``scripts/port_arcs.tcl``
now times the view with the chip's 5% delay derate and the block with
the flow's derates, both with propagated clocks, in each mode's clock
periods and ``scan_en`` value, and builds the port list from each view's
own arcs. ``scripts/port_arcs.py`` fails on more than 2 ps of optimism
(twice the largest load-table error seen at an output, 1.02 ps) or
12 ps of pessimism; a view with one output arc shifted by 3 ps was seen
to fail it. The integration notes give the chip's rule.

Every port, every view, on the release 1.1 layout (``port_arcs.txt``,
``make views``), view less block:

=====  ======  =====  ======================  ======================  ==========
mode   corner  ports  setup, largest          hold, largest           optimism
=====  ======  =====  ======================  ======================  ==========
func   SS      2,293  -1.02 fab_rsp_valid     -0.51 scan_out[10]      +0.02
func   TT      2,293  -0.52 fab_req_ready_rd  -0.34 mc_cmd_addr[20]   +0.01
func   FF      2,293  -0.60 fab_wdat_ready    -0.26 mc_wdat_data[250] +0.01
shift  SS      2,293  -10.34 snp_rsp_valid    -10.23 fab_rsp_ready    +0.02
shift  FF      2,293  -0.60 fab_wdat_ready    -11.13 fab_rsp_ready    +0.01
=====  ======  =====  ======================  ======================  ==========

No view is optimistic by more than 0.02 ps. The shift views are up to
11.1 ps pessimistic at three ports (``snp_rsp_valid`` setup at SS,
``fab_rsp_ready`` hold at SS and FF). It comes with ``scan_en`` at 1 on
the scan flops, not from the SDC or the period, and no path that large
is reported by the timer; false paths to all 566 hold endpoints of
``fab_rsp_ready`` did not change the written value. The cause was not
found, and it stays listed. No port has a path in either session for
``scan_en`` (held constant) or for the resets' hold (false path).

2. Bump offset
--------------

Release 1.0's drop was signed off with the bump array at its nominal
offset, (12.5, 12.5) µm from the die's origin, and nothing said where
else the chip may put it. The grid's numbers (``flow/settings.tcl``,
``flow/pdn.tcl``, the DEF's M7 wires): 25 µm bump pitch, 12 µm pads, VDD
and VSS in a checkerboard; M7 straps 0.60 µm wide, 4.86 µm apart on each
rail, the rails alternating every 2.43 µm, from y = 2.151 to
121.779 µm. A pad wider than two strap pitches covers two or three
straps of its own rail at any offset across, so landing limits only the
offset along the straps, to -10.349 to +9.279 µm, where every bump row
still lies on them.

``scripts/bump_offset.py`` shifts the committed feed points by (dx, dy),
re-chooses the straps under each pad as the floorplan does, and fails on
a point off its rail's strap or off the die (seen with a 9.5 µm shift
along, a 2.43 µm whole-rail shift, a point off the die and a pad past
the strap ends). ``signoff/home_agent_bump_offset.toml`` is the release
1.1 configuration with the shifted feed points, and ``make
bump-offset-ir`` runs sign-off's ir check on it. All points at 68.74 mW,
on release 1.1 (the landing-only points on 1.0's identical grid):

============  ===============  ===============  ========================  =======
dx, dy (µm)   VDD              VSS              worst place               verdict
============  ===============  ===============  ========================  =======
0, 0          15.9 mV, 2.26%   16.0 mV, 2.29%   VSS, wd register file 0   pass
0, +9.279     20.0 mV, 2.86%   23.3 mV, 3.33%   VSS, wd register file 0   FAIL
0, -10.349    18.1 mV, 2.59%   12.6 mV, 1.81%   VDD, wd register file 0   pass
+2.5, +9.279  18.4 mV, 2.64%   29.3 mV, 4.19%   VSS, wd register file 0   FAIL
+2.5, +2.5    16.2 mV, 2.31%   23.7 mV, 3.39%   VSS, wd register file 0   FAIL
+2.1, +2.5    14.6 mV, 2.09%   23.7 mV, 3.39%   VSS, wd register file 0   FAIL
+1.25, +2.5   17.6 mV, 2.51%   19.3 mV, 2.76%   VSS, wd register file 0   pass
-1.25, +2.5   17.1 mV, 2.44%   19.1 mV, 2.72%   VSS, wd register file 0   pass
-0.3, +2.5    17.9 mV, 2.56%   17.5 mV, 2.50%   VDD, wd register file 2   pass
+1.25, -2.5   15.5 mV, 2.22%   15.1 mV, 2.15%   VDD, wd register file 1   pass
-1.25, -2.5   15.3 mV, 2.18%   14.3 mV, 2.04%   VDD, wd register file 3   pass
-0.3, -2.5    15.6 mV, 2.23%   12.1 mV, 1.73%   VDD, wd register file 1   pass
============  ===============  ===============  ========================  =======

Landing on the straps is therefore not enough. The drop moves in steps
across the straps: past dx = +1.87 µm the VSS pad of column 0 at
y = 37.5 µm loses the strap at x = 8.37 µm, the one nearest the worst
place at (6.34, 18.72) µm, and VSS jumps to 3.39%. Along the straps it
grows as the second bump row moves north of the macro row. Within a step
a shift keeps the same feed points, so the interior points chosen were
those whose feed points are a subset of a corner's (dx = +2.1 for VSS,
-0.3 for VDD), which can only be worse. The rule given to the chip is
|dx| at most 1.25 µm and |dy| at most 2.5 µm, which keeps 0.62 µm from
the VSS step. Its worst point, (+1.25, +2.5), is the committed
configuration: 2.51% on VDD and 2.76% on VSS. At that offset each of the 20
pads of a rail still covers two or three straps of its rail, 48 feed
points for VDD and 50 for VSS. ``make signoff`` runs this check, and the
release build repeated the figures (run 11b).

Not run: the other two corners of a 2.5 µm box after two of its points
failed, and points between the ends in dy, which the runs along the
straps alone show to be milder than the ends.

3. Register files' power in the drop
------------------------------------

The grid report said that each register file draws 4.44 mW "by its
Liberty view", as if the specification's 2 mW were a floor. The power
check's instance table holds the view's own figure, and the drop
analysis's instance list (``ir/VDD.tcl``, ``ir/VSS.tcl`` of the sign-off
run) takes exactly 2.000 mW more for each macro:

=========================  ======================  ======  =======================
macro                      Liberty, workload, mW   added   solved at, mW
=========================  ======================  ======  =======================
``g_macro[0..3].u_rr``     4.472, 4.472, 4.470,    2.000   6.472, 6.472, 6.470,
                           4.464                           6.464
``g_macro[0..3].u_wd``     4.444, 4.444, 4.443,    2.000   6.444, 6.444, 6.443,
                           4.444                           6.444
=========================  ======================  ======  =======================

The view's figure is 4.304 mW of clock power (1.345 pJ per edge on each
of its two clocks at 1.25 ns), 0.129 mW of leakage and the rest in data
pins and switching. The sum holds: 35.654 mW of views plus 16.000 mW
added is 51.654 mW for the macros, and 17.087 mW of logic makes
68.741 mW, the power check's figure and the drop's. The report now
states the three figures and fails when the rails or the power check
disagree on the total.

4. How much of the die DRC checks
---------------------------------

Sign-off's drc check runs the deck on 52 of the die's 260 windows and
says so in a note, which no record had given. ``scripts/drc_windows.py``
finds each window that a run covered from its window GDS files (the
extent of the vias, which the clip keeps about 0.6 µm past each tile of
9.785 x 9.533 µm) and checks every marker against the draw's windows.
It fails on a folder with no windows, an unparsed line and a marker in
no window, each seen once. Four further draws ran side by side, two
cores each, about 25 minutes each:

=============================  ========  =======  ==========  ==============
draw                           windows   drc      violations  stock markers
=============================  ========  =======  ==========  ==============
recorded run (run 11)          52        pass     0           65,567
``--seed 11``                  52        pass     0           66,859
``--seed 12``                  52        pass     0           65,898
``--seed 13``                  52        pass     0           65,865
``--seed 14``                  52        pass     0           65,593
=============================  ========  =======  ==========  ==============

Together they cover 168 of 260 windows, 64.6% of the die (an even draw
would reach about 67%). The 92 never drawn: 31 on the register-file row
(the 26 tiles more than half over a macro were drawn 4 times where an
even draw gives 26), 20 along the die's edge, including three corners,
and 41 in the core, with a cluster at columns 13 to 17, rows 1 to 5,
east of the macros. The same seeds on release 1.0's layout drew the same
windows with the same results. ``runs/drc_windows.csv`` lists each
draw's windows.

5. README picture
-----------------

``make release-picture`` draws the release 1.1 layout at 1600 pixels
and reduces it to 900 with a 64-colour palette: 246 kB instead of
3.3 MB.

Not run
-------

- The shift views' pessimism was not traced to its cause.
- The windows never drawn by DRC were not checked; more seeds would add
  few on the macro row.
- The views were not used in a chip-level flow.
