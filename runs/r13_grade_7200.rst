Run 13: the 900 MHz grade, home_agent_7200
==========================================

The DDR5-7200 grade runs uclk at 1.111 ns in the same slot as
``home_agent``, from release 1.1's sources. It is built by the same
scripts as the 800 MHz block, in ``build/g7200``, with its settings in
``flow/settings_7200.tcl`` and its targets in ``flow/grade_7200.mk``,
and signed off by ``signoff/home_agent_7200.toml`` with the locked
limits of the grade. Every trial below was built from the same
synthesis netlist (58,170 cells, synthesis's own estimate -168 ps at
its 10% late derate) at 8 threads. Trials t1 to t8 differ only in the
named settings. Two layouts were signed off with ``--record``: t7, whose
views then failed, and t9, the release layout.

What was added for the grade
----------------------------

- ``constraints/home_agent.sdc`` takes the functional uclk period from
  ``UCLK_PERIOD`` (1,250 ps unless set) and sets the ``fab_``, ``mc_``
  and ``snp_`` budgets as 35.2%, 40% and 50% of it, which gives the
  800 MHz block the same figures as before (440, 500, 625 ps). The
  layout's settings, sign-off's modes (``vars``) and synthesis set it to
  1111 for the grade.
- Spare cells (``flow/spares.tcl``), added after global placement and
  before scan stitching when the settings ask for them.
- The Vt plan (``flow/vt_plan.tcl``), run when the settings ask for it.
- The grade's pins are placed in release 1.0's slots, counted from
  release 1.0's strap widths (``pin_keepout_widths``).
- The release 1.0 layout was rebuilt after each of these script changes
  (last at commit ``0a12227``) and its routed DEF came out byte for byte
  equal to the release 1.0 build of run 11. Release 1.1's ECO, built on
  it, passed its record in run 13e.

First routed trial (t1)
-----------------------

t1 had the grade's period, grid and spare cells and no Vt plan, with the
pins placed by the flow's slots under the grade's wider straps. The flow
read +55.5 ps at placement, +19.3 ps after the tree, +35.3 ps at global
route and +55.2 ps routed (SS setup, uclk), with 0 congestion markers.
Sign-off's run of t1 passed every check but two: ``frozen`` (833 pins
moved, see below) and ``record`` (no row yet). Its worst paths by group
at SS in func mode:

=====  =========  ====================================================
group  slack      worst path
=====  =========  ====================================================
uclk   +58.6 ps   ``fab_rsp_ready`` to ``u_cfg_regs.reads[31]``; next
                  ``snp_rsp_valid`` to a clock gate, +62.5 ps
rclk   +223.9 ps  ring stage 2 to ``ring_out_data[160]``
reset  +761.2 ps  ``rrst_n`` to its synchronizer
=====  =========  ====================================================

Every one of the five worst uclk paths starts at a ready or valid input
port and runs through logic to a register, so the ports' shorter
budgets, not the CAM cycle, set the grade's slack. The plan's 30 to 130
ps shortfall did not appear: the flow's repair closed the period with
1,088 SLVT cells (1.5% of 72,827), fewer than release 1.0's 1.9%. Of
those, 212 stood in the input ports' cones and 68 on paths with under
30 ps of hold slack at FF (``scripts/slvt_paths.tcl``). Hold buffers by
class (``make closure-report``), against run 09's release 1.0 layout:

==================  =====  ==========  ===============
class               mode   run 09      t1
==================  =====  ==========  ===============
scan SI             shift  754         503
register-file in    func   296         61
port-input D        func   2,546       2,508
feed-through D      func   n/a         0
functional D        func   n/a         567
other               func   n/a         211
all                        3,931       3,852
==================  =====  ==========  ===============

(Run 09's record gives only the first three classes.) Sign-off's figures
of t1: hold +12.6 ps at FF, 75.14 mW, drop 2.31%.

Vt plan
-------

The plan asks for SLVT on the paths that need it and off the port inputs
and short paths. t1 met timing with SLVT where synthesis and repair had
put it, so the plan became a move from SLVT to LVT, not a share to add.
``flow/vt_plan.tcl`` swaps each SLVT cell to the LVT cell of the same
size, best setup slack first, and swaps it back if its worst setup slack
would fall under a floor.

=====  =========================================  ========  =====  ======  =====
trial  plan                                       setup     hold   hold    SLVT
                                                  (flow)    (FF)   bufs
=====  =========================================  ========  =====  ======  =====
t1     none                                       +55.2 ps  +14.1  3,852   1.5%
t2     every SLVT cell, floor 25 ps, both stages  +8.6 ps   +14.1  4,193   0.05%
t3     every SLVT cell, floor 60 ps, both stages  +3.7 ps   +14.0  4,274   0.3%
t4     cones and short paths, floor 25, both      +30.0 ps  +12.2  4,243   0.8%
=====  =========================================  ========  =====  ======  =====

Moving every SLVT cell (t2, t3) cost 47 to 51 ps of setup and 340 to
420 hold buffers. The floor held each swapped cell's own path, but later
swaps on side paths and the tree's hold repair ate the rest. The plan
was then narrowed to what it asks for: cells in the cones of the
functional input ports, or on paths with under 30 ps of hold slack, with
a 25 ps floor (t4). Hold buffers still rose by 391, nearly all on
port-input registers (2,854 against 2,508), though those paths are port,
buffer and D with no SLVT on them.

t4 failed ``frozen`` like t1: the flow's pin slots skip tracks under
the straps of the pin's layer, and the wider M5 and M7 straps moved 833
pins. The grade now counts its slots from release 1.0's strap widths
(t5), and its pins then equal release 1.0's at every signal pin
(sign-off's ``frozen``: ports, pins, pin order and outline unchanged).
Only the VDD and VSS pin shapes differ, by the strap width, and
``frozen`` passes with them.

With the pins in their slots the placement changed, and the plan was
measured again on that floorplan:

=====  =========================================  ========  =====  ======  =====
trial  plan                                       setup     hold   hold    SLVT
                                                  (flow)    (FF)   bufs
=====  =========================================  ========  =====  ======  =====
t8     none                                       +54.9 ps  +13.1  4,082   2.7%
t5     cones and short paths, tree and route      +34.9 ps  +11.5  4,522   0.8%
t6     the same, tree stage only                  +36.3 ps  +11.0  4,522   0.8%
t7     the same, route stage only                 +29.5 ps  +13.6  4,033   2.3%
=====  =========================================  ========  =====  ======  =====

At the tree stage the plan runs before the tree's hold repair, and the
swaps there cost 440 hold buffers (t6 against t8, 743 against 529 of
them added at routing on port-input registers) and 19 ps of setup. We
did not find why the swaps raise the port-input count; the routing
stage's setup repair, which can take out buffers and then leave them to
hold repair again, is the likeliest place. At the route stage alone
(t7) the plan swaps after all setup repair, and the hold buffers fell
below t8's. The release takes t7: ``vt_plan_stages {route}``.

Port buffers (t9)
-----------------

t7 was built as ``build/g7200`` on commit ``ec88423`` and signed off
with ``--record`` on ``3a62094``: ``SIGNOFF PASS home_agent_7200: 29
passed``, setup +39.4 ps at SS, hold +6.4 ps at FF, 75.08 mW. Its views
then failed the port-arc comparison: ``mc_cmd_ready``'s setup arc was
4.44 ps optimistic at SS (2.53 ps at TT), against the 2 ps bound. The
port's net ran 88.5 µm from the pin to a ``BUFx6f_ASAP7_75t_SL`` named
``rebuffer8332``. Global placement's timing mode keeps buffers of its
own, and where one is a port's only load, ``buffer_ports`` takes it as
the port's buffer wherever it lies. t7 had 37 ports so, and release 1.0
has 65, the farthest 74 µm from its pin.

The grade now takes those buffers off the port nets before
``buffer_ports`` and names an LVT port buffer (``port_buffers_at_pins``
and ``port_buffer_cell`` in ``flow/settings_7200.tcl``). In t9, 189
placement buffers were taken out, every functional port has its own
``input`` or ``output`` buffer, and the farthest stands 35 µm from its
pin (54 ports were over 20 µm in t7, 6 in t9). An earlier form that
also held the port buffers out of repair failed at the tree stage,
where the chains' restitch moves a scan output's buffer, and kept the
port buffers from leaving SLVT (6.8% SLVT), so it was dropped.

t9 read +30.1 ps setup and +11.9 ps hold in the flow, with 3,899 hold
buffers and 3.5% SLVT. Its views still fail the comparison at one port:
``fab_wdat_valid``'s setup arc is 2.74 ps optimistic at FF (2.50 ps in
shift). That port's buffer stands 31 µm from the pin, but most ports
with buffers as far agree within 0.3 ps, and we did not find the cause.
The release takes t9. The first sign-off run of it with ``--record``
was killed for lack of memory beside a ``make signoff`` of the same
commit (one Python process at 7.5 GB), and the record was made again
with nothing beside it.

Release layout (t9)
-------------------

``make g7200-final`` on commit ``0a12227`` gave the same DEF as t9. The
Vt plan found 3,156 SLVT cells at the route stage, 652 of them in the
input ports' cones or on short paths, and swapped 632 of those (20 kept
for setup). On the routed layout (``scripts/slvt_summary.py``): 2,524
SLVT cells (3.5% of 73,073), 20 in the input ports' cones (of 10,534
cells there), 8 with under 30 ps of hold slack at FF, none under 25 ps
of setup slack. The rest, 1,254 of them with 100 to 200 ps and 1,174
with more, stay: taking them out was t2 and t3.

Sign-off's run of it with ``--record`` (the row committed in
``934884b``): ``SIGNOFF PASS home_agent_7200: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. Worst paths at SS, func:

=====  =========  ====================================================
group  slack      worst path
=====  =========  ====================================================
uclk   +47.4 ps   ``fab_req_valid`` to ``u_fab_ingress.ready_rd_q``;
                  next ``mc_cmd_ready`` to ``u_tracker.c3_entry[1]``,
                  +47.9 ps
rclk   +266.7 ps  ``ring_in_valid`` to the ring's first clock gate
reset  +745.6 ps  ``rrst_n`` to its synchronizer
=====  =========  ====================================================

Setup in shift mode is +745.6 ps. Hold is +9.3 ps at FF and +18.9 ps at
SS, the same in both modes (release 1.1: +10.0 and +30.9 ps). Clock
skew 40.2 ps, port-register skew 26.4 ps, clock slew 29.0 ps at TT,
75.11 mW, and 0 DRC and router violations.

Hold buffers by class (``make closure-report``):

==================  =====  =======  =========  =====  =====  ====  =====
class               mode   buffers  endpoints  tree   route  FF    both
==================  =====  =======  =========  =====  =====  ====  =====
scan SI             shift  675      608        376    299    496   20
scan enable         shift  3        3          0      3      1     0
register-file in    func   94       57         75     19     75    0
port-input D        func   2,592    813        1,626  966    14    2,554
feed-through D      func   82       82         6      76     4     0
functional D        func   209      198        21     188    102   3
other               func   244      187        149    95     195   3
all                        3,899               2,253  1,646
==================  =====  =======  =========  =====  =====  ====  =====

The port-input registers take 46 more than in release 1.0 (2,592
against 2,546), on the same inputs' minimum delay of 0 and the same
15 ps margin.

Cells by stage (logic cells, no taps or fill):

====================================  ======
stage                                 cells
====================================  ======
synthesis                             58,170
placed, spares and chains, repaired   67,841
after the clock tree and its repair   71,427
routed                                73,073
====================================  ======

The limit is 100,000. The spare cells are 682 of the placed cells.

Other figures
-------------

- Spare cells: 62 groups (70 grid points less 8 on the register-file
  row), 682 cells, 62 of them scan flops. ``make g7200-checks`` lists
  each group from the routed DEF in ``runs/spare_cells_7200.csv``
  and checks that every spare gate input and flop D is still on its
  group's tie net. The scan shift simulation of the routed netlist
  found 62 of 62 spare flops on the chains and shifted all 18 chains
  (811 or 812 flops on each uclk chain, 322 on each rclk chain) with
  no error.
- Grid: M5 28.2%, M6 19.1% (limit 20%), M7 29.7% (limit 30%) of the
  tracks (``scripts/grid_share.py``).
- Drop at 75.11 mW, sign-off's ir at TT: VDD 16.2 mV (2.31%), VSS 15.2
  mV (2.17%) at the nominal bump offset; at the worst offset of the
  rule, (+1.25, +2.5) µm, VDD 17.9 mV (2.55%) and VSS 18.0 mV (2.58%)
  (``make g7200-bump-offset-ir``). Release 1.1's figures at that offset
  were 2.51% and 2.76% at 68.7 mW, so the wider straps more than pay
  for the 9% more current.
- Equivalence: the checker proved the routed netlist (``make
  g7200-equiv-final``) and the placed one (``make g7200-equiv``, in CI)
  equal to release 1.1's sources, with registers free, so that the
  spare flops, which no output sees while ``scan_en`` is 0, stand
  unpaired. Sign-off's equiv passed against the grade's synthesis
  netlist.
- Own checks on the routed layout (``make g7200-checks``): scan shift,
  four-state reset, SLVT 3.5%, port registers (uclk spread 26.6 ps at
  SS against a bound of 55.6 ps), feed-through exactly two rclk flops
  a bit, the 80-entry deep run at ``+period_ns=1.111``, grid share and
  spare cells, all passing.
- Coverage and mutants on the grade's sources with the locked bench,
  in sign-off's run: 99.82% lines, 99.76% branches, 93.3% of mutants
  and 95.0% of control mutants, the same three survivors as release
  1.1.

- DRC: sign-off's drc checks 52 of the die's 260 windows a run. The
  recorded run's draw and seeds 11 to 14 (``make g7200-drc-draws``)
  each found 0 violations and together covered 169 windows (65.0% of
  the die). The 91 never drawn are 30 on the register-file row, 22 on
  the die's edge and 39 in the core (``runs/drc_windows_7200.csv``).

The figures of release 1.1 and of the grade side by side are in
``grade_comparison.rst`` (``make g7200-compare``).

Release 1.2
-----------

From a clean checkout of commit ``934884b`` with an empty build folder,
``make signoff`` (run 13e) gave ``SIGNOFF PASS home_agent: 29 passed``
and ``SIGNOFF PASS home_agent_eco: 30 passed``, each with its record,
every own check and the ECO's equivalence passing, and the drop of
release 1.1 at the worst bump offset; then it built the grade, whose
routed DEF equalled the recorded one byte for byte, and gave
``SIGNOFF PASS home_agent_7200: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` (record 21 of 21), the equivalence of the
routed netlist with release 1.1's sources, every own check and the drop
at the worst bump offset (VDD 2.55%, VSS 2.58%). ``signoff run
signoff/home_agent_7200.toml --release`` (run 13f) gave ``SIGNOFF PASS
home_agent_7200: 30 passed`` on the same layout in the working checkout,
whose scripts equal ``934884b``'s. CI passed on ``934884b`` with an empty
HOME (``ci: 10 passed, 0 failed``, 980 s beside the ``make signoff``
run). ``make views`` in the same clean checkout wrote release 1.1's
views (port arcs pass) and the grade's 36 files, with manifests naming
``934884b``, and read back the grade's LEF, five Liberty views and three
SPEF files; the grade's port-arc comparison failed at ``fab_wdat_valid``
as above, so the target exits with an error.

Not run or not checked
----------------------

- Why the Vt plan at the tree stage raises the port-input hold buffers
  was not found.
- Sign-off's hold at FF (+9.3 ps) is 2.6 ps below the flow's own
  figure, and the views give the block 4.6 to 7.0 ps of hold behind the
  ``scan_``, ``snp_`` and ``mc_`` inputs at FF without a driving cell
  (release 1.1: 12.8 ps or more). The flow's 15 ps margin was kept.
- The SLVT cells with large slack were left in place; their leakage
  was not measured apart from the total (1.09 mW at TT).
- The views' comparison fails at ``fab_wdat_valid`` (+2.74 ps
  optimistic at FF); the cause was not found.
- No ECO has used the spare cells yet.
