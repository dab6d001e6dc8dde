Run 09: closure margins
=======================

Run 08's block passed sign-off but carried weaknesses: a tenth of its
logic instances were hold buffers, the clock trunks had a routing rule
that the layout did not follow, and the static drop left 0.17% of 3%.
This run takes each at its cause. The RTL did not change. Every layout
here was built from the committed synthesis netlist (57,687 cells) at 8
threads; ``make closure-report`` gives the hold, macro, instance and
drop tables below for any layout in ``build/pnr``.

Run 08's layout is the one that commit ``bf33638``'s flow builds. We
rebuilt it this session on a new machine, and its flow figures equalled
run 08's (setup +39.1 ps at SS, hold +9.9 ps at FF, 7,770 hold
buffers), so the "before" columns come from that rebuild. Trial layouts
t1 to t8 and s20 were built with ``PNR_SETTINGS`` files that change only
the named settings; they are not committed and are not signed off.

1. Hold buffers by class
------------------------

``scripts/hold_classes.tcl`` follows each hold buffer (an instance
named ``hold<N>``) forward through further hold buffers, plain buffers
and inverters to the endpoint with the least slack, and classes it by
that endpoint. It runs once at FF and once at SS, each in a session of
its own, and gives the endpoint's slack less the delay of the hold
buffers in front of it. ``scripts/hold_summary.py`` counts a corner as
asking for a buffer when that slack is below the 15 ps margin. The mode
is the one in which the path is live: shift for SI and SE pins, func for
the rest. No SS-only class appears: every buffer that SS asks for, FF
asks for too, and the register files' hold is the same at both corners
because their only view is typical.

Run 08's layout, 7,770 hold buffers (6,394 in place by the end of the
tree stage, 1,376 from routing):

==================  =====  =======  =========  ========  =====  =====
class               mode   buffers  endpoints  by FF     both   none
                                               only
==================  =====  =======  =========  ========  =====  =====
scan SI             shift  2,938    2,722      2,612     112    214
register-file in    func   2,270    511        373       1,896  1
port-input D        func   2,175    824        62        2,105  8
feed-through D      func   36       36         8         0      28
functional D        func   322      320        42        0      280
other               func   29       23         18        7      4
==================  =====  =======  =========  ========  =====  =====

"none" counts buffers whose endpoint would meet the margin at both
corners without them; most were inserted at the tree stage on placement
parasitics and are not needed on the routed wires. "port-input D" takes
the registers whose D comes from an input port through buffers alone,
the ring's first stage included. The plan had estimated about 1,300 for
the register-file inputs and the shift paths together.

Causes and fixes
~~~~~~~~~~~~~~~~

Scan SI. The chains were stitched by location before the clock tree
existed, so a hop crossed from one leaf to another at 8,482 of 13,551
hops, and 2,638 of those crossings took a buffer, against 82 of 5,069
hops that stay on one leaf. A crossing carries the two leaves' skew and
the derate of the tree path they do not share. ``flow/scan_restitch.tcl``,
sourced by the tree stage once the trees stand, regroups each chain's
flops by the clock net at their CLK pins, the groups in the order of
their mean place in the old chain. Each chain keeps its flops, ports and
length, and the last flop is still no synchronizer's first stage.
Crossings fell to 1,482 and the SI buffers to about 600. The restitch
can add an SI pin to an output net at the fanout bound, so the tree
stage now sets the bound again before its repair and checks it after.

Register-file inputs. The macros' clock buffers hung on the net that
feeds the nearest register leaf, so the macros' clock came with the
registers', and their 50 ps hold (55 ps with the 10% derate) took about
four buffers an input. ``macro_clock_lift`` in ``flow/settings.tcl`` now
hangs each macro's buffer further up the tree: three tree cells for the
write-data macros and two for the read-return ones. Their input paths
pay for it at SS (``scripts/macro_slacks.tcl``, worst over each kind's
four macros):

========================  ================  ================  ================
figure                    run 08 layout     t1 (lift 3 / 2)   run 09 layout
========================  ================  ================  ================
write data: input setup   +368.1 ps         +269.8 ps         +307.0 ps
SS
write data: clock at SS   281.7-284.9 ps    183.8-188.3 ps    205.8-211.9 ps
read return: input setup  +69.1 ps          +135.9 ps         +180.1 ps
SS
read return: clock at SS  266.4-276.8 ps    214.6-239.7 ps    249.6-253.4 ps
output setup SS, all      +609.9 ps         +686.3 ps         +662.8 ps
input hold FF, all        +18.3 ps          +9.6 ps           +16.5 ps
========================  ================  ================  ================

The read-return inputs gained setup although their clock came earlier,
because the hold buffers left their paths. The macros' outputs launch
earlier too; their 218 ps clock-to-output keeps the registers that take
them clear of hold.

Port-input registers. An input's budget has a minimum of 0 at the mean
clock arrival, so a register that takes a port through buffers alone
needs its clock no later than the mean, less the 8 ps uncertainty, the
15 ps margin and its hold time, plus the port buffer's delay. Most port
registers sit behind clock gates, and run 08's tree brought them about
30 ps after the mean at FF (``u_fab_ingress.wdat_data[60]`` at 160.9 ps
against the reference pin's 133.1 ps). The plan had said that port
registers go on the first levels of the tree. The tree stage can now do
that (``port_input_lift``), hanging the highest gate or tree cell that
clocks only port-input registers higher up. In three trials the buffers
moved to the registers' next stage instead of going away:

=====  ==========================================  =====  =====  =====  =====  =====  =====  =====
trial  change against run 08's flow                total  SI     RF in  port   FT     func   other
=====  ==========================================  =====  =====  =====  =====  =====  =====  =====
t1     restitch, macros lifted 3 / 2               3,818  569    394    2,195  48     479    133
t3     t1 with macros 2 / 2, all five port gates   4,937  664    1,577  1,235  267    860    334
       lifted one cell
t4     t1 with the ingress port gates lifted       4,061  623    1,013  1,544  69     625    187
t6     macros 4 / 3, ingress, return-data and      3,938  675    156    1,837  78     886    306
       snoop-data port gates lifted
=====  ==========================================  =====  =====  =====  =====  =====  =====  =====

In t3 the read-return macros took the buffers that the return-data port
registers shed, and the ring's second stage those of its first. In t4
the fabric write-data registers, lifted, pushed theirs onto the
write-data macros' inputs. In t6 the snoop data's next registers and the
memory write-data output registers took them. The lift therefore stays
in the flow set to none, and the plan now says so.

What does shorten the port registers' lateness is a tighter tree. At a
skew bound of 20 ps instead of 35 the tree builder's own skew fell from
19.4 to 9.7 ps (latency 266 to 276 ps instead of 226 to 246 ps at its
estimate), and the routed block's hold buffers fell from 4,339 to 3,853
(trial s20). A bound of 12 ps built the same tree.

The other trials: t5 (t1 with the write-data macros lifted two cells)
gave 4,495; t7 (t1 without the trunk rule and with 0.60 µm M7 straps)
3,828; t8 (t7 with 0.216 µm M5 straps, the committed grid) 4,339 at the
35 ps bound. The split among the classes moves by a few hundred between
layouts whose trees differ, so we read only differences of that size or
more.

After the fixes
~~~~~~~~~~~~~~~

Run 09's layout (commit ``c52a545``), 3,931 hold buffers (3,010 by the
end of the tree stage, 921 from routing):

==================  =====  ==============  ==============  =========  =====  =====
class               mode   run 08 layout   run 09 layout   endpoints  by FF  both
==================  =====  ==============  ==============  =========  =====  =====
scan SI             shift  2,938           754             728        531    23
register-file in    func   2,270           296             164        263    0
port-input D        func   2,175           2,546           1,025      48     2,374
feed-through D      func   36              35              35         27     0
functional D        func   322             108             101        21     12
other               func   29              192             188        163    2
total                      7,770           3,931
==================  =====  ==============  ==============  =========  =====  =====

The port-input class is what is left: about 2.5 buffers for each of
1,025 port registers. It follows from the input budget's minimum of 0 at
the mean arrival with the 15 ps margin, and lifting those registers
moves it to their next stage (above). The hold margin stays at 15 ps.

Sign-off's figures of the two layouts (run 08's from a ``--only slack``
run of the rebuilt layout for the per-mode slacks, and from
``runs/signoff.csv`` of run 08 for the rest; run 09's from its whole
recorded run, ``build/signoff-rec``):

===============================  ==============  ==============
figure                           run 08          run 09
===============================  ==============  ==============
hold buffers                     7,770           3,931
logic instances, routed          75,219          71,060
cell area                        10,822 µm²      10,538 µm²
power on the workload, TT        68.9 mW         68.7 mW
setup WNS at SS, func            +52.5 ps        +109.8 ps
setup WNS at SS, shift           +756.5 ps       +751.2 ps
hold WNS at FF, func             +10.5 ps        +10.0 ps
hold WNS at FF, shift            +10.5 ps        +10.0 ps
hold WNS at SS, both modes       +24.9 ps        +30.9 ps
wire length                      708,732 µm      700,110 µm
clock skew, sign-off's figure    20.6 ps         27.6 ps
clock slew, sign-off's figure    33.0 ps         27.7 ps
===============================  ==============  ==============

The worst hold path of both layouts is a ring input into the
feed-through's first stage at FF; the shift mode's worst hold path is
the same one, since the ports keep their budgets in both modes. The
sign-off skew figure grew because the register files' clock now comes
earlier on purpose; the registers' own spread at TT is 22.9 ps
(``make port-registers``).

2. Instances at each stage
--------------------------

``scripts/instance_counts.py`` counts logic instances (standard cells
apart from taps, fill and decap; the eight macros apart):

=====================================  ============  ============
stage                                  run 08        run 09
=====================================  ============  ============
synthesis                              57,687        57,687
floorplan, scan flops swapped          57,687        57,687
placed, chains stitched, repaired      66,744        66,460
after the clock tree and its repair    73,843        70,135
routed                                 75,219        71,060
after the ECO stage                    75,219        71,060
=====================================  ============  ============

Run 09's routed block holds 836 clock-tree cells, 3,931 hold buffers,
2,229 port buffers and 6,964 cells named by repair (some replace
synthesized cells). The requirement estimates about 50,000 instances;
N_ENTRIES = 48 was chosen for it at synthesis (run 01), and the layout
adds the rest.

3. Clock trunk rule
-------------------

Run 06 gave the trunks a rule of double width and spacing. In run 08's
routed DEF all 232 trunk nets carry the rule, and every one of their
13,055 routed segments is written as a taper at the layer's least width:
the router keeps wide-rule wires at the least width and without the
rule's spacing on this stack, since the cuts under them would have to be
as wide as the metal (``tools/README.rst`` has its message). The rule
was therefore not in the layout, and the tree stage no longer sets it.

To see what the rule still did through global routing and the
estimates, commit ``bf33638``'s flow was built twice, once as it stands
and once with only the rule's section removed, and both routed layouts
were timed with ``scripts/clock_figures.tcl`` (register clock pins; the
register files apart):

======================================  ===========  ===========
figure, uclk, TT                        with rule    without
======================================  ===========  ===========
insertion delay, mean                   189.7 ps     187.5 ps
spread over the registers               19.4 ps      18.4 ps
worst slew at a register                34.6 ps      29.6 ps
worst slew at a register file           36.9 ps      45.9 ps
spread at SS / FF                       24.3 / 18.6  23.7 / 18.2
rclk spread at TT                       9.9 ps       9.5 ps
wire length                             709,581 µm   715,834 µm
======================================  ===========  ===========

Without the rule the registers' clock is a little earlier and sharper;
the register files' clock pins, each behind one buffer, lose 9 ps of
slew, which stays under the 60 ps limit. Run 09's own tree (lifted
macros, 20 ps bound) gives at TT a mean of 211.9 ps, a spread of 23.4 ps
and a worst register slew of 29.5 ps.

4. Static drop
--------------

Sign-off's drop map of run 08 (``ir`` check, ``VDD.voltage.csv`` and
``VSS.voltage.csv`` of its run, read with ``scripts/ir_breakdown.py
--locations-only``):

=====  =========  =================================  ==================
rail   worst      place                              worst in the logic
                                                     above the macro row
=====  =========  =================================  ==================
VDD    19.14 mV   write-data macro 3, (50.8, 19.1)   14.34 mV
VSS    19.78 mV   write-data macro 0, (6.3, 18.7)    11.55 mV
=====  =========  =================================  ==================

The drop is spent in the macro row, on the write-data register files.
``scripts/ir_map.tcl`` solved each rail again at TT with a uniform
activity scaled to the sign-off power (68.9 mW, so the macros draw about
half), once as built and once with each metal and via layer at a
hundredth of its resistance. Run 08's grid, VDD (its worst drop in this
solution, 22.17 mV against the 0.63 V of the feed points, lies on the
same kind of macro):

======  ===================  ================
layer   worst drop with the  part of the drop
        layer at 1/100
======  ===================  ================
M1      21.32 mV             3.8%
M2      21.18 mV             4.5%
M3      22.17 mV             0.0%
M4      21.65 mV             2.3%
M5      7.65 mV              65.5%
M6      7.85 mV              64.6%
M7      4.93 mV              77.8%
V1-V3   22.16-22.17 mV       0.1% or less
V4      21.73 mV             2.0%
V5      21.56 mV             2.8%
V6      21.31 mV             3.9%
======  ===================  ================

The parts overlap, since the upper straps spread the current together.
The rails, the via stacks and the macros' own pins carry little; the
drop is spent spreading the macro row's current from the bumps through
M7, M6 and M5. M6 already takes 19.1% of its tracks against 20%, so the
fix is on the two others: M7 straps from 0.544 to 0.60 µm (26.4% to
28.7% of its tracks, limit 30%), and M5 straps from 0.12 to 0.216 µm,
the next width the layer allows (13.9% to 21.2%; M5 has no limit, and
routing stayed clean). M7 alone (t7) took the VDD solution from 22.17
to 21.07 mV; with M5 (t8 and run 09) it fell to 18.60 mV on VDD and
from 21.9 to 18.18 mV on VSS. The worst point stays on a write-data
macro, and M5 to M7 still carry most of it.

Sign-off's own runs, each rail fed at its 50 bump points, at the
workload's power (68.9 mW and 68.7 mW; the register files draw 4.45 mW
each by their Liberty view, more than the 2 mW that the requirement
gives for an SRAM macro, so the figure errs on the safe side):

=====  ===========================  ===========================  ================
rail   run 08                       run 09                       logic above the
                                                                 row, run 09
=====  ===========================  ===========================  ================
VDD    19.14 mV, 2.73%, wd macro 3  15.85 mV, 2.26%, wd macro 1  12.44 mV
VSS    19.78 mV, 2.83%, wd macro 0  16.02 mV, 2.29%, wd macro 0  10.49 mV
=====  ===========================  ===========================  ================

Both rails now keep 0.71% of the 3% (about 5 mV).

What the block's figure means for the chip. The specification measures
the drop from the bump points on M7, and the bumps land on the block's
own straps: the stack ends at M7, so the chip has no grid of its own
between its bumps and the block. The block's figure is therefore the
whole on-die drop from the bumps to its cells, held to the 3% alone. The
drop ahead of the bumps (package and bumps) is the chip's, is not in
this figure, and is not taken from the block's 3%. The integration notes
said before that the chip keeps only 0.17% ahead of the bumps; that
reading added the two, and it is withdrawn.

5. Throughput at 48 entries
---------------------------

The bench takes the memory model's round trip as ``+round_trip=N``
(default 128), and ``scripts/round_trip_sweep.py`` ran the reads-only
and reads-with-WbOtoI runs at every round trip from 40 to 100 cycles
and at 112 and 128, each with seeds 1 to 8, through the simulation rule
(about 1,000 runs in 105 s at 6 jobs; ``runs/round_trips.csv``). A case
holds 0.5 when every seed gives at least 0.499.

======================  ========  =========  ======  ======  ======  ======
case                    derived   holds up   at 61   at 62   at 71   at 128
======================  ========  =========  ======  ======  ======  ======
reads alone             71        61         0.5000  0.4939  0.4450  0.2700
reads with WbOtoI       176       78         0.4999  0.4999  0.4999  0.4161
======================  ========  =========  ======  ======  ======  ======

Figures are the lowest of the eight seeds. The run at 71 cycles does not
confirm the derived 71: from 62 cycles on, a read is held RT + 14.5
cycles from acceptance to its last beat, not RT + 9, and the reads in
flight average 37.8 at 62 cycles (0.4939 x 76.5), not 40. The WbOtoI mix
varies with the seed: at 128 cycles its eight seeds span 0.4161 to
0.4839 (mean 0.4484), and sign-off's run, with its own seed, gave
0.4641. The pending rows stay, with these figures.

Sign-off
--------

The whole sign-off run with ``--record`` on run 09's layout
(``build/signoff-rec``, 32.5 min at ``-j 10``) wrote
``runs/signoff.csv``. Its checks, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  structure    6 of 6 items passed, 71 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  crossings    3 of 3 items passed, 181 s
   PASS  rtl          6 of 6 items passed, 265 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  electrical   13 of 13 items passed, 403 s
   PASS  parasitics   3 of 3 items passed, 405 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  corners      11 of 11 items passed, 410 s
   PASS  power        4 of 4 items passed, 869 s
   PASS  gatesim      24 of 24 items passed, 957 s
   PASS  routing      6 of 6 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  exceptions   3 of 3 items passed, 1946 s
   PASS  constrained  19 of 19 items passed, 1948 s
   PASS  clocks       16 of 16 items passed, 1948 s
   PASS  sdc          21 of 21 items passed, 1950 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS home_agent: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its notes still say that paths through the register files use their
typical-only view and that the kit has no LVS deck, so LVS traced metal
and vias to the cells' pins.

The same command was then run from a clean checkout of commit
``7d177c8`` with ``make signoff``, which rebuilt everything from
synthesis to GDS, ran the whole sign-off command and then the project's
own checks (44.7 min at 8 threads, beside a CI run):

- The rebuilt layout gave the same figures (setup +109.8 ps, hold
  +10.0 ps, 68.7 mW, the flow's 700,971 µm of wire).
- The sign-off command ended in ``SIGNOFF PASS home_agent: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``, with
  ``record`` passing 21 of 21 items and ``goals`` 2 of 2 (the die area
  among them).
- The own checks passed: scan shift on all 18 chains, the four-state
  reset check, SLVT at 1.9% of 71,060 logic instances, port registers
  within 20.3 ps of the uclk mean at SS, the feed-through's two flops on
  all 321 bits, the 80-entry deep run and the grid share.

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
``7d177c8`` with an empty HOME: ``ci: 5 passed, 0 failed`` in 11 min 22 s.

A fault on the way
------------------

The first whole sign-off run of the new flow (commit ``0f42530``) failed
``equiv`` (5 of 6 items) and could not run ``power`` and ``ir``, because
the workload failed on the final netlist (``ring_out_data`` wrong at
rclk edge 14). The project's feed-through check failed on the same
netlist with two faults: ``ring_out_data[291]`` came from stage one of
bit 188. The restitch had moved the input of the first repeater after a
chain's old last flop to the new last flop, and that repeater also drove
the ring output. It now moves the pin where the port's own branch joins
a net with other loads (commit ``c52a545``), and ``make tree-checks``
(equivalence of the tree stage's netlist, the feed-through check and the
scan shift, 1 min 40 s) now runs in CI, since the placed netlist that CI
proved before does not see the restitch.

What was not run
----------------

- The trials were judged by the flow's timing and the closure report,
  not by sign-off; only run 08's rebuilt layout (slack only) and run
  09's layout were signed off.
- The port-input lift was tried at one level only, and never together
  with a lift of every register stage behind it.
- The drop was solved per layer with a uniform activity, not the
  workload's; the layer parts are from that solution, the rail figures
  from sign-off's.
- The clock trunk comparison timed the two layouts with the flow's own
  extraction, not sign-off's.
- The three mutants that survive since run 06 still survive (sign-off
  notes survivors 26, 29 and 95), and no new test was written for them
  in this run.
