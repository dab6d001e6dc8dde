Design review
=============

The plan of the home agent tracker was reviewed before design work, from
the requirements and the plan alone, by working concrete cases through it
and recomputing its budgets. Each finding below has its failing case. The
plan was then fixed, and :doc:`plan` and :doc:`interface` give it as
fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three C1 hazards. The next free entry, picked from registered
       state, is the entry just allocated, so two back-to-back requests
       take one entry. A request that hits a head retiring in the same
       cycle queues behind it and is never woken. Two back-to-back
       requests to one line both see the same tail flag, which leaves two
       tails.
     - high
     - The allocated entry is masked out of the next pick. C1 also
       compares with the previous cycle's request and links behind it on
       a hit. A hit on a retiring head counts as a miss.
     - Pipeline Murphi model with these bypasses. Testbench directed
       cases (back-to-back allocation, same-line bursts, a request
       meeting a retiring head) in ``+test=chains``.
   * - 2
     - The O state did not name its owner. A sharer of an O line asking
       RdOwn is taken for the owner and waits forever for a writeback. A
       late WbOtoI erases M{A} while A holds the line dirty. The O owner
       cannot upgrade. A merged RspIWb leaves the departed owner
       recorded.
     - high
     - The 6-bit code records the O owner (52 of 64 codes). The final
       directory is set after all responses. A socket sends no read while
       its own writeback is unacknowledged. The O owner upgrades with a
       completion without data.
     - Message Murphi model covering the three sequences.
       ``+test=ostate``.
   * - 3
     - Reset of one domain. With credits and no ready, the uclk reset
       dropped transfers and credits, and a read return from before the
       reset reached a reused tag and corrupted another line. Ring beats
       around rrst_n were lost with no rule.
     - high
     - Valid/ready links, with ready registered and held at 0 through
       reset and the synchronizer release. urst_n resets the uclk
       domain's partners together. The first ring cycle after rrst_n is
       specified, and the feed-through valids are reset.
     - ``+test=ureset`` and ``+test=rreset``, each with a transfer in the
       first cycle after release.
   * - 4
     - Above 64 entries, slots tied to requests deadlock. All 64 slots
       are held by reads waiting on RspIWb, their writebacks cannot get a
       slot, and the writeback data blocks the in-order write-data
       channel. Extra entries add no read throughput.
     - high
     - Slots are bound to data, with a free list per buffer, so
       N_ENTRIES is independent of the buffers.
     - Message model with the slot lists at their smallest size.
       ``+test=full`` (table full, writebacks crossing snoops).
   * - 5
     - Throughput. The 2:1 workload rewrites every read, which loads
       ``mc_wdat`` at 100% and the read-return read port at 133%. That
       needs 1.67 beats per cycle on a subchannel that carries one.
     - high
     - The figure counts memory lines per cycle against a memory model
       that shares one beat per cycle. One buffer read feeds both the
       requester and the rewrite. The plan budgets every macro port,
       rewrites and snoop data included.
     - ``+test=workload``, which prints ``FIGURE lines_per_cycle``,
       signed off as ``bench_lines_per_cycle`` of at least 0.5.
   * - 6
     - A read holds its entry for about 137 cycles, so 64 entries cover
       only about 119-cycle round trips for reads that change no
       directory. WbOtoI reads first and holds an entry as long.
     - medium
     - The plan derives the covered round trip from N_ENTRIES (71
       cycles for reads alone at the chosen 48 entries, with the
       writeback reserve). A shortfall at 128 cycles is a listed miss
       with its figure and cause (0.2735 and 0.4330 lines per cycle).
     - ``+test=readsonly`` and ``+test=wbotoi``.
   * - 7
     - Eight macros and four channels in the 87.5 µm west half leave
       5 µm channels, too small for the registers and for the hold
       buffers that the macros' 50 ps hold needs. About 586 ``mc_`` pins
       fall in 20 µm of edge.
     - high
     - A row of about 105 µm with 8 to 10 µm channels. The ``mc_rdat``
       and ``mc_wdat`` pins lie under the whole row on M5 and M7, and the
       ``mc_cmd`` pins east of it.
     - Floorplan and placement run with the congestion map at global
       route. ``scripts/check_floorplan.py`` holds pin sides and
       keep-outs.
   * - 8
     - IR drop. With a 50 µm bump array the clustered macros alone drop
       30 to 59 mV on one rail (hand calculation, M6 and M7 at about
       0.4 Ω per square) against 21 mV allowed.
     - high
     - A 25 µm power bump array, each bump landing on every M7 strap of
       its rail under its pad. Strap widths are set from the first IR run
       within the track shares.
     - Sign-off's IR check from the first full pass. The track-share
       report ``scripts/grid_share.py``.
   * - 9
     - The path from read return to snoop or write command, 4 cycles,
       loses the ``mc_cmd`` register to a read in C3 in the same cycle
       and takes 5 cycles.
     - medium
     - R3 has fixed priority, from a registered R2 flag. The C3 read
       waits in a holding register.
     - Testbench assertion on the 4-cycle bound, with a directed case
       that aligns R3 and C3.
   * - 10
     - Feed-through. A valid flop gated by its own valid keeps 1 after
       the last transfer, so stage 2 repeats its data every cycle, and a
       synchronous reset cannot clear it.
     - medium
     - The valid flops are ungated and reset. Only the data flops are
       gated, by the incoming valid.
     - ``+test=ring``, asserting that each input beat leaves exactly
       once, two cycles later.

The same review checked these points and found them sound:

- RdShared and RdOwn on I and S.
- WbMtoI in both orders against a same-line read, with the RspIWb merge.
- Snoops to sockets that dropped a clean copy.
- Snoop data landing after memory data.
- The entry index as the tag.
- Pin counts per edge against the layers' tracks.
- The CAM cycle, about 0.72 ns of LVT logic and wire at SS against about
  1.15 ns available after uncertainty and clock-to-q.
- Every port registered against its budget.
- The feed-through's 2-cycle latency across the block.

Second review
-------------

A second review of the plan, made after the first full pass, worked five
more cases through it. Three held for the design as built and were fixed.
Two had been handled already, and now have tests of their own.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A snoop overtakes the grant it depends on. Socket 1's RdOwn line
       leaves as M{1} and is delayed in the fabric. Socket 2's RdShared
       then sends SnpShared over the separate link, socket 1 has no copy
       and answers RspI, the directory becomes S{2}, and socket 1 later
       installs M. The plan relied on the fabric delivering lines ahead
       of later snoops, which separate networks do not give.
     - high
     - Fixed. Each snoop carries the target's recorded state
       (``snp_req_state``). A socket with RdOwn outstanding holds a snoop
       marked M until its line arrives, and answers every other snoop at
       once. The delivery-order assumption is withdrawn.
     - ``+test=ostate`` case 1 with a long fabric delay (fails with
       ``+socket_rule=old``), random runs with 0 to 40 cycles of delay,
       message model mutant 1.
   * - 12
     - Merging a writeback that the owner sends after RspFwdO records
       O{A; B} although A has left, and later requests wait on A.
     - high
     - Already handled. Only a writeback announced by RspIWb is merged.
       A later WbOtoI runs as its own transaction, reads O{A; B} and
       leaves S{B}. The rule is now stated in the interface page.
     - ``+test=ostate`` case 2, with the RspIWb variant. Message model
       mutant 8.
   * - 13
     - A request that links behind a head in cycle n is never woken if
       the head retires in cycle n+1, because the tail flags show the new
       entry only from n+2.
     - high
     - Already handled. Retirement finds the follower through the link
       written at allocation, not through the tail flags.
     - ``+test=chains`` case 3, sweeping the request over 17 cycles
       around the head's retirement. Pipeline model mutant 6.
   * - 14
     - A sender that registers its request must pick the class from the
       previous cycle's ready. A read loaded as the last read place goes
       then stands on the shared wires with ready 0, and the writeback
       that a read in the table waits for cannot pass.
     - high
     - Fixed. A ready of 1 promises that the block takes that class in
       the next cycle too. The readies need room for two, and the block
       also accepts on the previous cycle's ready.
     - ``+test=full`` case 4 with the registered sender, which also runs
       in ``+test=random +seed=2``.
   * - 15
     - Above 64 entries, reads hold all 64 read-return slots while they
       wait for writebacks after RspIWb. The reserved entries hold
       WbOtoIs that need a slot to read memory, and the writebacks find
       no entry. Nothing moves.
     - medium (the chosen 48 entries cannot reach it)
     - Fixed. The slot is freed when the owner answers RspIWb, because
       the line then comes from the writeback.
     - ``make deep-table`` (80 entries, ``+test=deep``), message model
       mutant 2.

Release 1.1
-----------

The change of release 1.1, a RdShared or RdOwn that reads an invalid
directory code answered with Err instead of handled as I, was reviewed
in the same way from the requirements, the plan, the interface page and
the RTL patch (``eco/rtl.patch``). Its cases were worked by hand through
the resolver's R1 to R3 stages, the slot free lists, the entry chain and
the counters. The RTL change held in every case worked. The findings are
in the specification around it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A line whose code is invalid can never be read again. Release 1.0
       wrote a valid code back at the first read. Now only a WbMtoI
       writes one, so a requester that retries on Err loops, and the
       dirty data of a corrupted O line has no legal way to memory.
     - medium
     - Stated in the interface page. A read does not repair the code,
       every later read or WbOtoI of the line gets Err until a WbMtoI
       writes I, and the chip takes an Err on a read as an
       uncorrectable directory error of the line, without retry. No
       repair request is added, since that needs its own protocol
       change.
     - ``+test=directed +case=5`` (in the directed run): a read queued
       behind each errored read also gets Err and finds the code
       unchanged, and a WbMtoI queued behind gets CmpWb and leaves I.
   * - 17
     - The requester's state after an Err that it did not cause was not
       given. The O owner of a corrupted line that sends RdOwn gets Err
       and may drop the only dirty copy or take M beside a sharer.
     - medium
     - Requester rule added: a read answered with Err grants nothing,
       the requester keeps the state it had and does not send the read
       again. The held-snoop rule also ends on Err.
     - The block's side, no write and the code unchanged, in
       ``+test=directed +case=5``. The testbench's agents keep no cache
       state, so the requester's side is not simulated.
   * - 18
     - The ID register still reads version 1 (0x48410130), so software
       cannot tell release 1.0 from 1.1.
     - low
     - None. The ID is a constant folded into the configuration read
       logic of the frozen netlist, and the ECO is kept to the change.
       The interface page states that both releases read the same ID.
     - Configuration rows of the directed run read 0x48410130.
   * - 19
     - The patch's comment in the resolver strung two clauses and
       described the replaced behaviour.
     - low
     - Rewritten in the patch.
     - Not a test item.

Speed grade 7200
----------------

The plan's section for the DDR5-7200 grade (``home_agent_7200``, uclk at
900 MHz in the same slot) was reviewed from the requirements, the plan
and the 800 MHz block's specification and run records, looking for the
same three kinds of failure. Each finding was checked against the
budget tables and the run records before the plan was fixed. The plan's
grade section in :doc:`plan` gives it as fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The snoop data register to the read-return channel was read as a
       1,117 ps path. That figure is the time available (1,250 less 38,
       65 and 30 ps), so at 900 MHz the path has 978 ps like any other
       register pair. The extra stage proposed for it moves the
       read-return buffer writes, the ``fab_rdat`` beats and the
       ``mc_wdat`` rewrite one cycle later, and the bench, which checks
       content and the fixed latencies only, would still pass.
     - high
     - The item is removed. The grade is built from release 1.1's
       sources, and an RTL change is allowed only where the equivalence
       checker proves it equal to them (same registers, same next-state
       functions), so no stage is added or moved. None was needed.
     - ``make g7200-equiv-final`` (in ``make signoff``) proves the
       grade's routed netlist equal to release 1.1's sources, and
       ``make g7200-equiv`` (in CI) its placed netlist. Run 13.
   * - 21
     - Spare flops with every input tied have no clock, so the timer
       reports unclocked register pins and sign-off's constrained check
       fails, CI's early run too. Clocked but left off the chains, they
       break full scan.
     - medium
     - Spare flops are LVT scan flops on uclk with D tied low, added
       after global placement and before scan stitching and the clock
       tree, so they join a chain and the tree. Only the spare gates
       have every input tied.
     - Sign-off's constrained check and the early run. The scan shift
       simulation of the grade's routed netlist counts 62 of 62 spare
       flops on the chains and shifts all 18 chains (13,631 flops).
       ``scripts/spare_cells.py`` checks every group in the routed
       DEF. Run 13.
   * - 22
     - At the worst offset of the bump rule, VSS dropped 19.3 mV
       (2.76%) at 68.7 mW. Scaled to about 75 mW it is about 21.1 mV,
       over the 21.0 mV limit. Restating the rule for this grade would
       give the chip a tighter placement tolerance, so the slot would
       no longer be the same.
     - medium
     - The bump rule stays (1.25 µm across, 2.5 µm along the M7
       straps). M7 straps widen to 0.62 µm (29.7% of the tracks) and
       M5 to 0.312 µm. M6 stays at 0.416 µm (19.1%), since its next
       legal width passes 20%.
     - Sign-off's ir check of the grade at the nominal offset and, in
       ``signoff/home_agent_7200_bump_offset.toml``, at (+1.25, +2.5)
       µm, both at the 900 MHz workload power; the grid share report.
       Run 13.
   * - 23
     - "About 30 ps short" took the best 800 MHz layout on record
       (+109.8 ps). Runs 06 and 08 gave +58.8 and +52.5 ps and the
       flow's trials +7 to +107 ps, so a fresh layout at 1.111 ns can
       start 30 to 130 ps short, and a 10% SLVT cap sized for 30 ps may
       not close it.
     - medium
     - The plan expects 30 to 130 ps. The SLVT share is set from the
       first routed trial, under the 25% limit.
     - Run 13's first routed trial: setup by path group at SS, SLVT
       share and hold buffers by class. It met timing at 1.5% SLVT
       (sign-off +58.6 ps at SS), so the Vt plan moves SLVT off the
       input ports' cones and short paths instead of adding it.

Metal-only ECO of the 7200 grade
--------------------------------

The plan's section for release 1.3 (``home_agent_7200_eco``, the ID
version and the CONTROL register made of the grade's spare cells) was
reviewed from the requirements, the plan and release 1.2's run record.
The plan's section in :doc:`plan` gives it as fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The ECO starts from release 1.2's database as make rebuilds it,
       and ``[frozen]`` compares the result with that rebuild. A changed
       tool version or thread count that moves one spare group by a site,
       or puts the spare flop at another chain position, still shows no
       change of ``base_layers``, and the 1.3 metal would land on wafers
       whose cells are elsewhere.
     - high
     - Release 1.2's base is fingerprinted in the repository
       (``eco/base_7200.fingerprint``, written by
       ``scripts/base_fingerprint.py``: the sorted instances with
       masters, places and orientations, and the GDS's layers below V0
       with the placements of every cell that holds them). The ECO stage
       checks the rebuilt start against it before any change and stops
       on a difference.
     - ``make e7200-fingerprint-test``: the stage run on a start with
       ``u_cfg_regs.reads[0]`` moved by one site stops with "instances
       differ" before any edit. Every ECO run of run 14 passed the
       check; the clean-checkout ``make signoff`` of run 14 rebuilt the
       start and passed it. Since run 17 release 1.3 is laid out in full,
       and the ECO and this test build at commit ``96af5d0``.
   * - 25
     - The new level has no synthesized netlist or placed database of
       its own, so CI's early run of it cannot run, and a check that
       cannot run fails.
     - low
     - CI synthesizes the patched copy, places it with the grade's
       settings for the early run, and runs the equivalence checker on
       that netlist.
     - CI's steps ``e7200-bench``, ``e7200-wrap``, ``e7200-equiv`` and
       ``e7200-early`` (run 14).

Power and area recovery of the 7200 grade
-----------------------------------------

The plan's section for release 2.0 (``home_agent_7200_b0``, gated
register-file clocks and the library's hold buffers) was reviewed from the
requirements, the plan and the records of releases 1.2 and 1.3. The
plan's section in :doc:`plan` gives it as fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - Left to the tree builder, the gated macro branches would be
       balanced with the registers, 266 to 285 ps at SS against 206 to
       253 ps in release 1.2, and each macro input would need about
       48 ps of hold at FF (run 08's 2,270 buffers). An ICGx1 cannot
       drive a pair's two clock pins (about 50 fF) within the 60 ps slew
       bar.
     - high
     - The gates stay off the tree builder and hang on the lifted feed
       of the pair's nearest register leaf, in the pair's channel, with
       a BUFx12f beside the pins. The feeds are lifted further to make
       up the gate's delay. The enable is timed at the gate's own clock
       pin.
     - Run 15's clock-tree trials: macro clock arrival at SS and FF
       against release 1.2's, at release 1.2's lift (60 to 75 ps late at
       SS) and at the release's (12 to 18 ps late at SS, 1 to 8 ps at
       FF), clock-pin slew 48 to 50 ps at SS, register-file input hold
       cells 150 against 94. Sign-off's clocks and electrical checks
       pass on the release layout.
   * - 27
     - A hold goal of at most 2,000 cells sits at the floor of one cell
       for each of release 1.2's 1,948 endpoints, and moving the port
       registers earlier in the tree only moves their need to the next
       stage (run 09).
     - medium
     - The bound comes from a trial that repairs hold with the hold
       cells on release 1.2's own netlist and tree. The port registers
       keep their place.
     - ``runs/trials/hold_cells_7200.mk``: 2,212 hold buffers (2,789
       hold cells with the buffers that repair resized to HB cells) and
       196.5 µm² against 3,899 and 347.1 µm². ``make b0-hold-bound``
       holds the release to it and fails on release 1.2's layout
       (``make b0-hold-bound-test``). The release misses it by 10% in
       count and 7% in area after three attempts, listed in
       ``signoff/pending``.
   * - 28
     - An enable made a cycle earlier by registering the read choice
       moves the macro read and every ``fab_rdat`` and ``mc_wdat`` beat a
       cycle later. The locked bench checks content and fixed latencies,
       so it passes, and sign-off's rtl and equiv checks compare only with
       release 2.0's own RTL.
     - medium
     - No enable is delayed. Release 2.0 is compared with release 1.3's
       sources at every port in every cycle. The checker cannot take a
       gated clock as a macro port's enable (a macro is compared at its
       pins, and its clock pin differs), so the comparison is a lockstep
       simulation of both designs in every bench run.
     - ``make b0-lockstep``: 12 bench runs, 10,469,178 comparisons, all
       equal. ``make b0-lockstep-test``: a copy whose pair-1 reads come a
       cycle late differs at ``fab_rdat_data`` and ``mc_wdat_data``. The
       checker proves the synthesized and routed netlists equal to
       release 2.0's sources.

Derivative for long memory round trips (release 3.0)
----------------------------------------------------

The plan's section for release 3.0 (``home_agent_e80``, 80 entries with a
larger read-return buffer at 800 MHz) had four faults found against it,
findings 20 to 23 of the plan's review. The plan's section in :doc:`plan`
gives it as fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - A read takes a read-return credit when it is picked for memory and
       returns it when its slot is freed after the line has left, about
       139 cycles later at a 128-cycle round trip. With 64 slots, reads
       alone are capped at 64 / 139 = 0.46 lines per cycle whatever the
       entries.
     - high
     - The read-return buffer has 96 lines: each slice is one
       ``fakeregfile_128x64`` and one ``fakeregfile_64x64``, twelve
       macros, each bank's ports gated. The outline is derived again with
       twelve macros, under the 35,810 µm² ceiling.
     - ``make e80-throughput``: reads alone at 128 cycles on seeds 1 to
       8 give 0.5000 with 68.75 credits in use on average and 69 at most
       (``runs/throughput_e80.csv``), so the entries bind, not the slots.
       Run 16's outline and sign-off's die area goal.
   * - 30
     - The locked bench of release 1.3 cannot run at 80 entries by one
       constant: N_ENTRIES stands in the bench's constants and in the
       reference model, and the ID literal 0x48410230 in the control test
       and in the model.
     - high
     - Make changes exactly four lines in copies (``e80/bench_lines.txt``),
       regenerates the cases with the locked generator and holds each
       copy to release 1.3's bench except in those lines.
     - ``scripts/bench_copy.py check`` in every ``make e80-src``, and
       ``make e80-bench-copy-test``, which fails on a copy with a fifth
       change. The bench's runs pass on the sources and both netlists in
       sign-off.
   * - 31
     - A goal of 0.5 on reads with WbOtoI fails on one idle beat in the
       4,000-cycle window (0.4999), which this mix gives on some seeds
       where the table is not the limit.
     - medium
     - The two further runs take the specification's criterion for
       holding the rate, at least 0.499 on every seed. The workload keeps
       0.5.
     - Seeds 1 to 8 at 128 cycles for both runs (``runs/throughput_e80.csv``)
       and the round-trip sweep (``runs/round_trips_e80.rst``): 0.5000 on
       every seed. Before the lifetime change, seed 4 of the WbOtoI run
       read 0.4998.
   * - 32
     - The plan quoted a cell ceiling of 220,000, twice a routed count,
       where the limits hold 170,000, twice the estimate of synthesized
       cells.
     - low
     - The plan quotes 170,000 and its rule.
     - Sign-off's size check on the release layout.
   * - 33
     - ``snp_rsp_ready`` fell in the cycle after beat 0 of a snoop data
       response when the two-beat response queue filled behind memory
       beats, which take the read-return buffer's write port first. A
       link that sends beat 1 once then loses a response.
     - high
     - The ready is 1 only while the queue holds at most one beat 0
       (``rtl/snoop_unit.sv``), on every level.
     - ``tb/rules/snoop_beat1_tb.sv`` on every level (``make rules``):
       fails on the sources before the mend, passes after (run 17).
   * - 34
     - Only a chain head retired, so a merged writeback behind a waiting
       request kept its entry after its CmpWb, and a table full of reads
       whose owners wrote back could deadlock.
     - high
     - A merged writeback leaves its chain and frees its entry at its
       CmpWb, wherever it stands (``rtl/tracker.sv``), on every level.
     - ``tb/rules/merged_wb_tb.sv`` on every level: fails before the
       mend, passes after (run 17).
   * - 35
     - The grid's own track count took the least spacing beside the M6
       and M7 straps, where the stack's spacing table asks 0.072 µm, so
       the grid held 22.2% and 32.0% against limits of 20% and 30%, and
       the M7 widths were not in the layer's width table.
     - high
     - ``scripts/grid_share.py`` reads the spacing table from the LEF;
       straps of the width tables within the limits, M5 wider to hold
       the drop.
     - Every level's own checks and sign-off's drop at the nominal and
       the worst bump offset (run 17); ``make grid-trials``.
