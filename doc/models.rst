Home agent protocol models
==========================

We check the home agent's protocol and its tracker pipeline with two
Murphi models, both run by rumur. The message model covers what the
sockets, the home and memory say to each other. The pipeline model
covers the tracker tables cycle by cycle. Both are small on purpose, so
that requests collide, entries and slots run out, and every race of the
chain and merge rules is reached.

``make model`` generates C with rumur, compiles it with ``cc -O2
-mcx16`` and runs each verifier with ``MODEL_THREADS`` threads (4 by
default). Products are placed in ``build/murphi/``. A verifier exits
non-zero on a failed invariant or assertion, an ``error`` statement, a
deadlock or a failed progress property, and the target fails with it.
``make model-mutants`` builds each model with one fault switched on and
fails unless every one of them is caught.

Message model
-------------

``model/murphi/messages.m`` holds:

- sockets with MOSI cache states, a data version flag, one outstanding
  request per line, writebacks in flight and silent drops of S copies,
- the fabric request path (reads unordered, writebacks in order) and
  the writeback data path in writeback order,
- one ordered path per socket and line from the home, carrying
  ``fab_rdat_``, ``fab_rsp_`` and snoops,
- the home: entries with read and writeback classes and ``WB_RESERVE``,
  same-line chains, the resolver table, the snoop merge, the writeback
  merge, and separate free lists for read-return and write-data slots,
- memory with the 6-bit directory code (O vector rotated as specified)
  and a data version flag, and a read-return queue that waits for a
  free slot.

Data is a single "latest" flag per copy. A store by the M holder clears
the flag on every other copy of the line, in caches, buffers, messages
and memory.

Invariants:

- one owner: at most one socket in M or O, and M excludes every other
  copy,
- every valid cache copy holds the latest data, and every read returns
  it (checked when the socket takes ``rdat``),
- after quiescence the directory names exactly the owner, lists every
  sharer and holds a valid code, and memory is current for I and S,
- every memory command comes from the head of its chain,
- Murphi's deadlock check, and the progress property that the tracker
  can always drain (one-line run only, see below).

Every row of the resolver table that ends in Err, and every response
that the spec counts as a protocol error, is an ``error`` in the model,
because the modelled agents keep the requester rules.

Pipeline model
--------------

``model/murphi/pipeline.m`` is one rule per uclk edge, with the inputs
of the cycle (arrival and its line, ``mc_cmd_ready``, which read returns,
whether R2 needs a write, which finished head retires) chosen by the
ruleset. It holds:

- entries with valid, head, CAM tail flag, next pointer and phase,
- C0 and C1 registers, the free-entry pick register and the C1 bypass
  register (the allocation of the cycle before),
- C2 arbitration among heads, the C3 ``mc_cmd_`` register and its
  one-entry holding register,
- R0 to R3 with stalls when R3's write cannot load C3,
- a ghost arrival rank per entry, used only by the invariants.

The CAM view lags the chain by one cycle: the new entry's tail flag is
set, and its predecessor's cleared, when the allocation leaves the
bypass register. The next pointer is written at allocation.

Invariants:

- no entry is allocated twice, and C1 never holds a request without a
  free entry in the pick register,
- exactly one head and one chain end per line with entries, and the CAM
  tail flag agrees with the chain,
- the walk from the head follows arrival order and reaches every entry
  of the line,
- only heads are active, and only heads send memory commands,
- no command is lost: an issued read sits in C3 or the holding register,
  a write in C3, a return in R0 to R3,
- the progress property that the tracker can always drain.

Sizes and results
-----------------

Measured on this machine with 4 threads, rumur 2025.02.02.

==================  ==============================================  =========  =====
run                 size                                            states     time
==================  ==============================================  =========  =====
messages_one_line   3 sockets, 1 line, 3 entries (1 reserved),      100 438    5 s
                    1 read-return slot, 1 write-data slot
messages_two_lines  2 sockets, 2 lines, otherwise as above          6 724 788  117 s
pipeline            3 entries, 3 lines, one request class           28 793     32 s
==================  ==============================================  =========  =====

A full ``make model`` took 3.5 minutes here, compilation included.
The two-line run checks safety and deadlock but not the progress
property. Rumur's progress proof is single-threaded and took the run to
about 390 s. Four entries with three lines in the pipeline model did not
finish in 15 minutes for the same reason.

What the models leave out
-------------------------

Message model:

- SNOOP_EN and SOCKET_MAP (every socket is snooped, map is identity),
  config packets and the counters,
- the fourth socket (the directory code still has four),
- backpressure on ``mc_cmd_``: a command takes effect when issued, which
  is exact because only the head issues and the controller keeps
  same-line order,
- the snoop response input register: a response is taken as it is sent,
- more than one request of one socket to one line.

Pipeline model:

- the writeback class and reserve (one request class), config packets,
- the slot free lists and beat 1 of read returns (R0 takes one beat),
- snoop, response and data ports (a finished head retires after any
  delay),
- line addresses (lines are small integers).

Decisions
---------

The models pass only with these rules, and the RTL must keep them.

Protocol:

- An entry that receives RspIWb from the owner frees its read-return
  slot at once, because its data then comes from the writeback. The
  RTL keeps an equivalent rule instead, described below.
- The writeback merge takes the waiting writeback of the snooped owner
  wherever it stands in the chain. The writeback's entry retires with
  the merged write, and CmpWb is sent after that write's data.
- Only the head sends memory commands. The next head starts only after
  the previous head's write command and data have left.
- Reads may hold at most ``N_ENTRIES - WB_RESERVE`` entries, counted over
  read entries. A writeback may take any free entry.
- The write for CmpOwn (O{R; V} to M{R}) carries the line as read from
  memory, so the read-return slot is held until that line has gone to
  memory.
- A snoop is delivered to a socket only after every completion that the
  block sent to that socket for the same line before the snoop.
- A socket sends no writeback of a line while its own read of that line
  is outstanding. The model's sockets keep this rule. We did not run a
  counterexample for it.
- The memory controller takes commands while its read returns wait for
  ``mc_rdat_ready``. This matters once ``RR_SLOTS`` is below the number
  of entries that can read.

Pipeline:

- The pick register for cycle t+1 masks the entry allocated in cycle t.
- In C1 the compare with the bypass register wins over a CAM tail hit.
- A CAM hit on a head that retires in the same edge is a miss, and the
  new request becomes head.
- ``fab_req_ready_rd`` counts requests in C0 and C1 against the free
  entries, so the pick register is never empty when C1 holds a request.
- At C3 the R3 write has priority, then the holding register, then the
  C2 winner. C2 picks only when C3 or the holding register is free at
  that edge.
- When R3's write cannot load C3, R0 to R3 stall and ``mc_rdat_ready``
  is 0 for a return that R0 cannot take.

Checks of the checks
--------------------

Each invariant was seen to fail with one fault switched on
(``MUTANT`` constant, ``make model-mutants``).

===  ==================  ===========================================  =======  =============================================================
no.  run                 fault                                        states   result
===  ==================  ===========================================  =======  =============================================================
1    messages_one_line   a snoop may overtake an earlier completion   354      invariant "one owner"
2    messages_two_lines  read-return slot kept after RspIWb           618 497  deadlock
3    messages_one_line   owner kept in the directory after RspIWb     12 738   invariant "directory agrees after quiescence"
4    messages_one_line   RdOwn from the O owner is an error           11 131   error "RdOwn from the owner"
5    messages_one_line   O sharer taken for the owner on RdOwn        15 026   error "CmpOwn to a socket that is not the owner"
6    messages_one_line   a chained WbMtoI writes before it is head    398      assertion "memory command from an entry that is not the head"
7    messages_one_line   RspIWb before its writeback handled as RspI  676      assertion "read returned stale data"
1    pipeline            allocated entry not masked from the pick     48       assertion "entry allocated twice"
2    pipeline            hit on a retiring head links behind it       2 710    invariant "one head per line"
3    pipeline            no compare with the bypass register          48       invariant "one head per line"
4    pipeline            C3 loser dropped instead of held             80       invariant "no command lost"
5    pipeline            C2 picks while the holding register is full  307      invariant "no command lost"
===  ==================  ===========================================  =======  =============================================================

Mutant 7 is the old merge that only took a writeback already in the
table. Its late writeback would then find M{A}, the fault behind the
late WbOtoI. Mutant 2 with the slot freed at RspIWb is the design.

Counterexamples for the testbench
---------------------------------

These are protocol faults, not model errors. Each is given as the
sequence of messages, so the testbench can replay it as a directed case.

Completion overtaken by a snoop (line X, directory I):

1. Socket 1 sends RdOwn X, then socket 0 sends RdShared X. Both take
   entries, socket 0's behind socket 1's.
2. The home reads I, sends ``rdat`` M to socket 1 and writes M{1}. The
   entry retires and socket 0's entry becomes head.
3. The head reads M{1} and sends SnpShared to socket 1.
4. The snoop reaches socket 1 before its ``rdat``. Socket 1 has no copy
   and answers RspI.
5. The home sends memory data to socket 0 as S and writes S{0}.
6. Socket 1 then takes ``rdat`` M. Socket 1 holds M and socket 0 holds S.

Read-return slot held on RspIWb (two lines X and Y, 3 entries with 1
reserved, ``RR_SLOTS`` and ``WD_SLOTS`` both 1):

1. Socket 1 reaches M on X through RdOwn. Socket 0's RdOwn X waits
   behind it and becomes head when it retires.
2. Socket 1 sends WbMtoI X. The writeback takes the reserved entry behind
   socket 0's RdOwn X, and its data takes the only write-data slot.
3. Socket 1 reaches M on Y through RdOwn and sends WbMtoI Y. Socket 0
   sends RdShared Y, which takes the last read entry.
4. Both heads read memory. RdShared Y's return takes the only
   read-return slot, finds M{1} and sends SnpShared to socket 1, which
   answers RspIWb.
5. WbMtoI Y has no entry and its data has no slot. RdOwn X's return
   has no slot, so it never snoops socket 1 and the merge of WbMtoI X
   never happens. Nothing moves.

With the slot freed at RspIWb, RdOwn X takes its return in step 5,
merges WbMtoI X, and the entry and the data slot come free for WbMtoI Y.

Specification changes
---------------------

The interface specification now carries the snoop delivery order, the
writeback-after-read rule for caching agents, the CmpOwn write data and
the memory controller's command acceptance.

The RTL does not free a read-return slot when its entry receives
RspIWb. It sends a read to memory only while a read-return slot is
reserved for it, so the deadlock of the second counterexample needs
more reading entries than slots. With ``N_ENTRIES`` at 48 and
``RR_SLOTS`` at 64 every entry can hold a slot, and the deadlock cannot
occur. Above 64 entries it can, and the early free would then be
needed. This is a listed weakness of the sizing range, not of the
chosen size.
