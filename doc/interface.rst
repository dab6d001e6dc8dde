Home agent tracker: interface
=============================

The home agent tracks every coherent request to the lines of one DDR5
subchannel. It takes requests from the fabric mesh stop, reads each line
with its 6-bit directory entry from the memory controller, snoops the
recorded holders over the inter-socket link, merges their responses and
writes the line back with the new directory when needed. A 320-bit ring
bus passes through the block on its own clock.

This page states what is seen at the ports and registers in release
1.3, the 900 MHz grade with the CONTROL register, and in release 2.0,
which behaves the same. Release 3.0 is the 80-entry derivative for long
memory round trips, with the sizes and the three timing changes of
`Release 3.0`_. Where an earlier release differs, the section says so. It is the reference for the testbench and
the reference model in ``model/``.

Conventions
-----------

- Every link except the ring is valid/ready. A transfer happens on a
  rising edge of uclk at which valid and ready are both 1.
- The block's own ready outputs are registered. A ready of 1 means the
  block can take one more transfer in that cycle. The two request
  readies promise more, as stated under Encodings.
- Once the block raises an output valid, it keeps valid and every field
  of that link stable until the transfer happens. Senders into the block
  must do the same.
- A two-beat message (line data) is sent as beat 0, then beat 1, and the
  beats of two messages never interleave on one link. Into the block,
  beat 1 follows beat 0 in the next cycle: the block keeps ready at 1 for
  it after accepting beat 0. The block takes the tag, directory, opcode
  and socket of a two-beat message from beat 0 and ignores them on beat 1.
- Addresses are 40-bit line addresses (byte address bits 45:6).
- Socket numbers on the fabric and in the directory are the same,
  0 to 3. The socket map translates them to link socket IDs on ``snp_``.
- The tag on ``mc_`` and ``snp_`` messages is the tracker entry index,
  7 bits wide for every value of ``N_ENTRIES``.

Parameters
----------

=============  =======  =========  ========================================
name           value    3.0        meaning
=============  =======  =========  ========================================
N_ENTRIES      48       80         tracker entries, 48 to 80
WB_RESERVE     8        8          entries that only writebacks may take
RR_SLOTS       64       96         read-return buffer slots, one line each
WD_SLOTS       64       64         write-data buffer slots, one line each
=============  =======  =========  ========================================

Ports
-----

=====================  ===  =====  ======  ========================================
port                   dir  width  edge    meaning
=====================  ===  =====  ======  ========================================
uclk                   in   1      south   controller clock, 900 MHz (800 MHz in 1.0, 1.1)
urst_n                 in   1      south   uclk domain reset, active low, asynchronous
rclk                   in   1      west    ring clock, 1.0 GHz
rrst_n                 in   1      west    ring reset, active low, asynchronous
fab_req_valid          in   1      west    request valid
fab_req_op             in   4      west    opcode, see below
fab_req_socket         in   2      west    requester socket
fab_req_agent          in   8      west    requester agent in its socket
fab_req_txn            in   12     west    requester transaction ID
fab_req_addr           in   40     west    line address; register index in bits 7:0
fab_req_cfg_data       in   32     west    CfgWr data
fab_req_ready_rd       out  1      west    room for a read, config or unknown opcode
fab_req_ready_wb       out  1      west    room for a writeback
fab_wdat_valid         in   1      west    writeback data beat valid
fab_wdat_data          in   256    west    writeback data beat
fab_wdat_ready         out  1      west    room for a writeback data beat
fab_rsp_valid          out  1      west    response valid
fab_rsp_op             out  3      west    response opcode
fab_rsp_socket         out  2      west    requester socket, restored
fab_rsp_agent          out  8      west    requester agent, restored
fab_rsp_txn            out  12     west    requester transaction ID, restored
fab_rsp_cfg_data       out  32     west    CfgRd data, 0 otherwise
fab_rsp_ready          in   1      west    fabric takes the response
fab_rdat_valid         out  1      west    read data beat valid
fab_rdat_state         out  2      west    state granted: 1 S, 2 M
fab_rdat_socket        out  2      west    requester socket, restored
fab_rdat_agent         out  8      west    requester agent, restored
fab_rdat_txn           out  12     west    requester transaction ID, restored
fab_rdat_beat          out  1      west    beat number
fab_rdat_data          out  256    west    line data beat
fab_rdat_ready         in   1      west    fabric takes the beat
mc_cmd_valid           out  1      south   memory command valid
mc_cmd_write           out  1      south   0 read, 1 write
mc_cmd_addr            out  40     south   line address
mc_cmd_tag             out  7      south   entry index
mc_cmd_dir             out  6      south   directory to store (writes), 0 on reads
mc_cmd_ready           in   1      south   controller takes the command
mc_wdat_valid          out  1      south   write data beat valid
mc_wdat_data           out  256    south   write data beat, in write-command order,
                                           never before its command
mc_wdat_ready          in   1      south   controller takes the beat
mc_rdat_valid          in   1      south   read return beat valid
mc_rdat_tag            in   7      south   entry index of the read
mc_rdat_beat           in   1      south   beat number
mc_rdat_dir            in   6      south   directory stored with the line
mc_rdat_data           in   256    south   line data beat
mc_rdat_ready          out  1      south   room for a read return beat
snp_req_valid          out  1      north   snoop valid
snp_req_op             out  2      north   0 SnpShared, 1 SnpInv
snp_req_socket         out  2      north   target, as link socket ID
snp_req_state          out  2      north   target's recorded state: 1 S, 2 M, 3 O
snp_req_tag            out  7      north   entry index
snp_req_addr           out  40     north   line address
snp_req_ready          in   1      north   link takes the snoop
snp_rsp_valid          in   1      north   snoop response beat valid
snp_rsp_op             in   3      north   response opcode
snp_rsp_socket         in   2      north   responder, as link socket ID
snp_rsp_tag            in   7      north   entry index of the snoop
snp_rsp_beat           in   1      north   beat number, 0 for responses without data
snp_rsp_data           in   256    north   snoop data beat
snp_rsp_ready          out  1      north   room for a response beat
ring_in_valid          in   1      west    ring beat valid
ring_in_data           in   320    west    ring beat
ring_out_valid         out  1      east    ring beat valid, two rclk cycles later
ring_out_data          out  320    east    ring beat
scan_en                in   1      north   scan shift enable, 0 in functional mode
scan_in                in   18     north   scan chain inputs, 0 to 15 uclk, 16 and 17 rclk
scan_out               out  18     north   scan chain outputs
=====================  ===  =====  ======  ========================================

In the RTL ``scan_out`` is 0. Chains are inserted after synthesis.

Encodings
---------

Requests on ``fab_req_op``:

======  =========  ======  ==================================================
code    request    class   meaning
======  =========  ======  ==================================================
0x0     RdShared   rd      read for a shared copy
0x1     RdOwn      rd      read for ownership, or upgrade from O
0x2     WbMtoI     wb      dirty writeback from M, two data beats
0x3     WbOtoI     wb      dirty writeback from O, two data beats
0x8     CfgRd      rd      register read
0x9     CfgWr      rd      register write
others  unknown    rd      no entry, answered with Err in order with the
                           config packets, counted in ERRORS, not in READS
======  =========  ======  ==================================================

A request of a class transfers at a rising uclk edge at which
``fab_req_valid`` is 1 and the ready of that class is 1 in this cycle or
was 1 in the previous cycle. A ready of 1 in cycle n is thus a promise
that the block takes a request of that class in cycle n+1 as well, even
if a request transfers in cycle n. A sender presents a request only of a
class whose ready is 1 now or was 1 in the previous cycle, so every
request transfers in the cycle in which it is presented. A sender that
registers its request can therefore choose the class from the previous
cycle's readies, and a read never stands on the shared wires in front of
a writeback. The promise does not hold across a uclk reset.

Responses on ``fab_rsp_op``:

====  ========  =============================================================
code  name      meaning
====  ========  =============================================================
0     CmpWb     writeback done; its data is in memory or was merged
1     CmpOwn    owner upgrade granted (O to M), no data
2     CfgRdAck  register read, data in ``fab_rsp_cfg_data``
3     CfgWrAck  register write done
4     Err       protocol error or untrusted directory, no effect on the
                directory, and a read gets no line and no grant
====  ========  =============================================================

Snoop responses on ``snp_rsp_op``:

====  =======  ==============================================================
code  name     meaning
====  =======  ==============================================================
0     RspI     no copy is kept (invalid)
1     RspS     a clean shared copy is kept
2     RspFwdO  data follows, the owner keeps the line in O
3     RspFwdI  data follows, the owner has invalidated its copy
4     RspIWb   no copy; the socket's writeback of this line is in flight
====  =======  ==============================================================

RspFwdO and RspFwdI carry two beats, the others one beat with
``snp_rsp_beat`` 0.

``snp_req_state`` gives the target's state in the directory from which
the snoop was resolved: 2 (M) or 3 (O) for the recorded owner, 1 (S)
for every other holder, the sharers of O included. A socket uses it to
tell a snoop that was resolved after its own read was granted from one
that comes ahead of that read (see Requester rules).

Directory entry
---------------

The 6-bit directory holds the MOSI state. The O state records its owner
and a 3-bit vector of the other sockets, where bit k stands for socket
(owner + 1 + k) mod 4.

================  =======================  =====  =============================
bits 5:0          state                    codes  meaning
================  =======================  =====  =============================
``000000``        I                        1      no socket holds the line
``01vvvv``        S{V}, V not 0            15     sockets in V hold clean copies
``0010aa``        M{A}                     4      socket A holds it modified
``1aavvv``        O{A; V}                  32     A owns it dirty, V rotated
================  =======================  =====  =============================

The other 12 codes (``000001`` to ``000111``, ``0011xx``, ``010000``) are
invalid. A RdShared or RdOwn that reads an invalid code from memory is
answered with Err, as in the Err rows under Transactions, and counts two
protocol errors. A WbOtoI that reads one takes its own Err row and also
counts two. WbMtoI does not read the directory.

Both errors of a read are counted at the same edge. A WbOtoI that reads
an invalid code and whose data comes after its directory counts one at
each of its two passes. A WbOtoI that reads a valid code other than
O{R; V} counts one.

A read does not repair an invalid code. Every later RdShared, RdOwn or
WbOtoI of the line is answered with Err in the same way, until a WbMtoI
writes I. The chip must therefore take an Err on a read as an
uncorrectable directory error of that line and must not retry the read.

Release 1.0 handles an invalid code read by RdShared or RdOwn as I. The
read then completes as from I, writes the new directory and counts one
protocol error. The ID register reads the same in releases 1.0 to 1.2.

A snoop goes only to recorded holders other than the requester whose bit
in SNOOP_EN is 1. A holder that is not snooped is handled as if it had
answered RspI.

Transactions
------------

Reads and writebacks take a tracker entry. The entry index is the tag on
``mc_`` and ``snp_`` messages. The requester's socket, agent and
transaction ID are kept in the entry and restored on ``fab_rsp_`` and
``fab_rdat_``.

Every read, and WbOtoI, first reads the line and its directory from
memory. The resolver then picks the snoop set, the data source and the
next directory from the directory and the request. The requester R is
the socket in ``fab_req_socket``.

==========  =====================  =====================  ================  ============
request     directory found        snoops                 data to R         completion
==========  =====================  =====================  ================  ============
RdShared    I                      none                   memory            rdat, S
RdShared    S{V}                   none                   memory            rdat, S
RdShared    M{A} or O{A; V}, A≠R   SnpShared to A         see merge         rdat, S
RdOwn       I                      none                   memory            rdat, M
RdOwn       S{V}                   SnpInv to V minus R    memory            rdat, M
RdOwn       M{A} or O{A; V}, A≠R   SnpInv to A and V      see merge         rdat, M
            minus R
RdOwn       O{R; V}                SnpInv to V            none              CmpOwn
RdShared    M{R} or O{R; V}        none                   none              Err
RdOwn       M{R}                   none                   none              Err
RdShared    invalid code           none                   none              Err
RdOwn       invalid code           none                   none              Err
WbMtoI      not read               none                   none              CmpWb
WbOtoI      O{R; V}                none                   none              CmpWb
WbOtoI      any other              none                   none              Err
==========  =====================  =====================  ================  ============

The new directory is final once every snoop of the entry has been
answered:

- RdShared: R is added to the holders. The snooped owner A stays owner
  after RspFwdO, stays a sharer after RspS, and is removed after RspFwdI,
  RspIWb or RspI. With an owner the state is O{A; others}, else S.
- RdOwn: the new directory is M{R}. Every snooped socket is removed,
  whatever it answers.
- WbMtoI: the new directory is I. WbOtoI from the owner R of O{R; V}:
  S{V}, or I if V is empty.

Data to the requester, in order of preference: the writeback data of the
snooped owner after RspIWb; the snoop data of the owner after RspFwdO or
RspFwdI; the line read from memory. Snoop data from a socket other than
the recorded owner is dropped and counted as a protocol error. So is a
response that its snoop does not allow (RspS or RspFwdO to SnpInv), which
is then handled as RspI. A response that breaks both rules counts one
error. RspIWb from a socket other than the recorded owner is handled as
RspI and is not counted. A response with an unknown opcode, one that
answers no open snoop, and a stray beat 1 are dropped and counted as
protocol errors. A data response that answers no open snoop counts one
error for both beats.

A memory write is issued when the new directory differs from the one
read, or when dirty data must reach memory (RspFwdI, RspIWb, every
writeback). The write carries the new directory and the line that goes
to the requester, or the writeback's data. An owner upgrade (CmpOwn)
sends no data to the requester, and its write carries the line read
from memory. A write for a read is
therefore a rewrite of the buffered line from the same buffer read that
sends it to the requester.

Protocol errors (the Err rows and the unknown opcode) change no
directory, issue no snoop and no write, and are answered with Err on
``fab_rsp_``. The read that found the error has already read memory; its
data is dropped.

Writeback merge
---------------

A socket that answers RspIWb has a writeback of the line in flight. The
snooping entry then waits for that writeback (same line, from the
answering socket). The writeback's data goes to the requester and to
memory, in one write that carries the final directory. The writeback is
answered with CmpWb after that write's data has been sent, and makes no
memory access of its own.

The writeback can arrive before or after the RspIWb. A writeback that no
entry waits for is done as its own transaction when it reaches the head
of its chain.

Same-line chains
----------------

Every request that takes an entry is compared with all valid entries in
the cycle it is allocated. Requests to one line form a chain in arrival
order. Only the head of a chain is active: it reads memory, snoops and
writes. When the head retires, the next request becomes head. A request
never waits for a request to another line, except through the shared
ports and buffers.

- Two requests to one line in back-to-back cycles: the second links
  behind the first.
- A request that meets a head retiring in the same cycle becomes head
  itself.
- A request that links behind a tail in one cycle becomes head when that
  tail retires in the next cycle. The follower is found from the link
  written at allocation, not from the tail flags, which lag by a cycle.
- An entry retires once its data has gone to the requester, its memory
  write command and write data have been sent, every snoop has been
  answered, and its completion has been sent. Only a head retires, except
  a merged writeback, which leaves its chain and frees its entry once its
  CmpWb has been sent, wherever it stands. Entries retire one per cycle.
  A retired entry's place shows on the readies at most two uclk edges
  after its last transfer, one edge later for each entry that retires
  before it, or two for one that stood next to it in its chain.
- A waiting writeback of the snooped owner is taken by the merge even if
  other requests stand between it and the head.
- Only a writeback that the owner announced with RspIWb is merged. A
  writeback that the owner sends after answering RspFwdO (it kept the
  line in O) runs as its own transaction behind the snooping entry. It
  reads O{A; V} as written and leaves S{V}.

Order between chains is free: completions, memory commands and snoops of
different lines can leave in any order. Within a line, memory commands
leave in chain order. The memory controller keeps the order of commands
to the same line, and this block depends on it.

Requester rules
---------------

The block relies on these rules, and the testbench's agents keep them.

- The rules hold for each socket as a whole. A socket may have several
  requests to one line outstanding, and each is resolved in arrival order
  by the table.
- A caching agent sends no read for a line while its own writeback of
  that line is unanswered. A read from the recorded M owner, or RdShared
  from the recorded O owner, is therefore an error.
- Writeback data arrives on ``fab_wdat_`` in the order of the writeback
  requests, two beats each. The data of a writeback may come before or
  after its request.
- A socket answers a snoop for a line whose writeback it has sent with
  RspIWb, and sends no further writeback of that line until CmpWb.
- Lines and completions on ``fab_rdat_`` and ``fab_rsp_`` are not
  ordered with snoops on ``snp_``. A snoop can reach a socket before a
  line or completion that the block transferred to that socket earlier.
- A socket that receives a snoop while its own read of the line is
  outstanding holds its answer until that read's line, CmpOwn or Err
  has arrived, if ``snp_req_state`` is M and the read is RdOwn. The block
  has then granted the line, and the snoop belongs to a later request.
  In every other case the socket answers at once from its present
  state, because the snoop may belong to a request ahead of its own
  read, and holding it could deadlock. With RdShared outstanding, it
  answers SnpInv with RspI and uses the arriving line once without
  caching it.
- A caching agent sends no writeback of a line while its own read of
  that line is outstanding.
- A read answered with Err grants nothing. The requester keeps its copy
  in the state it had before the read and does not send the read again.
- The block retires an entry only after its completion has
  transferred, so a snoop of a later request is never sent before it.
- The memory controller takes commands while its read returns wait for
  ``mc_rdat_ready``.

Flow control and resources
--------------------------

================  ==============================================================
ready             is 1 when
================  ==============================================================
fab_req_ready_rd  two of the N_ENTRIES - WB_RESERVE read places are free,
                  two entries are free (both counting requests already in
                  the pipeline), and the config response queue (four
                  places, besides the response held on ``fab_rsp_``) has
                  two places free
fab_req_ready_wb  two entries are free, counting the pipeline
fab_wdat_ready    a write-data slot is free, or beat 1 of the current line
                  is due
mc_rdat_ready     a read-return slot is free, or beat 1 is due
snp_rsp_ready     the response queue (two beats) is empty or holds one response
                  without data, or beat 1 is due. Snoop data waits in the
                  queue while ``mc_rdat_`` beats arrive back to back.
================  ==============================================================

- Reads take at most N_ENTRIES - WB_RESERVE entries. A table full of
  reads therefore still takes writebacks, and a writeback that a read
  waits for always gets an entry.
- Config packets take no entry. They are executed in arrival order and
  answered on ``fab_rsp_``. While reads fill their share of the table,
  ``fab_req_ready_rd`` is 0 for config packets too.
- A read is sent to memory only while a read-return slot is reserved
  for it, so a read return always finds a slot.
- A read-return slot is taken by beat 0 of a read return and freed when
  the line has left (to the requester and, for a rewrite, to memory),
  after the directory is resolved when the data is not needed (WbOtoI,
  errors), or when the recorded owner answers RspIWb, because the data
  then comes from the writeback. Freeing it at RspIWb keeps the
  writebacks moving when more entries can read than there are slots.
  For CmpOwn the line read from memory is the data of the directory
  write, so its slot is freed once that write's data has gone.
- A write-data slot is taken by beat 0 on ``fab_wdat_`` and freed when
  its line has gone to memory, or when the writeback ended in Err.
- Each ready output can be 0 for any number of cycles. Each ready input
  (``fab_rsp_ready``, ``fab_rdat_ready``, ``mc_cmd_ready``,
  ``mc_wdat_ready``, ``snp_req_ready``) can be 0 for any number of
  cycles, and the block then holds its output. No input is lost.

Latency
-------

================================================  ===========================
path                                              cycles
================================================  ===========================
CAM match and allocate                            1 (cycle C1)
request to its memory read command                4, idle block
read return beat 0 to snoop or write command      at most 4, ports ready
ring in to ring out                               exactly 2 rclk cycles
================================================  ===========================

Both are counted in uclk edges. A read or WbOtoI whose line has no other
entry, taken at edge t while no other command waits, transfers its
memory read at edge t+4 when ``mc_cmd_ready`` is 1 (C0 at t, C1, C2,
then the ``mc_cmd_`` register at t+3).

The read-return bound counts from the uclk edge that takes beat 0 on
``mc_rdat_`` to the edge at which the first snoop or the write command
of that entry transfers, with ``snp_req_ready`` and ``mc_cmd_ready``
held at 1 and the write's data already in a buffer. The write command
has priority over a new memory read at the ``mc_cmd_`` output register.

Configuration registers
-----------------------

CfgRd and CfgWr name the register by ``fab_req_addr[7:0]``; the other
address bits are ignored. Every register is 32 bits.

=====  ==========  ====  ===========  =========================================
index  name        type  reset        contents
=====  ==========  ====  ===========  =========================================
0x00   ID          RO    0x48410230   bits 7:0 N_ENTRIES, 15:8 version 2
0x01   SNOOP_EN    RW    0x0000000f   bit k: socket k may be snooped
0x02   SOCKET_MAP  RW    0x000000e4   bits 2k+1:2k: link socket ID of socket k
0x03   CONTROL     RW    0x00000000   bit 0 FREEZE: the RC counters hold
0x10   READS       RC    0            reads completed (rdat, CmpOwn or Err)
0x11   WRITEBACKS  RC    0            writebacks completed (CmpWb or Err)
0x12   SNOOPS      RC    0            snoops issued
0x13   MEM_WRITES  RC    0            memory write commands issued
0x14   ERRORS      RC    0            protocol errors counted
=====  ==========  ====  ===========  =========================================

- RC counters count up by one per event while FREEZE is 0, wrap at
  2^32, and are cleared by any CfgWr to them. An event counted at the
  edge at which a CfgWr clears its counter is kept, so the counter then
  reads 1.
- SNOOP_EN and SOCKET_MAP read back all 32 bits written. Only bits 3:0
  and 7:0 act.
- CONTROL keeps bit 0 alone. Bits 31:1 read 0 whatever was written.
- A CfgWr to a read-only or unused index is answered and changes
  nothing. A CfgRd of an unused index returns 0.
- A snoop response is taken as from the lowest socket k that maps to
  its link socket ID, in the map in force when its entry was resolved,
  among the sockets whose snoop is still unanswered. A snoop is open from
  its transfer on ``snp_req_`` until it is answered. A response to a
  snoop that has been resolved but has not yet transferred is forbidden.
- A SNOOP_EN or SOCKET_MAP write applies to resolutions made after the
  write is answered. Snoops already issued are counted and answered as
  issued.
- Counter reads are not ordered against traffic in flight.

The register map depends on the release. In releases 1.0 to 1.2 index
0x03 is unused, so a CfgRd of it returns 0 and the counters never hold.

=======  =======================  ==========  =======================
release  level                    ID          CONTROL
=======  =======================  ==========  =======================
1.0      ``home_agent``           0x48410130  none
1.1      ``home_agent_eco``       0x48410130  none
1.2      ``home_agent_7200``      0x48410130  none
1.3      ``home_agent_7200_eco``  0x48410230  index 0x03, bit 0 FREEZE
2.0      ``home_agent_7200_b0``   0x48410230  index 0x03, bit 0 FREEZE
3.0      ``home_agent_e80``       0x48410250  index 0x03, bit 0 FREEZE
=======  =======================  ==========  =======================

Release 2.0 is release 1.3's function, cycle for cycle at every port, in a
full-layer revision, so its ID and CONTROL are release 1.3's. Release 3.0
has release 1.3's register map at N_ENTRIES = 80.

Release 3.0
-----------

Release 3.0 (``home_agent_e80``) is release 2.0's function at
N_ENTRIES = 80 with 96 read-return slots, at 800 MHz. Slots 0 to 63 lie
in the first bank of register files and 64 to 95 in the second, which
the ports do not show. ``mc_rdat_tag``, ``mc_cmd_tag`` and ``snp_req_tag``
carry entries 0 to 79 in their 7 bits. Every rule above holds, and a read
is still sent to memory only while a read-return slot is reserved for it.

Three timings differ from release 2.0, each by one cycle or less:

- A RdShared from a socket already in S changes no directory, so its
  resolution leaves the ``mc_cmd_`` register to the next memory read.
  Reads no longer wait a cycle behind it.
- ``fab_req_ready_rd`` counts the read place of a read that retires in the
  current cycle as free when every entry that may retire then is a read.
  The entry is free before the transfer that the ready promises, so the
  read share is never passed.
- A line whose read return is resolved starts towards ``fab_rdat_`` one
  cycle sooner, so its entry frees one cycle sooner after beat 1 of the
  return.

A read alone then holds its entry for RT + 16 cycles from acceptance to
the acceptance that reuses it, where RT is the memory round trip from the
command's transfer to beat 0. The tracker's pipeline model lets a finished
head retire at any cycle after R3 and lets each resolution write or not,
so the earlier free and the freed command register lie within its
states, and the model needed no change. It was run again for this
release: 28,793 states, no error (``make model MODEL_RUNS=pipeline``).

======================================  ===========  ===========
figure at a 128-cycle round trip        release 2.0  release 3.0
======================================  ===========  ===========
reads alone, lines per cycle            0.27 (48)    0.5000
reads with WbOtoI, lines per cycle      0.4641 (48)  0.5000
largest round trip at 0.499, reads      61           128
alone
======================================  ===========  ===========

Release 2.0's column holds the 48-entry figures of run 09, which releases
1.0 to 2.0 share. Release 3.0's figures are the lowest of seeds 1 to 8
(``runs/round_trips_e80.rst``).

Counter freeze
--------------

While FREEZE is 1 the five RC counters hold their values, and the
events they would count are lost, the unknown opcodes counted in ERRORS
included. A CfgWr to a counter still clears it while FREEZE is 1, and
the counter then stays at 0 until FREEZE is cleared.

A config write takes effect at the uclk edge after the one at which its
CfgWr transfers on ``fab_req_``. FREEZE is written at that edge, as
SNOOP_EN and SOCKET_MAP are. For a CfgWr of CONTROL taken at edge t:

- An event counted at edge t+1, the edge of the write, follows the old
  value of FREEZE, as do the events before it.
- Every event from edge t+2 on follows the new value.
- The CfgWrAck leaves after edge t+1, so every event counted after the
  write is answered follows the new value.

Each event is counted at one edge:

==========  ================================================================
counter     event, and the uclk edge that counts it
==========  ================================================================
READS       beat 1 on ``fab_rdat_``, or the read's CmpOwn or Err on
            ``fab_rsp_``, at its transfer
WRITEBACKS  the writeback's CmpWb or Err on ``fab_rsp_``, at its transfer
SNOOPS      the snoop on ``snp_req_``, at its transfer
MEM_WRITES  the write command on ``mc_cmd_``, at its transfer
ERRORS      an unknown opcode, at the edge after the one that takes it
==========  ================================================================

An unknown opcode therefore follows FREEZE as the config packets ahead
of it left it. The other protocol errors are counted when the resolver
or the snoop response input handles them, some edges after the transfer
that brought them, so their edge is not fixed at the ports.

urst_n clears FREEZE with the other registers, so a uclk reset in
mid-freeze ends the freeze. A CfgRd of CONTROL taken in the first cycle
after the readies rise again returns 0, and the counters count from 0.

Resets
------

Each reset passes a two-stage synchronizer in its own domain and is then
used synchronously. Both edges of the reset take effect after the
synchronizer, and the clock must run while a reset is low.

urst_n resets the whole uclk domain: the tracker, the buffers' free
lists, the queues, the registers and the counters. The memory controller,
the fabric stop and the link port share this reset, so transfers in
flight on every ``fab_``, ``mc_`` and ``snp_`` link are dropped together.

- From the second uclk edge after urst_n falls until the release, every
  valid and every ready output is 0.
- The readies rise at the third rising uclk edge after urst_n rises, and
  a request presented in that cycle is accepted.
- The ring keeps running through a uclk reset.

rrst_n resets the feed-through's valid stages. The ring cannot be
stalled, so beats are dropped while the ring is in reset.

- A beat is taken when ``ring_in_valid`` is 1 at a rising rclk edge at
  which the synchronized reset is inactive. It leaves exactly two cycles
  later, unless the synchronized reset becomes active before it leaves,
  and then it is dropped.
- The synchronized reset is active from the second rclk edge after
  rrst_n falls to the second rclk edge after it rises. The first beat
  taken after the release is the one presented at the third rising rclk
  edge after rrst_n rises.
- ``ring_out_valid`` is 0 while the synchronized reset is active.
- uclk traffic is not affected by an rclk reset.

Feed-through
------------

``ring_in_data`` with ``ring_in_valid`` at a rising rclk edge appears on
``ring_out_data`` with ``ring_out_valid`` two rclk cycles later, every
beat exactly once, with gaps kept. ``ring_out_data`` changes only when a
beat reaches it, including a beat that the ring reset drops there. Its
value before the first beat is not defined.

Scan
----

In shift mode both clocks run at 100 MHz and ``scan_en`` is 1. Every
clock gate passes the clock while ``scan_en`` is 1. Chains 0 to 15 hold
uclk flops and chains 16 and 17 rclk flops; no chain mixes clocks.
