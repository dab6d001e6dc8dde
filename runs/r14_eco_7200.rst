Run 14: release 1.3, the metal-only ECO of the 900 MHz grade
============================================================

Release 1.3 gives the 900 MHz grade two register changes: the ID reads
version 2 (``0x48410230``) and CONTROL at index ``0x03`` holds FREEZE,
which stops the five event counters (``doc/interface.rst``). The base
layers of release 1.2's ``home_agent_7200`` are fixed, so the change is
made of the spare cells that release 1.2 placed, and only metal and vias
change. The level is ``home_agent_7200_eco``
(``signoff/home_agent_7200_eco.toml``), its targets are in
``eco/eco_7200.mk`` and its build folder is ``build/e7200``.

Sources
-------

- ``eco/rtl_7200.patch`` changes ``cfg_regs.sv`` in a copy of release
  1.1's patched sources: the ID constant, the ``control_freeze``
  register (synchronous reset by ``urst``, written like SNOOP_EN), the
  read of index 3, and each counter's events taken as 0 while it is 1.
- ``eco/bench_7200.patch`` brings the model and bench along. The
  directed run ends with the CONTROL cases: ID read; CONTROL write and
  read-back with bits 31:1; events of every counter placed at the edge
  before, at and after a FREEZE write, both ways; a clear while frozen;
  a ``urst_n`` reset while frozen with a CfgRd of CONTROL in the first
  cycle after the readies rise. The counter wrap needs the counters
  preloaded, which sign-off's bench may not do, so it runs from a top of
  its own (``tb/ha_counter_wrap_tb.sv`` in the patch, ``make
  e7200-wrap``, in CI). Every earlier run passes unchanged at
  ``+period_ns=1.111``: sign-off's bench group gives 16 of 16 items on
  the 12 runs.
- Nine faults seeded by hand in the changed lines
  (``tests/cases/faults_7200``, written by ``scripts/faults_7200.py``):
  the ID version, the write strobe, the reset term, the hold of each of
  the five counters (ERRORS' unknown-opcode part), and the read-back
  bit. Sign-off's ``faults`` check plants each in a copy and needs the
  bench to fail.

The ECO stage
-------------

``eco/layout_7200.tcl`` starts from release 1.2's routed database as
make rebuilds it (``build/g7200/pnr/8_eco.odb``). Before it changes
anything it writes the start's DEF and checks it and release 1.2's GDS
against ``eco/base_7200.fingerprint`` (``scripts/base_fingerprint.py``:
the sorted instances with master, place and orientation, and the GDS's
layers below V0 with the placement of every cell that holds them). On
a start with ``u_cfg_regs.reads[0]`` moved by one site (``make
e7200-fingerprint-test``) it stops there::

  base_fingerprint: instances differ: b0c16cd1... 407855 against 838d96aa... 407855 in eco/base_7200.fingerprint
  base_fingerprint: gds_base_layers equal (216bdef8... 407847 17703)
  FLOW-ERROR: the start is not release 1.2's base (eco/base_7200.fingerprint)

It then writes the start's netlist, and ``scripts/eco_find.py`` finds
each net of the change by what it computes, from the registers that the
RTL names (request valid, opcode, index and write data, the uclk reset
synchronizer, the counters and the response slots). Decode nets are
matched over all 8,192 values of valid, opcode and index, the others on
2,048 random words. The stage looks each net up in the database, checks
its loads, and takes for each gate the nearest free spare cell of its
kind:

========================  ============================================  ==========================
function                  nets found                                    spare cells
========================  ============================================  ==========================
FREEZE register           D from the gates below, QN kept on its chain  ``spare_0_5_f0`` (uclk
                                                                        leaf 174, no clock gate)
write strobe of index 3   ``_025627_`` (CfgWr), ``net1932`` (a0),       2 NAND2, 1 NOR2
                          ``net13989``, ``_014432_`` (index bits)
next state                ``_015129_`` (write data 0), ``net16509``     AOI21, 2 NOR2
                          (the synchronized reset)
read-back, bit 0          ``_035254_`` (read data 0, inverted),         NAND2, NOR2, INV, OAI21
                          ``_025629_`` (not a CfgRd)
ID bit 9, set             ``_036096_``, ``_025868_`` (index not 0),     OAI21
                          ``_025629_``
ID bit 8, cleared         ``_036268_``, ``_025868_``                    NAND2, INV
counter events            12 held nets for 13 event nets, see below     7 NAND2, 5 NOR2, 6 INV
FREEZE's true value       one inverter and two repeaters                INV, 2 BUF
========================  ============================================  ==========================

35 of the 682 spare cells are used, in 8 groups (``spare_0_3``,
``spare_0_4``, ``spare_0_5``, ``spare_0_6``, ``spare_1_4``, ``spare_1_5``,
``spare_3_5``, ``spare_7_5``); the stage lists them with their nets in
``9_eco_spares.csv``, and ``runs/spare_cells_7200_eco.csv`` has them by
group. No cell is added, removed, resized or moved, and the fill stays.

The counters' events are the nets that carry only events into a
counter (their sources are neither the counter, nor the request, nor
the reset) and enter a cell that also takes one of those, and the
unknown-opcode net into ERRORS. Each is held at the value it has with
no event while FREEZE is 1. Where the gate behind the net has an input
that comes only from registers and that alone idles the net, that input
is held instead, at that gate alone, so the path from the ready input
ports keeps its timing (4 nets: ``_013183_`` and ``_013187_``, the
completion's writeback and read flags, ``net6537``, the snoop request's
valid, and ``_056163_`` in the snoop error count). Where the net or
that input is an inverter's output, one gate takes the inverter's input
(5 nets). The stage routes the 74 nets whose pins changed (the 34 new
ones, the nets that gained or lost a load, and the spare groups' tie
nets), checks for router violations and negative slack in the layout
mode, and ``eco/timing_7200.tcl`` then times func and shift, each in a
session of its own, at SS and FF.

Trials
------

All trials start from the same database and differ in the stage only.

t1, every event net gated at its counter loads by a NAND2 or NOR2 and
an inverter, and FREEZE's gates placed first. The flow read setup -64.1
ps at SS, at ``u_cfg_regs.reads[31]``::

  fab_rdat_ready (in)            679.25
  hold18990/Y (BUFx2)            807.70
  spare_0_4_g3/Y (NOR2x1)        850.65   slew 109.9
  spare_0_6_g5/Y (INVx1)         899.60
  _079844_/Y (MAJx2)             943.81
  ...
  u_cfg_regs.reads[31]/D        1344.68   slack -64.08

FREEZE's gates had taken the near groups, so the pair's inverter came
from ``spare_0_6``, 35 µm away; the event nets from the ready inputs had
40 to 62 ps of slack before the change (``_015451_`` 40.6, ``_025861_``
46.2, ``net17957`` 49.3, ``net18191`` 61.5 ps). The list of used cells
also showed the ID bit 8 gate's own input moved onto its output,
because the stage moved every load of the old net after the gate had
joined it.

t2, the events held at a register-side input where one idles the net,
single gates from inverted copies, the timed gates placed first, and
the read-data loads taken before any gate joins them. Timing met
(setup +34.8 ps, hold +14.0 ps, as the start), but sign-off's ``equiv``
failed at 8 registers, ``u_cfg_regs.queue[*][22]`` and ``[31]``: the
response slots load the read-data nets on every request, and the nets
are 0 on all but a CfgRd, so the terms that set ID bit 9 and the
read-back bit made them 1 on a CfgWr of index 0 or 3 too. The
equivalence checker found the same at ``fab_rsp_cfg_data[9]``.
``scripts/eco_find.py`` now checks that each read-data net is 0 on
every request but a CfgRd, and a term that sets a bit takes the read
opcode as well.

t3, the read opcode in the set terms. Sign-off's ``equiv`` passed, but
its ``electrical`` check failed at 7 pins::

  fail slew/func/SS: 7 pins over; worst spare_7_5_g3/B 0.4252 ns (at most 0.32), spare_3_5_g2/B 0.4215 ns (at most 0.32)

FREEZE's true value ran from one spare inverter at ``spare_1_5`` to
gates at ``spare_3_5`` and ``spare_7_5``, 115 µm away. A first repeater
scheme chained the buffers from one far load to the next and took 7;
the stage now feeds each far group (over 45 µm from the driver) from a
buffer next to it, through buffers 45 µm apart, which takes 2.

t4, the release layout. The checks below are its own.

The equivalence checker
-----------------------

The routed netlist against the patched sources directly, with release
1.1's or the grade's synthesis stages as hints, had not ended after
780 s. The check is made in two steps instead (``make
e7200-equiv-final``): the patched copy's synthesis against the sources
(``e7200-equiv``, equivalent, also in CI), then the ECO's netlist against
that synthesis (``make equiv-netlists``), in which the FREEZE flop takes
the RTL register's name in the checker's copy (``--rename``). That step
ends equivalent in under a minute; without the rename it had not ended
after two minutes. On release 1.2's netlist the same step fails, as it
must: ``Found difference for PO: fab_rsp_cfg_data[8]``. Unused spare
flops stand unpaired with their registers free.

Paths of the change
-------------------

``make e7200-paths`` times every load of the 78 changed nets in release
1.2's start and in the ECO's result (worst of SS and FF, each with its
own extraction), into ``runs/eco_7200_paths.csv``. The worst after the
ECO, with setup before and after:

================================  ==========  =========  ==================================
load                              before      after      what
================================  ==========  =========  ==================================
``remap15109/C``                  +95.6 ps    +38.1 ps   MEM_WRITES event from
                                                         ``mc_cmd_ready``, NAND2 and INV
``_079844_/C``                    +49.3 ps    +56.0 ps   READS event, one NAND2 from the
                                                         inverted copy in place of INV and
                                                         hold buffer
``_101289_/B``                    +125.5 ps   +79.7 ps   ERRORS, snoop error input held
``_089694_/B1``                   +316.3 ps   +103.0 ps  ID bit 8 into a response slot
``spare_0_5_f0/D`` (FREEZE)       untimed     +371.4 ps  the flop's next state
================================  ==========  =========  ==================================

The worst hold among the changed loads is +37.1 ps at FF (a scan input
on a net that gained a load; +26.4 ps before). Sign-off's worst paths of
the block are where release 1.2's are: setup +46.2 ps at SS from
``fab_req_valid`` to ``u_fab_ingress.ready_rd_q`` (release 1.2: +47.4
ps), hold +9.9 ps at FF (+9.3 ps).

Release 1.2 and release 1.3
---------------------------

Sign-off's figures of run 14's recorded layout beside run 13d's
(``runs/grade_comparison.rst`` has the full table, ``make
g7200-compare``):

====================================  ===========  ===========
figure                                release 1.2  release 1.3
====================================  ===========  ===========
setup slack, func, SS                 +47.4 ps     +46.2 ps
setup slack, shift, SS                +745.6 ps    +745.6 ps
hold slack, FF (both modes)           +9.3 ps      +9.9 ps
hold slack, SS (both modes)           +18.9 ps     +17.7 ps
placed logic cells                    73,073       73,073
cell area                             10,701 µm²   10,701 µm²
wire length                           709,607 µm   710,913 µm
vias                                  852,668      853,307
power, workload at 900 MHz            75.11 mW     75.11 mW
static drop, worst rail, nominal      2.31%        2.31%
line and branch coverage, %           99.82/99.76  99.82/99.76
mutants, all and control, %           93.3/95.0    93.3/95.0
DRC violations                        0            0
====================================  ===========  ===========

Goals and frozen items
----------------------

Sign-off's ``frozen`` check compared the result with release 1.2's
routed DEF: 0 changes of base layers, placement, clock tree, ports,
pins, pin order and outline, 0 cells added, removed, resized or moved,
78 nets rerouted. The stage changed the pins of 74 nets: 34 new ones
(the gates' outputs and the repeaters), 32 existing nets that gained or
lost a load, and the tie nets of the 8 groups whose cells left them.
The router moved 4 neighbours to fit them (``_003935_``, ``_049443_``,
``_053988_``, ``net11903``, found by comparing the two DEFs' routes), so
the goal is 78.

Checks that ran
---------------

- Seeded faults: sign-off's ``faults`` check, 9 of 9 caught by the
  bench (430 s). The mutant draw put none of its 50 mutants in the
  changed lines; it caught 28 of 30 and 19 of 20, the same survivors as
  release 1.2.
- The counter wrap (``make e7200-wrap``): every counter wrapped from
  ``0xfffffffe``.
- Scan shift of the ECO's routed netlist (``make e7200-checks``): 18
  chains, 13,631 flops, the FREEZE flop at chain 13, place 166, and the
  chains equal to release 1.2's flop for flop.
- Four-state reset check on the patched sources, SLVT share, port
  registers, feed-through, grid share and the spare cells (used cells
  off their tie nets, unused ones on them): pass.
- The early run of the patched synthesis, placed with the grade's
  settings (``make e7200-early``, in CI): lock, placement, exceptions,
  constrained and sdc pass.

Release runs
------------

Release 1.3 is built from commit ``213d4d9``. In a clean clone of it,
with ``build`` a link to an empty folder, ``make signoff`` rebuilt every
level and ran each sign-off run and own check:

============================  ====================================================  ===========================
part                          result                                                note
============================  ====================================================  ===========================
release 1.0 sign-off          FAIL, mutants: ``make exited with 2`` in the bench    the disk filled while a run
                              build (``Vbench__pch.h.fast.gch``)                    elsewhere copied the
                                                                                    project for its faults
release 1.0 own checks        pass
release 1.1 sign-off          killed for memory                                     five other runs shared the
                                                                                    machine
release 1.2 flow and checks   routed DEF byte for byte equal to the working one;
                              equivalence, own checks, bump offset drop pass
release 1.2 sign-off          killed for memory                                     as above
release 1.3 stage             start equal to the fingerprint; DEF byte for byte
                              equal to the working one; both modes' timing pass
release 1.3 sign-off          ``SIGNOFF PASS home_agent_7200_eco: 30 passed``,
                              recorded (``--record``)
release 1.3 own checks        equivalence in two steps, scan chains equal to
                              1.2's, four-state, SLVT, port registers, feed-
                              through, grid, spare cells, bump offset drop: pass
============================  ====================================================  ===========================

The runs that did not finish were run again in the same clone, with
nothing else heavy on the machine: ``signoff run signoff/home_agent.toml``
gave ``SIGNOFF PASS home_agent: 29 passed``, ``make eco-signoff`` gave
``SIGNOFF PASS home_agent_eco: 30 passed`` with its equivalence and
checks, and ``signoff run signoff/home_agent_7200.toml`` gave ``SIGNOFF
PASS home_agent_7200: 30 passed``, each with its record check passing.
``signoff run signoff/home_agent_7200_eco.toml --release`` gave ``SIGNOFF
PASS home_agent_7200_eco: 31 passed`` on the same layout in the working
checkout (run 14g). ``make views`` there wrote, read back and compared
the views of release 1.3 (``port_arcs: PASS, largest difference -0.94
ps``) and of release 1.2 with the views fix (``-0.93 ps``); release 1.1's
set, whose sign-off report the working build had lost, was written again
from the clean clone's report and passes as before (``-11.13 ps``, shift
pessimism). CI passed on a clean clone of ``e7bd3d3`` with an empty HOME
(``ci: 14 passed, 0 failed``, 1,693 s beside these runs).

DRC over the change
-------------------

Sign-off's ``drc`` check draws 52 of the die's 260 windows a run. The
recorded run's draw and seeds 11 to 28 on the ECO's layout (``signoff
run signoff/home_agent_7200_eco.toml --only drc --seed N``, as ``make
e7200-drc-draws`` runs them) each found 0 violations. Together they
drew 236 of the 260 windows (``runs/drc_windows_7200_eco.csv``), and 66
of the 67 windows that hold a wire of a changed net
(``runs/drc_changed_windows_7200_eco.csv``, written by
``scripts/drc_windows.py --changed-nets``)::

  union of 19 draws: 236 of 260 windows (90.8%), 24 never drawn
  windows with changed wires: 67, drawn 66, never drawn 1 c3r5
  drc_windows: FAIL, a window with changed wires was never drawn

Window c3r5 (29.4 to 39.1 µm across, 47.7 to 57.2 µm up) is the one
core window that no draw took, so the draws are not even over the die
(core windows took 760 hits where an even draw gives 627, macro windows
78 where it gives 182). It stays a listed miss: the change's wires there
have not been through the kit's DRC deck. Seeds 29 to 32 were started
and stopped unfinished, so they count for nothing here.

The views' optimism at fab_wdat_valid
--------------------------------------

Release 1.2's views failed their comparison at one port, ``fab_wdat_valid``:
the setup arc at FF was 2.74 ps optimistic (2.50 ps in shift mode, 1.49
ps at TT). Read step by step at FF in func mode, with no driving cell:

- The view's arc (``home_agent_func_FF.lib``, ``setup_rising``) at zero
  port and clock transition reads 168.90 ps rising and 172.73 ps
  falling, so 938.27 ps of slack at 1,111 ps.
- The block's worst path falls from the port through its buffer, an
  AND2 and a row of full adders to ``u_fab_ingress.ready_wdat_q`` and
  arrives at 301.53 ps. In full adder ``_082061_`` it goes from CI to
  CON and then by the cell's arc from CON to SN (+12.95 ps). The clock
  arrives at 134.93 ps and the setup time is 8.87 ps, so the block
  needs 175.47 ps: slack 935.53 ps.
- The block's third path is the same but goes from CI to SN directly in
  that adder and arrives at 298.79 ps: slack 938.27 ps, the view's
  figure. With the CON to SN arcs of the 62 full adders cut in the
  block's session, the block reads 938.27 and 942.10 ps, the view's
  values, at FF, moves by the view's 1.49 ps at TT, and shows the same
  at ``mc_cmd_ready`` (+1.04 ps at TT, +1.46 ps rising at SS, hidden
  behind its falling edge).

So the timing model writer leaves every path through an arc from one
output of a cell to another out of its setup arcs, and keeps it in its
hold arcs. Input transition, clock latency, endpoint, port buffer,
derate and corner were each compared and agree. Release 1.1 has no
worst port path through such an arc. The layout is not at fault, so the
fix is in ``flow/views.tcl`` (commit ``d700952``): each session cuts
those arcs for a moment, measures each input's worst slack to a
register, rise and fall apart, and raises that pin's setup tables by
the slack gained. Run on copies of the scripts against the grade's
layout, the comparison then passes with the largest optimism at +0.01
ps:

==============  =========  ========
session         before     after
==============  =========  ========
func FF         +2.74 ps   +0.00 ps
func TT         +1.49 ps   +0.00 ps
shift FF        +2.50 ps   -0.24 ps
==============  =========  ========

No other port got worse, and on release 1.1's layout nothing is raised
and the views come out byte for byte the same. The fix holds one
constant shift per port and edge, measured at zero transitions; at 20
to 80 ps of port transition this port is still 0.38 ps optimistic, like
the other ports (0.15 to 0.45 ps), and no output path crosses such an
arc in any session, so that case is untested.
