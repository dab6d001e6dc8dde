Run 08: second plan review, three fixes
=======================================

A second review of the plan gave five cases (design review rows 11 to
15). We wrote a directed test for each and ran it on the design as it
stood (RTL of commit ``432a1f1``, the signed-off block of run 07), then
fixed the three that failed and ran the tests, the models, the flow and
the whole sign-off command again.

Tests on the design as it stood
-------------------------------

The bench first learnt the new rules: lines and completions reach a
socket after a fabric delay, sockets follow the snoop-state rule, the
request monitor follows the one-cycle promise, and a registered request
sender can be switched on. ``+case=N`` runs one review case alone.

====  =====================  ======  ===========================================================
case  run                    result  bench message or finding
====  =====================  ======  ===========================================================
1     ``+test=ostate``       FAIL    ``line 0100010001 is modified with 2 holders`` (edge 237)
2     ``+test=ostate``       pass    the WbOtoI is not merged, reads O{0; 1} and writes S{1}
3     ``+test=chains``       pass    every request completes for d = -4 to 12
4     ``+test=full``         FAIL    ``read taken while 40 reads hold entries ... on promise``
5     ``deep-table`` (80)    FAIL    ``no progress: deadlock or lost request`` (edge 3180)
====  =====================  ======  ===========================================================

Both random runs also failed, on stale read data, because a delivered
line now arrives up to 40 cycles late and the old design gave the socket
no way to tell that its grant had gone out. The sign-off bench on that
design gave 12 of 16 items.

In case 1 socket 1's RdOwn line is held 200 cycles in the fabric. Socket
2's SnpShared reaches socket 1 at edge 61, before the line at edge 237.
Socket 1 answers RspI, the directory becomes S{2}, and at delivery
socket 1 installs M next to socket 2's S.

Case 4 fails on the bench's read limit rather than on a hang. The
registered sender loads a 41st read at the edge that takes the 40th,
because ready was 1 in that cycle, and under the new rule the bench
counts it as taken. The old RTL drops ready only when the 40th place
goes and does not take the read, so without that check the read would
stand on the wires in front of the writeback, as the review says.

In case 5 at 80 entries, 72 reads and 8 WbOtoIs fill the table, 64 reads
hold read-return slots while they wait for WbMtoIs, and the WbOtoIs get
no slot to read memory.

Fixes
-----

- ``snp_req_state`` carries the target's recorded state (S, M or O). A
  socket with RdOwn outstanding holds a snoop marked M until its line
  arrives. The plan's assumption that the fabric delivers lines ahead of
  later snoops is withdrawn.
- The request readies now need room for two, and the block also takes a
  request on the previous cycle's ready. A ready of 1 is a promise for
  the next cycle.
- A read frees its read-return slot when the owner answers RspIWb.

Cases 2 and 3 needed no change. The interface page now states both
rules, and the models have a mutant for each.

Results after the fixes
-----------------------

All 12 bench runs pass (4.4 s together in Verilator), ``+socket_rule=old``
still fails case 1, and ``make deep-table`` passes (71 reads and 8 WbOtoIs
held entries together, 72 RspIWb, all done). A copy of the new RTL with
only the slot release taken out hangs again at 80 entries, so case 5
turns on that change alone.

``make model`` passes (messages_one_line 172,486 states in 4 s,
messages_two_lines 13,115,732 in 143 s, pipeline 28,793 in 22 s), and all
15 model mutants fail, the three new ones included.

==================================  ==========  ==========
figure                              run 07      run 08
==================================  ==========  ==========
workload, lines per cycle           0.5000      0.5000
reads alone, lines per cycle        0.2735      0.27
reads with WbOtoI, lines per cycle  0.4330      0.4641
mean holding time, cycles           157.9       154.8
synthesized cells                   56,493      57,687
==================================  ==========  ==========

The workload run uses the default sender, which presents a request
whenever the block would take it (ready now or in the previous cycle).
A sender that looks at the present ready alone saw one place fewer and
gave 0.4990, 0.2667 and 0.4191; the registered sender gave 0.4993. The
reads-only miss grew a little, since its reads fill the table, while the
WbOtoI mix gained from the wider acceptance.

Layout and sign-off
-------------------

Three layouts were built from the new RTL at 8 threads.

The first whole sign-off run failed one item:
``port_buffers: 1 ports meet logic with no buffer or pad between:
fab_rsp_ready``. Setup repair in placement had rewritten a path through
the new request logic and hung an inverter and a NAND2 straight on the
port. ``flow/detail_place.tcl`` now marks every net between a pin and its
own buffer do-not-touch after ``buffer_ports`` (2,294 nets), so repair
works behind the buffers.

The second layout passed every check (setup +96.4 ps at SS, hold +3.7 ps
at FF), but the hold figure was far below the flow's +30.6 ps. The worst
path ran from ``scan_in[7]`` through its port buffer to the SI pin of
``u_tracker.g_entry[19].agent_q[5]``. Timed again with the flow's own
SPEF and sign-off's method, it read +3.3 ps, so extraction was not the
cause. The flow's timing of that path read +33.6 ps, with the clock at
time zero: ``route.tcl``, ``eco.tcl`` and ``views.tcl`` loaded the SDC
without ``::clock_tree_built``, so every stage after the tree timed,
repaired and wrote views with ideal clocks and the port budgets at time
zero. Only the tree stage had propagated clocks. The 35 ps hold margin,
which we had read as extraction spread, had been covering that gap.

The three scripts now set the flag before they read the SDC, and the
hold margin is 15 ps. The tree stage inserts 6,334 hold buffers instead
of 14,132, the route stage 1,376 more.

==========================  ===========  ===========  ===========
figure                      layout 1     layout 2     layout 3
==========================  ===========  ===========  ===========
flow setup, SS              +78.0 ps*    +122.7 ps*   +39.1 ps
flow hold, FF               +29.3 ps*    +30.6 ps*    +9.9 ps
sign-off setup, SS          +53.8 ps     +96.4 ps     +52.5 ps
sign-off hold, FF           +9.7 ps      +3.7 ps      +10.5 ps
sign-off verdict            FAIL (1)     PASS         PASS
==========================  ===========  ===========  ===========

\* ideal clocks in the flow after the tree.

The third layout's whole sign-off run (``--record``, ``build/signoff-rec``,
46 min at ``-j 10``) wrote ``runs/signoff.csv``. Its checks, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  macros       7 of 7 items passed, 234 s
   PASS  crossings    3 of 3 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  rtl          6 of 6 items passed, 504 s
   PASS  parasitics   3 of 3 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 542 s
   PASS  slack        36 of 36 items passed, 546 s
   PASS  corners      11 of 11 items passed, 546 s
   PASS  power        4 of 4 items passed, 1074 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  routing      6 of 6 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1355 s
   PASS  exceptions   3 of 3 items passed, 2284 s
   PASS  clocks       16 of 16 items passed, 2284 s
   PASS  constrained  19 of 19 items passed, 2284 s
   PASS  sdc          21 of 21 items passed, 2287 s
   N/A   levels       no macro is a hardened block with a gds and no
                      netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not
                      compared
   SIGNOFF PASS home_agent: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its worst setup path runs from ``fab_rsp_ready`` into the WRITEBACKS
counter (+52.5 ps at SS), and its worst hold path from
``ring_in_data[155]`` into the feed-through's first stage (+10.5 ps at
FF). IR drop is 2.83% (19.8 mV) on VSS, power 68.9 mW at TT on the
workload, clock skew 20.6 ps, coverage 99.82% of lines and 99.76% of
branches, mutants 28 of 30 and 19 of 20. The notes on the register
files' typical-only view and on the kit's missing LVS deck still hold,
so the macro paths are estimates and LVS traced metal to pins only.

The same command was then run from a clean checkout of commit
``bf33638`` with ``make signoff``, which rebuilt everything from
synthesis to GDS, ran the whole sign-off command and then the project's
own checks (about 60 minutes at 8 threads, beside a CI run).

- The rebuilt layout gave the same figures (setup +52.5 ps, hold
  +10.5 ps, 68.9 mW, 708,730 µm of wire), since the flow runs at a fixed
  thread count.
- The sign-off command ended in ``SIGNOFF PASS home_agent: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``, with
  ``record`` passing 21 of 21 items.
- The own checks passed: scan shift on all 18 chains, the four-state
  reset check (648 cycles, 0 unknown outputs), SLVT at 1.3% of 75,219
  logic instances, port registers within 14.1 ps of the uclk mean at SS,
  the feed-through's two flops on all 321 bits, the 80-entry deep run
  and the grid share.

What was not run: the three surviving RTL mutants are the ones listed
since run 06, and no new test kills them. The registered sender was not
run at 80 entries.
