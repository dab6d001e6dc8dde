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
deadlock, a failed progress property or a cover property that was never
hit, and the target fails with it. The covers show that the races named
below are reached. ``make model-mutants`` builds each model with one fault switched on and
fails unless every one of them is caught.

Message model
-------------

``model/murphi/messages.m`` holds:

- sockets with MOSI cache states, a data version flag, one outstanding
  request per line, writebacks in flight, silent drops of S copies and
  the snoop rule for an outstanding read (see Decisions),
- the fabric request path (reads unordered, writebacks in order) and
  the writeback data path in writeback order,
- a fabric path per socket and line from the home for ``fab_rdat_`` and
  ``fab_rsp_``, and a separate snoop path per socket and line, so a snoop
  can overtake a line or completion sent before it,
- the recorded state in every snoop: S for a sharer (the other holders
  of O included), M or O for the recorded owner,
- the home: entries with read and writeback classes and ``WB_RESERVE``,
  same-line chains, the resolver table, the snoop merge, the writeback
  merge, and separate free lists for read-return and write-data slots,
- memory with the 6-bit directory code (O vector rotated as specified)
  and a data version flag, and a read-return queue that waits for a
  free slot.

Each path holds at most one message, because a socket has one request
per line outstanding and only the head of a chain snoops.

Data is a single "latest" flag per copy. A store by the M holder clears
the flag on every other copy of the line, in caches, buffers, messages
and memory. A read must return the latest data at the moment the home
sends it. A line that the socket uses once may go stale while it is in
flight, which is allowed. A line that the socket
caches must still be the latest when it arrives.

Invariants:

- one owner: at most one socket in M or O, and M excludes every other
  copy,
- every valid cache copy holds the latest data, and every read returns
  it (checked when the home sends ``rdat``),
- the recorded owner holds the line in M or O, has its writeback in
  flight, has a line or CmpOwn granting it ownership in flight, or has
  answered the snoop of the head that is resolving the line,
- after quiescence the directory names exactly the owner, lists every
  sharer and holds a valid code, and memory is current for I and S,
- every memory command comes from the head of its chain,
- Murphi's deadlock check, and the progress property that the tracker
  can always drain (one-line run only, see below).

Every row of the resolver table that ends in Err, and every response
that the spec counts as a protocol error, is an ``error`` in the model,
because the modelled agents keep the requester rules.

Covers, each of which must be hit:

- "snoop waits for the line it overtook": a snoop marked M reaches a
  socket before the line or CmpOwn of its RdOwn,
- "line used once after SnpInv": a SnpInv reaches a socket before the
  line of its RdShared,
- "WbOtoI waits behind the reader its owner answered RspFwdO": the owner
  keeps O, evicts, and its WbOtoI joins the chain before the reader's
  directory write,
- "WbOtoI leaves sharers": a WbOtoI reads O{A; B} and writes S{B}.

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

The CAM view lags the chain by one cycle. The new entry's tail flag is
set, and its predecessor's cleared, when the allocation leaves the
bypass register. The next pointer is written at allocation, and a
retiring head activates its follower from it. The cover "head retires
the cycle after its follower linked" shows that a head retires while
its new follower is still in the bypass register.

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

==================  ==============================================  ==========  =====
run                 size                                            states      time
==================  ==============================================  ==========  =====
messages_one_line   3 sockets, 1 line, 3 entries (1 reserved),      172 486     4 s
                    1 read-return slot, 1 write-data slot
messages_two_lines  2 sockets, 2 lines, otherwise as above          13 115 732  143 s
pipeline            3 entries, 3 lines, one request class           28 793      22 s
==================  ==============================================  ==========  =====

A full ``make model`` took 3.4 minutes here, compilation included, and
``make model-mutants`` took 3.2 minutes. The separate snoop path, the
held snoops and the use-once flag nearly doubled the message model,
which had 100 438 and 6 724 788 states with the ordered path. The
two-line run checks safety, deadlock and the covers but not the progress
property. Rumur's progress proof is single-threaded and took that run to
about 390 s already at half its present size. Four entries with three lines in the pipeline
model did not finish in 15 minutes for the same reason.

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
- more than one request of one socket to one line,
- the shared request wires and the class readies. Reads and writebacks
  reach the home on separate paths, and each is taken whenever its
  class has room. The ready rule of the specification (a ready of 1 in
  cycle n also takes a request of that class in cycle n+1) is what keeps
  a read from standing on the wires in front of a writeback. It is a
  cycle rule, and neither model checks it.

Pipeline model:

- the writeback class and reserve (one request class), config packets,
- the slot free lists and beat 1 of read returns (R0 takes one beat),
- snoop, response and data ports (a finished head retires after any
  delay),
- line addresses (lines are small integers),
- the one-cycle ready promise: the request source sees the ready of the
  same cycle.

Neither model reaches an invalid directory code, so release 1.1, which
answers a read of such a code with Err instead of handling it as I,
leaves both unchanged. The message model keeps the 6-bit code, but
memory starts at I and is written only with codes of valid MOSI states.
A read return with any other code fails the assertion "invalid directory
code in memory", and the Err rows are ``error`` statements because the
modelled agents keep the requester rules. The pipeline model holds no
directory at all.

Decisions
---------

The models pass only with these rules, and the RTL must keep them.

Protocol:

- Every snoop carries the target's state in the directory it was
  resolved from: S for a sharer (the other holders of O included), M or
  O for the recorded owner.
- A socket whose RdOwn is outstanding holds a snoop marked M until the
  line or CmpOwn of that read has arrived, and then answers from its new
  state. Such a snoop can only have been resolved after the socket's
  own read, so its grant is still on the fabric.
- Every other snoop is answered at once from the socket's present
  state. A SnpInv that meets an outstanding RdShared is answered RspI,
  and the line that arrives later is used once and not cached. The
  socket cannot tell whether its read was resolved before the snoop. If
  it was, the new owner can store while the line is still on the fabric.
- An entry that receives RspIWb from the owner frees its read-return
  slot at once, because its data then comes from the writeback.
- The writeback merge takes the waiting writeback of the snooped owner
  wherever it stands in the chain, but only after RspIWb. The
  writeback's entry retires with the merged write, and CmpWb is sent
  after that write's data.
- A writeback that the owner sends after answering RspFwdO is not
  merged. It runs as its own transaction when it becomes head, reads
  O{A; B} and writes S{B}. Merged, it would record A as owner of a line
  that A no longer holds.
- Only the head sends memory commands. The next head starts only after
  the previous head's write command and data have left.
- Reads may hold at most ``N_ENTRIES - WB_RESERVE`` entries, counted over
  read entries. A writeback may take any free entry.
- The write for CmpOwn (O{R; V} to M{R}) carries the line as read from
  memory, so the read-return slot is held until that line has gone to
  memory.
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
- A retiring head activates its follower from the next pointer written
  at allocation. Its CAM tail flag still shows no follower for a request
  that linked in the cycle before.
- ``fab_req_ready_rd`` counts requests in C0 and C1 against the free
  entries, so the pick register is never empty when C1 holds a request.
- At C3 the R3 write has priority, then the holding register, then the
  C2 winner. C2 picks only when C3 or the holding register is free at
  that edge.
- When R3's write cannot load C3, R0 to R3 stall and ``mc_rdat_ready``
  is 0 for a return that R0 cannot take.

Checks of the checks
--------------------

Each of these faults was seen to fail (``MUTANT`` constant,
``make model-mutants``). The states are those of the recorded run. With
4 threads the first error found depends on thread timing, so the count
changes from run to run, and mutant 7 sometimes stops first at the
assertion "WbMtoI from a socket that is not the M owner".

===  ==================  ==============================================  =======  =============================================================
no.  run                 fault                                           states   result
===  ==================  ==============================================  =======  =============================================================
1    messages_one_line   sockets ignore the recorded state and answer    664      assertion "read returned stale data"
                         every snoop at once
2    messages_two_lines  read-return slot kept after RspIWb              982 029  deadlock
3    messages_one_line   owner kept in the directory after RspIWb        7 181    invariant "recorded owner holds the line"
4    messages_one_line   RdOwn from the O owner is an error              10 144   error "RdOwn from the owner"
5    messages_one_line   O sharer taken for the owner on RdOwn           20 437   error "CmpOwn to a socket that is not the owner"
6    messages_one_line   a chained WbMtoI writes before it is head       1 266    assertion "memory command from an entry that is not the head"
7    messages_one_line   RspIWb before its writeback handled as RspI     489      assertion "read returned stale data"
8    messages_one_line   writeback after RspFwdO merged into the reader  6 210    invariant "recorded owner holds the line"
9    messages_one_line   line cached after SnpInv met an outstanding     1 698    invariant "one owner"
                         RdShared
1    pipeline            allocated entry not masked from the pick        44       assertion "entry allocated twice"
2    pipeline            hit on a retiring head links behind it          2 520    invariant "one head per line"
3    pipeline            no compare with the bypass register             113      invariant "one head per line"
4    pipeline            C3 loser dropped instead of held                57       invariant "no command lost"
5    pipeline            C2 picks while the holding register is full     220      invariant "no command lost"
6    pipeline            retiring head finds its follower from the       2 847    invariant "one head per line"
                         CAM tail flag
===  ==================  ==============================================  =======  =============================================================

Mutant 7 is the old merge that only took a writeback already in the
table. Its late writeback would then find M{A}, the fault behind the
late WbOtoI. Mutant 2 with the slot freed at RspIWb is the design.
Mutant 3 used to be caught only by the quiescence check. The invariant
"recorded owner holds the line" now stops mutants 3 and 8 as soon as the
old owner takes its CmpWb.

Counterexamples for the testbench
---------------------------------

These are protocol faults, not model errors. Each is given as the
sequence of messages, so the testbench can replay it as a directed case.

Snoop overtaking the line it was resolved after (line X, directory I,
mutant 1):

1. Socket 1 sends RdOwn X, then socket 2 sends RdOwn X. Both take
   entries, socket 2's behind socket 1's.
2. The home reads I, sends ``rdat`` M to socket 1 and writes M{1}. The
   entry retires and socket 2's entry becomes head.
3. The head reads M{1} and sends SnpInv, marked M, to socket 1.
4. The snoop reaches socket 1 before its ``rdat``. Socket 1 has no copy
   and answers RspI.
5. Socket 1 takes ``rdat`` M and stores.
6. The home sends the line read from memory, now stale, to socket 2 and
   writes M{2}. Socket 1 and socket 2 both hold M.

With the snoop state, socket 1 holds the snoop in step 4 because its
RdOwn is outstanding and the snoop is marked M. After its ``rdat`` it
answers RspFwdI with the stored data, which goes to socket 2. With
RdShared from socket 2 the same sequence ends with socket 1 in M and
socket 2 in S.

SnpInv overtaking the line of a RdShared (line X, directory I, mutant 9):

1. Socket 0 sends RdShared X, then socket 1 sends RdOwn X behind it.
2. The home sends ``rdat`` S to socket 0 and writes S{0}. Socket 1's
   entry becomes head, reads S{0} and sends SnpInv, marked S, to
   socket 0.
3. The snoop reaches socket 0 before its ``rdat``. Its RdShared is
   outstanding, so it answers RspI.
4. The home sends the memory line to socket 1 as M and writes M{1}.
5. Socket 0 takes ``rdat`` S. It must use the line once and stay in I.
   Cached, it is an S copy next to socket 1's M, and stale after
   socket 1's first store.

Writeback after RspFwdO (line X, mutant 8):

1. Socket 2 reaches M on X through RdOwn.
2. Socket 1 sends RdShared X. Its entry reads M{2} and sends SnpShared,
   marked M, to socket 2.
3. Socket 2 answers RspFwdO and keeps O. Before socket 1's entry writes,
   socket 2 evicts and sends WbOtoI X with its data. The writeback takes
   an entry behind socket 1's.
4. Socket 1's entry writes O{2; 1}, sends ``rdat`` S and retires. The
   WbOtoI becomes head, reads O{2; 1}, writes S{1} with its data and
   sends CmpWb.

If socket 1's entry merged the WbOtoI in step 4, it would write O{2; 1}
with the writeback data and send CmpWb. Socket 2 then holds I while the
directory names it as owner, and its next RdShared would be an error.

Read-return slot held on RspIWb (two lines X and Y, 3 entries with 1
reserved, ``RR_SLOTS`` and ``WD_SLOTS`` both 1, mutant 2):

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

Follower linked one cycle before its head retires (pipeline, mutant 6):

1. Entry H is the only entry for line X and has finished.
2. In cycle n a request F to X is in C1, hits H's CAM tail flag and
   links behind it. H does not retire at that edge.
3. In cycle n+1 H retires. F is still in the bypass register, so H's
   tail flag is still set.
4. F must become head from H's next pointer. Taken from the tail flag,
   F is never activated and line X has no head.

Specification changes
---------------------

The interface specification now carries these rules:

- the snoop link and the fabric are separate networks, and a snoop may
  overtake a ``fab_rdat_`` or ``fab_rsp_`` message sent earlier for the
  same line,
- the recorded state in every snoop and the socket rules for a snoop
  that meets an outstanding read,
- the read-return slot freed when the owner's RspIWb arrives,
- the one-cycle promise of ``fab_req_ready_rd`` and ``fab_req_ready_wb``,
- the writeback-after-read rule for caching agents, the CmpOwn write
  data and the memory controller's command acceptance.

The RTL now frees an entry's read-return slot when the owner's RspIWb
arrives, as the model does. Mutant 2 shows the deadlock without it.
