Run 11: release 1.1, invalid directory codes on reads, as an ECO
================================================================

Release 1.0 handles a RdShared or RdOwn whose directory, read from
memory, is one of the 12 invalid codes as I and counts one protocol
error. A code corrupted from a dirty owner's state then hands the
requester a stale line and records it as the only holder. From release
1.1 such a read is answered with Err on its first resolution, exactly as
the existing Err rows: no snoop, no memory write, the data dropped, the
read-return slot freed, two protocol errors. WbMtoI and WbOtoI are
unchanged. :doc:`../doc/interface` gives the rule and 1.0's.

The change reaches the signed-off 1.0 layout as an ECO. The 1.0 RTL and
layout scripts stay as they were, so ``make final`` still builds the 1.0
database, and the change is carried as follows.

=========================  ================================================
file                       what
=========================  ================================================
``eco/rtl.patch``          two rows of ``dir_resolver.sv``'s error decode
``eco/bench.patch``        reference model, its generated resolver rows,
                           the bench's resolver, 96 new reads, ``+cases=``
``eco/eco.mk``             ``eco-src`` applies both to a copy in
                           ``build/eco/src``, ``eco-synth`` synthesises it,
                           ``eco-final`` runs the layout script and streams
                           the GDS, ``eco-signoff`` signs off
``eco/layout.tcl``         the netlist edit, placement and routing on
                           ``build/pnr/8_eco.odb``
``signoff/home_agent_eco``  its own configuration: the same locked limits,
``.toml``                  a ``[frozen]`` table and its own goals
=========================  ================================================

Review, models and bench
------------------------

The change had the plan's review for architecture changes, from the
requirements, the plan, the interface page and the RTL patch, with its
cases worked by hand through R1 to R3, the slot lists, the entry chain
and the counters. The RTL change held in every case. The four findings
are rows 16 to 19 of :doc:`../doc/design_review`: a line with an invalid
code now stays unreadable until a WbMtoI (stated, the chip takes it as an
uncorrectable directory error), the requester's state after an Err (rule
added: Err grants nothing, no resend), the unchanged ID register (not
changed, stated) and the patch's comment (rewritten).

The Murphi models are unchanged: memory there holds only valid codes, and
the pipeline model has no directory (:doc:`../doc/models`). The Python
reference model takes the change, and 96 rows of its generated
``resolver.hex`` change (12 codes, two reads, four requesters); its own
self-test gives 176 passed and fails those 96 with the old rule.

The bench patch adds case 5 to the directed run: each of the 12 invalid
codes on RdShared and RdOwn from each requester, 96 reads, each behind a
snooping RdOwn of another line whose answers are held until the read is
resolved, with the workload's traffic running and a same-line RdShared,
RdOwn or WbMtoI queued behind. ERRORS is read after each code and must
have risen by exactly two per errored read. 160 reads end in Err, more
than the 64 read-return slots, so a slot left allocated stops the run.
The directed run grows from 61,700 to 70,959 cycles; all twelve runs
take about 3 s. On the 1.0 RTL the patched bench fails at the first such
read::

    BENCH FAIL: memory write not expected (dir 11): #11 op 0 socket 0 txn b addr 0100020002 tag 2 dir 01 acc 60 (test directed, uclk edge 82, time 101875)

The default mutant draw puts no mutant in the changed lines. Six faults
planted there by hand in scratch copies: four were caught (either row's
new term removed, the term inverted, the second error not counted) and
two were not (the "first resolution" condition dropped from either read
row, which no input reaches, since a later resolution never finds an
invalid code). These were not committed as faults of the configuration.

Netlist edit
------------

``r1_initial & d_bad`` and ``l_op`` are already the next states of
``r2_bad`` and ``r2_op``. With WbOtoI already erring on an invalid code
and WbMtoI not reading the directory, the change is

- ``r2_err`` takes ``d_err | (r2_bad_next & ~r2_op_next[1])``,
- ``r2_write_claim`` takes ``claim & ~(r2_bad_next & ~r2_op_next[1])``,

and the targets of a read on an invalid code are already empty. The
script finds the four registers by name, taps the D nets of ``r2_bad``
and ``r2_op[1]``, and adds an INVx1, a NAND2x1, an AO21x1 and an AND2x2
(RVT) in front of the D pins of ``r2_err`` and ``r2_write_claim``. Each
cell takes the sites of the RVT fill cells nearest the mean of its pins
(0.14 to 0.25 µm away), and one FILLERxp5 closes the tail of the fourth.
No base cell moves. Eight nets gain or lose pins; their wires are
removed and the router routes them in three iterations to 0 violations.
The stage then extracts and times the layout. No endpoint missed, so no
repair ran; the stage fails on any negative slack rather than repairing
beyond the change.

==========================  ===========  ===========
from the DEFs               1.0          1.1
==========================  ===========  ===========
logic cells                 71,060       71,064
fill cells                  337,286      337,276
taps, macros                3,219, 8     3,219, 8
nets                        72,861       72,865
==========================  ===========  ===========

Equivalence
-----------

- The equivalence checker proves the ECO netlist (``make eco-equiv``)
  equal to the patched RTL, in 40 s. Against the 1.0 RTL the same
  netlist is not equal, with its first difference at the output
  ``fab_rsp_agent[4]``, so the check sees the change.
- Sign-off's equiv proves all 13,569 registers' next states, 1,032
  outputs and 1,168 macro inputs equal to the resynthesised patched RTL
  (``build/eco/synth``, 57,671 cells), and its rtl check compares the
  netlist with the patched sources.

Sign-off
--------

``signoff run signoff/home_agent_eco.toml --record`` on the layout of
commit ``b2bd7c6``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS home_agent_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were set before the run from the change's size: four cells and
the fill at their tails, eight nets and the router's reroutes of
neighbours.

=============================  ============  ==========  =========
frozen item or goal            1.1           bound       kept
=============================  ============  ==========  =========
ports, pins, pin order         0 changes                 yes
outline, clock tree            0 changes                 yes
placement                      0 changes                 yes
cells added                    4             at most 12
cells removed                  0             at most 16
cells resized or moved         0, 0
nets rerouted                  11            at most 40
=============================  ============  ==========  =========

The fill under the new cells is not counted by the frozen check. The
three nets rerouted beyond the eight are neighbours that the router
moved.

Before and after
----------------

====================================  ================  ================
figure (sign-off unless named)        1.0, run 09c      1.1, run 11
====================================  ================  ================
setup, SS, func / shift               +109.8 / +751.2   +109.8 / +751.2
hold, FF, both modes                  +10.0 ps          +10.0 ps
hold, SS, both modes                  +30.9 ps          +30.9 ps
``r2_err`` / ``r2_write_claim`` D,    n/a               +271.3 / +192.8
setup at SS (flow)
the same, hold at FF (flow)           n/a               +92.0 / +62.7
power, workload                       68.74 mW          68.74 mW
static drop VDD / VSS                 2.26% / 2.29%     2.265% / 2.288%
cell area                             10,538.2 µm²      10,538.5 µm²
SLVT share (``make slvt``)            1.9%              1.9%
grid share M6 / M7                    19.1% / 28.7%     19.1% / 28.7%
die area (goal)                       24,252.6 µm²      24,252.6 µm²
DRC, LVS, routing                     0, pass, 0        0, pass, 0
coverage, lines / branches            99.82 / 99.76%    99.82 / 99.76%
mutants, all / control                93.3 / 95.0%      93.3 / 95.0%
workload throughput                   0.5000            0.5000
====================================  ================  ================

``make eco-checks`` passed on the ECO layout: every chain shifts (18
chains, 0 errors), the four-state reset run, SLVT 1.9%, the port
registers within 20.3 ps of the uclk mean at SS, the feed-through with
exactly two rclk flops per bit, the 80-entry deep run on the patched
sources, and the grid share. The bench's assertions on the read return
(at most 4 cycles to a snoop or write command), the CAM match and
allocation in one cycle and the ring's two cycles ran in every bench run
of the patched copy.

Release build
-------------

Release 1.1 is commit ``a676415``. From a clean checkout of it, with an
empty build folder:

- ``make signoff`` (88 minutes at 12 cores) rebuilt release 1.0 from
  synthesis to GDS, then the ECO on it::

    SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS home_agent_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Both records agreed within 2% (21 of 21 figures each), the ECO's
  frozen items and goals passed with the figures above, the equivalence
  checker proved the ECO netlist equal to the patched RTL, every own
  check passed on both layouts, and the drop at the worst bump offset
  passed (run 12).
- ``signoff run signoff/home_agent_eco.toml --release`` then gave
  ``SIGNOFF PASS home_agent_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults`` (26 minutes at 14 cores).
- ``make views`` then wrote the views of the ECO layout (36 files, a
  manifest naming commit ``a676415``), read back the LEF, the five
  Liberty views and the three SPEF files, and compared every view with
  the block at every port: ``port_arcs: PASS, largest difference
  -11.13 ps (shift FF hold, fab_rsp_ready)``.
- CI (``.ci/run``, empty HOME) passed on a clean clone of the same
  commit: ``ci: 6 passed, 0 failed`` in 885 s, beside the sign-off run.

Not run
-------

- The ECO is not metal-only: four cells take fill sites, so the base
  layers change under them. Spare cells were never placed in 1.0.
- The ID register was left at version 1 (review row 18), so software
  cannot tell the releases apart by it.
- The requester's side of the new rule (keep state, no resend after Err)
  is not simulated, since the bench's agents keep no cache state.
- No timing simulation of the netlist; the new cells are timed by the
  flow and by sign-off only.
