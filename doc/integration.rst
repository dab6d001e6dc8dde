Home agent tracker: integration notes
=====================================

The home agent sits beside the memory controller of its subchannel, one
copy for each of the 24 subchannels. It is a hard block on the M1 to M7
stack, the chip's whole stack, with no shape on M8, M9 or their vias.
These notes give what the chip needs to place, power, clock and time it.
The ports and their behaviour are in :doc:`interface`. Release 1.1 is
release 1.0's layout with the ECO of run 11, four cells that answer a
read of an invalid directory code with Err. The grid and drop figures
are those of the delivered layouts, run 17's (release 2.0: run 18's).
The clock, port margin and view figures are those that ``make views``
wrote from the layouts of runs 09c to 16, named by their run; the views
of the layouts of runs 17 and 18 were not written.

Outline and pins
----------------

================  =========================================================
item              value
================  =========================================================
die               195.696 x 123.930 µm, origin at the south-west corner
core              191.376 x 119.610 µm, 2.160 µm from each die edge
rows              443 rows of 0.270 µm, site ``asap7sc7p5t``
macros            eight ``fakeregfile_128x64`` in one row along the south edge
================  =========================================================

============  =====  =======================================================
edge          pins   interfaces and layers
============  =====  =======================================================
west          1,024  ``fab_`` (data ports lowest), ``ring_in_`` at the north
                     end, ``rclk``, ``rrst_n``, on M4 and M6
east          321    ``ring_out_`` at the height of ``ring_in_``, M4 and M6
south         588    ``mc_rdat_`` and ``mc_wdat_`` under the macro row,
                     ``mc_cmd_``, ``uclk``, ``urst_n`` east of it, M5 and M7
north         363    ``snp_``, ``scan_``, on M5 and M7
============  =====  =======================================================

The pin order along each edge is written by ``flow/floorplan.tcl`` and
kept in the LEF view, and ``home_agent.pins.csv`` lists it. The ring pins
on the west and east edges face each other, so the ring's own pipeline
stages in the neighbours line up with the two stages inside the block.

Placement and orientation
-------------------------

The block may be placed in any of the four orientations that keep its
rows horizontal. Each moves the pin sides as below; nothing inside the
block depends on the orientation, and the cells and macros are legal in
all four, since the block's rows flip with it.

===========  =============  ==============  =======  ===========  ============
orientation  ``fab_``,      ``ring_out_``   ``mc_``  ``snp_``,    ring flows
             ``ring_in_``                            ``scan_``
===========  =============  ==============  =======  ===========  ============
R0           west           east            south    north        west to east
MY           east           west            south    north        east to west
MX           west           east            north    south        west to east
R180         east           west            north    south        east to west
===========  =============  ==============  =======  ===========  ============

The ring enters on the ``ring_in_`` side and leaves on the other, so a
copy in MY or R180 sits on a ring segment that runs east to west. The
``mc_`` pins stay on the south edge in R0 and MY and move north in MX and
R180, so the memory controller sits south of the block in the first two
and north of it in the others.

The bumps must land on the block's M7 straps, and the static drop
depends on where. The chip places the block in R0 so that its 25 µm
bump array sits at (12.5 + dx + 25i, 12.5 + dy + 25j) µm from the
block's south-west corner, VDD where i + j is even, with

- dx within ±1.25 µm across the straps, and
- dy within ±2.5 µm along them.

Inside that box every 12 µm pad covers two or three 0.544 µm straps of
its own rail (4.86 µm apart, the rails 2.43 µm apart) and every bump row
lies on the straps, which run from y = 2.151 to 121.779 µm. Landing
alone would allow any dx, and any dy from -10.3 to +9.3 µm, but the drop does
not hold there: at dy = +9.3 µm VSS reaches 3.33%, and at dx = +1.9 µm
or more the VSS pad nearest write-data register file 0 loses its
nearest strap and VSS reaches 3.39% (run 12, on the grid of that run).
At the worst point of the box, (+1.25, +2.5) µm, sign-off's drop is
19.3 mV (2.75%) on VDD and 19.0 mV (2.72%) on VSS
(``signoff/home_agent_bump_offset.toml``, run 17).
Another orientation moves the bumps against the macro row, where the
drop is spent, and needs the drop run again with the chip's feed points.

Routing over the block
----------------------

None. The chip's stack ends at M7, and the block uses every layer from
M1 to M7 for its own signals and grid (its M7 straps take 29.9% of the
tracks and its wires the rest). The chip may place nothing inside the
block's outline on any layer; its wires reach the block only at the
pins on the die edge, and its power only through the bumps on the M7
straps. Signals that must cross the block's place use the ring's own
feed-through (``ring_in_`` to ``ring_out_``) or go round it.

Clocks and resets
-----------------

- uclk is the memory controller's clock at 800 MHz, and the fabric stop
  and the link port must run on the same clock at the block's edge.
  rclk is the ring clock at 1.0 GHz and is asynchronous to uclk. No
  functional signal crosses between the two.
- In shift mode both clocks run at 100 MHz with ``scan_en`` at 1.
- urst_n and rrst_n are asynchronous, active low, and pass a two-flop
  synchronizer inside the block. The clocks must run while a reset is
  low. urst_n must reset the memory controller, the fabric stop and the
  link port together with the block, because transfers in flight on
  their links are dropped.
- The port budgets count from the mean clock arrival at the block's
  registers (``at_mean_arrival`` in the SDC). The chip's clock edge at
  the ``uclk`` and ``rclk`` pins must therefore come early by the block's
  mean insertion delay, so that the block's registers clock with the
  chip's reference edge. The Liberty views carry that delay as the clock
  pins' clock-tree path, which a timer adds when the chip's clocks are
  propagated.

Clock arrival at the sinks, from the block's clock pin with an ideal
edge there, in ps (``clocks_MODE_CORNER.txt`` of the views; run 09c):

=====  ===================  =====================  =====================  =====================
clock  sinks                SS: least, mean, most  TT: least, mean, most  FF: least, mean, most
=====  ===================  =====================  =====================  =====================
uclk   12,925 registers     255, 267, 287          194, 202, 218          158, 166, 178
uclk   8 register files     191, 215, 238          146, 163, 181          120, 134, 148
rclk   644 registers        183, 185, 188          138, 141, 144          112, 116, 119
=====  ===================  =====================  =====================  =====================

The func and shift modes give the same figures (shift was written at SS
and FF), since the tree holds nothing that the mode switches;
``scan_en`` only opens the clock gates. The block's own SDC drives the
clock pins through a BUFx2, which adds about 16 ps at SS
(``make port-registers`` reads a uclk mean of 283 ps with it).
The register files' clock comes earlier on purpose, which their input
paths pay for (``runs/r09_closure_margins.rst``). ``make port-registers``
finds the registers on port paths within 20.3 ps of the uclk mean and
3.3 ps of the rclk mean at SS.

Port timing
-----------

The block meets these outside delays, at 5% on-chip variation, with a
BUFx2 driving every input and 5 fF on every output.

=================  =====  ============  ===============================
ports              clock  outside       left to the neighbour
=================  =====  ============  ===============================
``fab_``           uclk   440 ps        the rest of 1,250 ps
``mc_``            uclk   500 ps        the rest of 1,250 ps
``snp_``           uclk   625 ps        the rest of 1,250 ps
``ring_``          rclk   400 ps        the rest of 1,000 ps
``scan_``, shift   both   25% of 10 ns  the rest of 10 ns
=================  =====  ============  ===============================

Every output comes straight from a register and every input goes
straight to one, except the readies and valids that the synchronized
reset also clears.

For flat timing the block keeps this much slack through its ports at
the budgets above, without a driving cell and with 5 fF loads
(``port_margins_MODE_CORNER.txt`` of the views; run 09c), in ps:

=========  ==========  ==========  ==========  ==========
ports      setup, SS   hold, SS    hold, FF    hold, FF,
           func        func        func        shift
=========  ==========  ==========  ==========  ==========
``fab_``   112 / 183   37 / 90     18 / 36     18 / 36
``mc_``    156 / 191   42 / 91     14 / 33     14 / 33
``snp_``   137 / 148   31 / 111    14 / 37     14 / 37
``ring_``  287 / 226   29 / 104    13 / 44     13 / 44
``scan_``  432 / 327   36 / 149    13 / 60     13 / 60
=========  ==========  ==========  ==========  ==========

Each cell gives inputs / outputs. An input's minimum delay is 0 at the
mean clock arrival: the chip's path into an input must not bring new
data before that point, and the block's own hold slack behind its pins
is then at least 12.8 ps (ring inputs, FF).

The Liberty views hold the block's 5% on-chip variation (10% on the
register files) in their setup and hold arcs only. Their clock-to-output
arcs and the clock pins' tree paths are nominal, so the chip must time
the views with its own early and late delay derates (``set_timing_derate
-early``/``-late``), with propagated clocks, and with no ``-cell_check``
derate on this cell. So timed, every view agrees with the block at every
port (2,293 ports, setup and hold) within these figures, in ps, view
less block (``port_arcs.txt`` of the views, run 12):

=====  ======  ======================  ======================
mode   corner  setup, largest          hold, largest
=====  ======  ======================  ======================
func   SS      -1.02 (fab_rsp_valid)   -0.51
func   TT      -0.52                   -0.34
func   FF      -0.60                   -0.26
shift  SS      -10.34 (snp_rsp_valid)  -10.23 (fab_rsp_ready)
shift  FF      -0.60                   -11.13 (fab_rsp_ready)
=====  ======  ======================  ======================

A negative figure is pessimism of the view. No port is more than
0.02 ps optimistic. The shift views ask up to 11.1 ps more than the
block at three ports, which costs the chip margin only; its cause in
the view writer was not found (run 12). The block meets hold with 15 ps
of margin in its own repair; 2,546 hold buffers on the port-input
registers pay for it (run 09).

Reset sequence
--------------

Each reset is asynchronous, active low, and passes a two-flop
synchronizer in its own domain; its clock must run while it is low.

1. Assert urst_n (with the memory controller's, the fabric stop's and the
   link port's resets) and rrst_n, in any order, with both clocks
   running. From the second edge of its clock after a reset falls, every
   valid and ready output of that domain is 0.
2. Hold each low for at least three edges of its clock.
3. Release them in any order. The uclk readies rise at the third rising
   uclk edge after urst_n rises, and a request presented in that cycle
   is taken. The first ring beat taken is the one presented at the third
   rising rclk edge after rrst_n rises.

Each domain may be reset alone: the ring keeps running through a uclk
reset, and uclk traffic goes on through an rclk reset, during which ring
beats are dropped. :doc:`interface` gives the rules in full.

Fabric stop and sockets
-----------------------

- The fabric stop may register its requests. It may present a request
  of a class whose ready was 1 in the previous cycle, and the block
  takes it in the cycle it is presented, even if that class's ready has
  fallen meanwhile.
- Lines and completions on ``fab_rdat_`` and ``fab_rsp_`` need no
  ordering against snoops on ``snp_``. The caching agents must instead
  use ``snp_req_state``: a socket with an outstanding RdOwn holds a
  snoop marked M until its line or CmpOwn has arrived, and answers every
  other snoop at once. The other requester rules are listed in
  :doc:`interface`.

Power
-----

The grid runs M1 and M2 rails along the rows, M5 straps north-south
(also over the macros, down to their M4 supply pins), and M6 and M7
straps. The block expects the chip's power bumps as a 25 µm array over
it, VDD and VSS alternating, each landing on every M7 strap of its rail
under its pad: 50 feed points for each rail, listed in
``signoff/home_agent.power.toml`` (``make power-sources`` writes them
from the floorplan).

Track share under supply wires, from the routed DEF of run 17
(``scripts/grid_share.py``, which takes each layer's spacing table from
the stack's LEF, so a track within w/2 + 0.088 µm of a strap of width w
counts as taken on M4 to M7):

=====  =======  ===========  ==========================================
layer  share    limit        what
=====  =======  ===========  ==========================================
M1     23.5%                 rails along the rows, across the tracks
M2     12.6%                 rails along the rows
M3     0.0%                  via landings only
M4     0.0%
M5     35.4%                 0.312 µm straps, a pair every 2.7 µm
M6     17.4%    20%          0.288 µm straps, a pair every 5.4 µm
M7     29.9%    30%          0.544 µm straps, a pair every 4.86 µm
=====  =======  ===========  ==========================================

The requirement allows 3% static drop per rail, measured from the bump
points on M7. The stack ends at M7 and the bumps land on the block's own
straps, so no grid of the chip lies between the bumps and the block: the
block's figure is the whole on-die drop from the bumps to its cells, and
it is held to the 3% alone. The drop ahead of the bumps (package and
bumps) is the chip's to budget and is not part of this figure. (Earlier
notes added the chip's drop ahead of the bumps to the block's and left
the chip 0.17%; that reading is withdrawn.)

Sign-off's static drop on release 1.1's layout of run 17, at the typical
corner (0.7 V), at the 68.9 mW of the bench's workload run on the final
netlist without cell delays. The drop analysis adds the 2.00 mW that the
specification gives for an SRAM macro to each register file's Liberty
power, and the eight take 51.66 mW of the total:

=====  ========  =====  ==============================================
rail   drop      share  worst place
=====  ========  =====  ==============================================
VDD    17.5 mV   2.50%  write-data register file 1, (23.8, 19.1) µm
VSS    15.9 mV   2.27%  write-data register file 0, (6.3, 18.7) µm
=====  ========  =====  ==============================================

Each rail keeps at least 0.50% of its 3% at the nominal offset, and
0.25% at the worst offset of the placement rule above.

Scan
----

Scan has 18 chains: chains 0 to 15 on uclk (807 or 808 flops each,
``scan_in[15:0]`` to ``scan_out[15:0]``) and chains 16 and 17 on rclk
(322 flops each), 13,569 flops in all. No chain mixes clocks. The scan
flops have only an inverted output, so a chain inverts at every flop.
``scan_en`` at 1 selects the shift path in both domains; it is a port
with the test budget of 25% of the 10 ns shift period, and it reaches
every flop through its own buffer tree. Both clocks shift at 100 MHz.

``home_agent.scan_chains.txt`` of the views gives each chain's flops in
order from ``scan_in``. The chains are stitched by place after global
placement and regrouped by clock leaf once the trees stand, so their
order follows the layout, not the RTL. ``make scan-sim`` shifts a
pattern through every chain of a netlist and reports each chain's length
and inversion count.

Register files
--------------

The eight ``fakeregfile_128x64`` macros come with a typical view only
(Liberty, LEF and a behavioural model). What rests on it:

- Timing at SS and FF uses the typical view with a 10% derate, early and
  late, so every path to or from a macro pin is an estimate (sign-off
  says so at each run). Their input setup slack at SS is +180 ps or
  more and their input hold slack at FF +16.5 ps or more (run 09); their
  50 ps hold and 218 ps clock-to-output are the same at every corner.
- Power takes the view's own figure, 4.44 to 4.47 mW a macro on the
  workload. The static drop adds the specification's 2 mW to it.
- LVS sees each macro as its LEF pins; the kit has no LVS deck in any
  case, and sign-off traced metal and vias to the pins.
- A real memory with other timing, a different pin place or more power
  would need the block's clock lift, its hold repair and its grid
  checked again.

Hand-off views
--------------

``make views`` writes into ``build/views/``, from the ECO's routed
database of release 1.1, each timing view in a session of its own:

==============================  ==============================================
file                            what
==============================  ==============================================
``home_agent_func_SS.lib``,     Liberty timing views of the func mode
``_TT``, ``_FF``
``home_agent_shift_SS.lib``,    Liberty timing views of the shift mode
``_FF``
``home_agent_func.sdc``,        each mode's constraints as the timer holds
``home_agent_shift.sdc``        them, without driving cells
``home_agent_SS.spef``,         parasitics of each corner (the kit has one set
``_TT``, ``_FF``                of extraction rules, so the three agree)
``home_agent.v``                the routed netlist
``home_agent.lef``              the LEF abstract on the M1 to M7 stack
``home_agent.odb``, ``.def``,   the routed database and DEF, the GDS
``.gds``
``home_agent.pins.csv``         the pin order along each edge
``home_agent.scan_chains.txt``  the scan chains' order
``stack/``                      the stack's technology LEF, RC, tracks and
                                KLayout files from ``scripts/derive_stack.py``
``grid_ir.txt``                 track share of every layer and the static
                                drop of each rail, with their runs
``clocks_*.txt``,               clock arrival and port slacks per mode and
``port_margins_*.txt``          corner
``readback.txt``                each view read back (LEF into the router,
                                Liberty into the timer, SPEF against the
                                netlist)
``port_arcs.txt``               every timing view's port slacks against the
                                block's own, every port, setup and hold
``MANIFEST.txt``                every file with its mode, corner, sha256 and
                                the commit that built it
==============================  ==============================================

The stack script removes only M8, M9 and their vias from the kit's
technology view, so the kit's rules and decks apply.

Design rule checks
------------------

Sign-off's DRC runs the kit's deck on 52 of the die's 260 windows
(tiles of 9.8 x 9.5 µm, 20 columns by 13 rows) in each run, drawn at
random and seldom on the register files. Five draws of the release 1.1
layout, the recorded run's and seeds 11 to 14, each found no violation
and together covered 168 windows, 64.6% of the die
(``runs/drc_windows.csv``, run 12). The 92 windows never drawn lie 31
on the register-file row, 20 along the die's edge and 41 in the core,
with a cluster east of the macros. The chip's own full-chip DRC is the
first check of those windows and of the routing over the macros.

The 900 MHz grade
-----------------

``home_agent_7200`` is the block for the DDR5-7200 part: release 1.1's
function at uclk 900 MHz, laid out afresh in the same slot (run 13,
``runs/r13_grade_7200.rst``). A chip takes one grade or the other for
all its copies. ``make views`` writes the grade's views into
``build/views-7200/`` with the same files and names as release 1.1's.

These are the same as in the sections above: the die, the pins and
their order on every edge (sign-off's ``frozen`` check against release
1.0's routed DEF), the four orientations, the bump array and its
placement rule, no routing over the block, rclk at 1.0 GHz, the ring
and its two-cycle feed-through, the resets, shift mode at 100 MHz with
18 chains on the same ports, the register files and the interface
behaviour of release 1.1.

What differs:

- uclk is 1.111 ns. The fabric stop, the memory controller and the link
  port run on the same 900 MHz clock.
- The port budgets are the same shares of the shorter cycle:

  ==========  =====  ==========  ===========================
  ports       clock  outside     left to the neighbour
  ==========  =====  ==========  ===========================
  ``fab_``    uclk   391.072 ps  the rest of 1,111 ps
  ``mc_``     uclk   444.4 ps    the rest of 1,111 ps
  ``snp_``    uclk   555.5 ps    the rest of 1,111 ps
  ``ring_``   rclk   400 ps      the rest of 1,000 ps
  ==========  =====  ==========  ===========================

- Clock arrival at the sinks, in ps, from ``clocks_MODE_CORNER.txt`` of
  the grade's views (func and shift agree):

  =====  ===================  =====================  =====================  =====================
  clock  sinks                SS: least, mean, most  TT: least, mean, most  FF: least, mean, most
  =====  ===================  =====================  =====================  =====================
  uclk   12,987 registers     240, 259, 285          179, 195, 219          144, 159, 183
  uclk   8 register files     156, 176, 203          123, 137, 158          105, 116, 133
  rclk   644 registers        179, 186, 190          134, 140, 143          107, 114, 116
  =====  ===================  =====================  =====================  =====================

- Slack through the ports at those budgets, without a driving cell and
  with 5 fF loads, in ps (``port_margins_MODE_CORNER.txt``), inputs /
  outputs:

  =========  ==========  ==========  ==========
  ports      setup, SS   hold, SS    hold, FF
  =========  ==========  ==========  ==========
  ``fab_``   65 / 147    46 / 100    16.9 / 50.4
  ``mc_``    68 / 114    23 / 114    7.0 / 44.9
  ``snp_``   76 / 82     35 / 103    5.0 / 41.0
  ``ring_``  270 / 244   36 / 78     14.9 / 33.3
  ``scan_``  347 / 270   12 / 151    4.6 / 67.5
  =========  ==========  ==========  ==========

  The ``scan_`` row is the shift mode's, the others func. The block's
  own hold slack behind its input pins at FF is 5.0 ps at the ``snp_``
  inputs, 7.0 ps at the ``mc_`` inputs and 4.6 ps at ``scan_in`` and
  ``scan_en``, against at least 12.8 ps in release 1.1. A chip that
  times hold 4 to 6 ps worse flat than with the block alone must add
  delay ahead of those inputs.
- The views' port arcs agree with the block within 2 ps at every port
  (largest optimism +0.01 ps). The timing model writer drops paths
  through a full adder's CON to SN arc from setup arcs, and
  ``flow/views.tcl`` raises the setup tables by what those paths take.
  Views of release 1.2 written before run 14 lack this and are 2.74 ps
  optimistic at ``fab_wdat_valid`` (setup, FF).
- Power is 74.7 mW on the workload at 900 MHz (run 17, 55.95 mW of it in
  the eight register files, with the specification's 2 mW a macro added
  in the drop). The grid carries it at the same bumps with M5 straps of
  0.312 µm (35.4% of the tracks), M6 0.544 µm on a 7.29 µm pair pitch
  (19.8%, limit 20%) and M7 0.544 µm (29.9%, limit 30%). Sign-off's drop
  at the nominal bump offset is 17.9 mV (2.56%) on VDD and 17.1 mV
  (2.44%) on VSS, and at the worst offset of the rule, (+1.25, +2.5) µm,
  20.0 mV (2.86%) and 20.4 mV (2.92%)
  (``signoff/home_agent_7200_bump_offset.toml``). The grade's bump rule
  keeps 0.08% of the 3% on VSS at its worst point.
- Each uclk scan chain holds 811 or 812 flops, the spare flops among
  them (13,631 flops in all).
- Five draws of sign-off's DRC windows on the grade's layout found no
  violation and covered 169 of the 260 windows (65.0%); 30 of the 91
  never drawn lie on the register-file row (``runs/drc_windows_7200.csv``,
  run 13).

Spare cells
~~~~~~~~~~~

The grade carries 62 groups of spare cells for a later metal-only
change, on a 10 x 7 grid over the core (the points on the register-file
row are left out), 682 cells in all, about 1% of the logic cells. Each
group holds, named ``spare_C_R_`` by its grid column and row:

==========  ============================================  =====
name        cell                                          count
==========  ============================================  =====
``tie``     ``TIELOx1_ASAP7_75t_L``, drives the group's   1
            net ``spare_C_R_lo``
``g0-g1``   ``NAND2x1_ASAP7_75t_L``                       2
``g2-g3``   ``NOR2x1_ASAP7_75t_L``                        2
``g4-g5``   ``INVx1_ASAP7_75t_L``                         2
``g6``      ``AOI21x1_ASAP7_75t_L``                       1
``g7``      ``OAI21x1_ASAP7_75t_L``                       1
``g8``      ``BUFx2_ASAP7_75t_L``                         1
``f0``      ``SDFHx1_ASAP7_75t_L`` scan flop on uclk      1
==========  ============================================  =====

Every gate input and the flop's D are on the tie net, and the gate
outputs are open. The gates are held out of repair. The flop's clock
comes from the uclk tree, and its SE, SI and QN are on scan_en and its
chain like any other flop's, so a change that uses one keeps its place
in the chain and must keep SE and SI. ``runs/spare_cells_7200.csv``
gives each group's place in the routed layout (lower-left cell corner
and spread, in µm), written by ``scripts/spare_cells.py``.

Release 1.3
-----------

``home_agent_7200_eco`` is release 1.2's grade with two register
changes, laid out by the grade's flow from its own sources in release
1.2's slot (run 17). Its pins, pin order and outline are release 1.0's
(sign-off's ``frozen`` check), its grid, bumps and spare groups are the
grade's, and its placement, tree and routing are its own. Its views are
written by ``make views`` into ``build/views-7200-eco/``; they were not
written for run 17's layout.

The register map changes:

=======  =========================  ==========  =====================================
release  level                      ID          CONTROL (index 0x03)
=======  =========================  ==========  =====================================
1.0      ``home_agent``             0x48410130  none, a CfgRd returns 0
1.1      ``home_agent_eco``         0x48410130  none, a CfgRd returns 0
1.2      ``home_agent_7200``        0x48410130  none, a CfgRd returns 0
1.3      ``home_agent_7200_eco``    0x48410230  RW, reset 0, bit 0 FREEZE
=======  =========================  ==========  =====================================

Software tells the releases apart by ID bits 15:8. The FREEZE edges and
what a reset in mid-freeze does are in ``doc/interface.rst``. The 800
MHz block has no spare cells and stays at release 1.1.

Timing, power and the drop of run 17: setup +48.0 ps at SS, hold
+13.6 ps at FF, 75.21 mW, and a drop of VDD 2.55%, VSS 2.44% at the nominal bump
offset and VDD 2.85%, VSS 2.91% at the worst offset allowed
(``signoff/home_agent_7200_eco_bump_offset.toml``). The 62 spare groups
of the grade are all unused (``runs/spare_cells_7200_eco.csv``).

The scripts of an earlier layout of release 1.3, a metal-only ECO of
release 1.2's layout with 35 spare cells in 8 groups
(``eco/layout_7200.tcl``, run 14), stay in the tree outside the build.
Their function finder does not find its nets on the present netlist;
they build at commit ``96af5d0``.

Release 2.0
-----------

``home_agent_7200_b0`` is the grade's full-layer revision: release 1.3's
function, cycle for cycle at every port, with each register-file port
clocked only in the cycles that use it and the library's hold buffers in
hold repair (run 15, ``runs/r15_release_2_0.rst``). The chip sees the
same die, pins and pin order (sign-off's ``frozen`` check against release
1.2's routed DEF), the same bump array and rule, the same register map
as release 1.3 (ID ``0x48410230``, CONTROL with FREEZE), the same clocks,
resets, scan ports and 18 chains. ``make views`` writes its views into
``build/views-7200-b0/`` with the same files and names as the grade's.

What differs for the chip:

- Power on the workload at 900 MHz is 47.04 mW (run 18's layout,
  sign-off run 18a), against 74.7 mW in release 1.2, for the chip's
  power budget. On run 15's layouts the register files' share falls
  from 55.95 to 28.72 mW (the specification's 2 mW a macro included),
  and the clock network, registers and logic stay within 0.7 mW of
  release 1.2's. The register files' view is typical only, so these are
  estimates.
- The grid and bumps are release 1.2's. Sign-off's drop at that power on
  run 18's layout is VDD 1.42%, VSS 1.45% at the nominal bump offset
  and VDD 1.38%, VSS 1.61% at the worst offset of the rule
  (``signoff/home_agent_7200_b0_bump_offset.toml``, run 18d).
- The hold slack that the block keeps behind its pins at FF, without a
  driving cell and with 5 fF loads, in ps (``port_margins_MODE_FF.txt``
  of release 2.0's views of run 15; the views were not written again for
  runs 17 and 18), inputs / outputs, against release 1.2's:

  =========  =============  =============
  ports      release 1.2    release 2.0
  =========  =============  =============
  ``fab_``   16.9 / 50.4    18.2 / 41.3
  ``mc_``    7.0 / 44.9     21.2 / 42.9
  ``snp_``   5.0 / 41.0     9.3 / 37.4
  ``ring_``  14.9 / 33.3    9.0 / 86.5
  ``scan_``  4.6 / 67.5     20.2 / 52.1
  =========  =============  =============

  The ``scan_`` row is the shift mode's. The least is 9.0 ps behind the
  ``ring_`` inputs and 9.3 ps behind the ``snp_`` inputs, so a chip that
  times hold 4 to 6 ps worse flat than with the block alone keeps a
  margin at every input. The views' port arcs agree with the block
  within 2 ps optimistic at every port (largest difference -2.56 ps,
  pessimistic, ``mc_wdat_ready`` in shift at SS).
- Inside the block, run 18's layout keeps +3.0 ps of hold at FF in
  sign-off.
- The register files are clocked 12 to 18 ps later at SS and 1 to 8 ps
  later at FF than in release 1.2. This stays inside the block.
- The spare groups are release 1.2's 62 groups on the same grid, each
  with the same cells (``runs/spare_cells_7200_b0.csv``), all of them
  unused, so release 2.0 can take metal-only changes as release 1.2 did.
  Their places within a group follow release 2.0's own placement.
- Release 2.0's layout is its own: a metal-only change made for release
  1.3 does not apply to it.


Release 3.0
-----------

``home_agent_e80`` is the derivative for platforms whose memory round
trip reaches 128 uclk cycles (memory behind CXL expanders, or two 3DS
RDIMMs a channel): release 2.0's function and register map at
N_ENTRIES = 80, with 96 read-return slots, at uclk 800 MHz (run 16,
``runs/r16_release_3_0.rst``). It needs a slot of its own. ``make views``
writes its views into ``build/views-e80/`` with the same files and names
as release 1.1's.

================  =========================================================
item              value
================  =========================================================
die               237.006 x 149.850 µm (35,515 µm²), origin at the
                  south-west corner
core              232.686 x 145.530 µm, 2.160 µm from each die edge
rows              539 rows of 0.270 µm, site ``asap7sc7p5t``
macros            eight ``fakeregfile_128x64`` and four ``fakeregfile_64x64``
                  in one row along the south edge, 160.8 µm long
ID                ``0x48410250`` (N_ENTRIES 80, version 2), CONTROL with
                  FREEZE at index 0x03
================  =========================================================

What the chip sees:

- The same ports on the same edges in release 1.0's order along each
  edge, spread over the longer edges (``scripts/pin_order.py`` against
  release 1.0's floorplan). ``mc_rdat_`` and ``mc_wdat_`` stay under the
  macro row and ``mc_cmd_``, ``uclk`` and ``urst_n`` east of it. The pin
  positions and layers are the derivative's own: take them from
  ``home_agent.pins.csv`` of its views.
- The same clocks, resets, scan ports and 18 chains, of 1,150 or 1,151
  uclk flops and 322 rclk flops, about 11.5 µs of shift at 100 MHz.
- The same interface rules, with the sizes and the three timing changes
  of ``doc/interface.rst`` (section Release 3.0). A read is still sent to
  memory only while a read-return slot is reserved for it.
- Throughput at 80 entries (``runs/round_trips_e80.rst``): reads alone
  hold 0.5 lines per cycle up to a 128-cycle round trip and fall to
  0.4965 at 129, reads with WbOtoI hold it up to 152, and the workload
  holds 0.5000 at 128. A platform with longer round trips than 128
  cycles needs more entries than the accepted range gives.
- Power on the workload at 800 MHz is 58.70 mW (run 17), for the chip's
  power budget, with the specification's 2 mW for each of the twelve
  register files included in the drop. The register files' view is
  typical only, so this is an estimate. Sign-off's drop at that power is
  1.38% (VDD) and 1.39% (VSS) at the nominal bump offset, and 1.53% and
  1.58% at the worst offset of the placement rule
  (``signoff/home_agent_e80_bump_offset.toml``). The grid is release
  1.0's M6 and M7 straps (17.2% and 29.7% of the tracks here) with M5 at
  0.216 µm.
- The bump array is the block's 25 µm array over the larger die, with the
  same placement rule: the feed points are listed in
  ``signoff/home_agent_e80.power.toml`` (66 for VDD and 69 for VSS).
- 86 spare groups of release 1.2's cells on a 13 x 8 grid
  (``runs/spare_cells_e80.csv``), all unused, so that the derivative can
  take metal-only changes.
