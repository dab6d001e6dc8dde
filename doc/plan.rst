Home agent tracker: plan
========================

The home agent tracker is the coherence point for the lines of one DDR5
subchannel in a four-socket server processor. The processor has 12
DDR5-6400 channels of two subchannels each, so it carries 24 copies of
the block, each placed beside its memory controller. The block runs on
uclk, the controller clock at 800 MHz (6400 MT/s over 8), and one
256-bit beat per cycle carries the subchannel's 25.6 GB/s. A 320-bit ring
bus on its own clock, rclk at 1.0 GHz, passes through the block from west
to east.

The block is built in ASAP7 with the metal stack cut at M7. M8 and M9
are dropped to save masks, so signals and the power grid share M1 to M7.
The reduced stack is derived by script from the installed kit when the
layout is built, and it only removes layers. The block holds about
50,000 instances and eight SRAM macros. The top module, the level and the
sign-off configuration are all named ``home_agent``.

Ports, encodings, transactions, flow control, latencies, registers and
resets are defined in :doc:`interface`. This page describes how the block
meets them and derives its main sizes and margins.

Units and data flow
-------------------

==================  ===========================================================  =========
unit                contents                                                     registers
==================  ===========================================================  =========
fab_ingress         request and write-data input registers, opcode decode,       400
                    one ready per request class
tracker             entries with the 40-bit line-address CAM, same-line          8,000
                    chains, entry state, tag mapping
dir_resolver        directory decode, next state, data source, snoop set         200
snoop_unit          snoop requests, response input register, response merge      400
mem_cmd             read and write commands, merge or rewrite, write-data        450
                    sequencing, the C3 holding register
data_buffers        read-return and write-data buffers, slot free lists,         1,150
                    port arbitration, the ``mc_rdat`` input register
completion          ``fab_rsp`` and ``fab_rdat`` output registers, requester     350
                    fields restored from the entry
cfg_regs            configuration registers and counters, in-band packets        250
ring_feedthrough    two rclk stages for the ring bus                             642
sram_1r1w_128x64    wrapper of one macro
clock_gate          wrapper of the kit's integrated clock gate
reset_sync          two-flop reset synchronizer
==================  ===========================================================  =========

The register counts are the plan's estimates for N_ENTRIES = 64. An entry holds
about 120 bits: the line address (40), the requester's socket, agent and
transaction ID (22), opcode, chain links and flags, the directory read
and the one to write, the snoops outstanding and answered, and the two
slot indexes.

A read is registered in fab_ingress and takes an entry in the tracker. It
leaves on ``mc_cmd`` with the entry index as its tag. The line and its
directory return on ``mc_rdat`` into a read-return slot. The resolver
decodes the directory and picks the next state, the data source and the
snoop set. The snoop unit sends the snoops and merges the answers into one
final directory and one data source. The line goes to the requester from
the buffer, and when a memory write is needed the same buffer read also
feeds ``mc_wdat``. Completion restores the requester's fields from the
entry. A writeback's data lands in a write-data slot and goes to memory
with a write command that carries the new directory.

These mechanisms follow published designs.

- The entry index replaces the requester's transaction ID toward memory
  and the link, and is mapped back on completion. This is the
  renumbering of the request controller described in *Problems of
  integrating Elbrus architecture based CPU cores and DSP cluster into a
  system-on-chip*, section "Core integration controller". There a request
  takes any free renumbering register, that register's number travels
  with the request, and the answer reads the copy back to restore the
  original number. Our entry is that register, and the 7-bit tag covers
  every N_ENTRIES up to 80.
- In the same section, the coherent message controller sends a coherent
  request only to the cores that need it and merges their answers into
  one response. The snoop unit does the same over the link, with the
  recorded holders as targets.
- The directory is stored with the data it describes, in the line's ECC
  spare bits, so every memory read brings it along. *Optimization of
  shared-memory coherence support in the system exchange controller of
  the Elbrus-2S processor* keeps its full directory in the same memory
  page as the data for the same reason. That article has no section
  headings, and this is its passage on the directory. We keep no
  directory cache, because the entries already hold the state of every
  line in flight.
- The tracker has the role of the Elbrus-2S controller's waiting buffer
  of requests in execution. Our same-line chains replace its deferred-request
  buffer, in which a request held up by an earlier one to its address
  waits aside without stopping requests behind it.
- Memory data and snoop data for one read land in one read-return buffer,
  as in the single receive buffer for memory and cache data in the
  integration paper's section "AXI controller".

Pipeline
--------

The request path has four stages.

=====  =======================================================================
stage  work
=====  =======================================================================
C0     ingress register, opcode decode, config packets passed to cfg_regs
C1     CAM match against valid entries, allocate, link behind the tail on a hit
C2     arbitration among chain heads with a memory command to send
C3     ``mc_cmd`` output register
=====  =======================================================================

The read return has four stages, counted from the cycle that takes beat 0.

=====  =======================================================================
stage  work
=====  =======================================================================
R0     ``mc_rdat`` input register, slot allocation, buffer write
R1     entry lookup by tag, directory decode
R2     next state, data source and snoop set
R3     snoop request register or ``mc_cmd`` write command register
=====  =======================================================================

Read data takes one cycle for the buffer read, then the output register,
then two beats on the link. The feed-through has two rclk stages. The
latencies that these give are stated in the interface specification.

C1 is the critical cycle. It carries these measures:

- The next free entry is picked a cycle ahead from registered state. The
  entry allocated in the current cycle is masked out of that pick, so two
  back-to-back requests never take one entry.
- The request address register is replicated, one copy for each group of
  16 entries, to cut the fanout of each address bit to 16 compare bits.
- The C1 request is also compared with the previous cycle's allocation.
  On a hit it links behind that entry, which is not yet visible as a tail
  in the registered state.
- A hit on a head that retires in the same cycle counts as a miss, and the
  request becomes head itself.
- Retirement activates the follower through the link that C1 writes into
  the entry, not through the tail flags. A request that links in cycle n
  therefore becomes head when its predecessor retires in cycle n+1,
  although the tail flags show the new entry only from n+2.

R3 has fixed priority at the ``mc_cmd`` output register. R2 sets a
registered flag for the next cycle, and a C3 read that loses waits in a
one-entry holding register. While it is full, C2 passes no new command
to C3.

Memories and port budgets
-------------------------

Both buffers use ``fakeregfile_128x64`` from the kit: 1R1W, 128 words of
64 bits, 8.36 x 33.6 µm, pins on the west edge on M4, obstruction on M1
to M4 only. Its Liberty model exists at the typical corner only, so
sign-off applies a 10% derate to it. The model gives 218 ps read access,
50 ps setup and 50 ps hold.

Each buffer is four macros side by side. One row of the four holds one
256-bit beat, the row address is {slot, beat}, and 128 rows hold 64 lines.
Slots are bound to data, not to entries, and each buffer has its own free
list. N_ENTRIES is therefore independent of the buffers.

================  ==================================  ========================
buffer            written by                          read for
================  ==================================  ========================
read-return       ``mc_rdat``, snoop data             ``fab_rdat`` and line
                                                      rewrites, one read for both
write-data        ``fab_wdat``                        ``mc_wdat`` and, after a
                                                      merge, ``fab_rdat``
================  ==================================  ========================

Each buffer port, four macros wide, takes one beat per cycle. Over any
long window every port's load is bounded by the memory bus, which carries
one beat per cycle in total:

- Read-return write port: ``mc_rdat`` beats plus snoop data beats. Snoop
  data comes with a directory change or with dirty data that must reach
  memory, so a snoop data line is matched by a memory write and the load
  stays within the beats on ``mc_rdat`` and ``mc_wdat`` together. The one
  exception is RdShared from a socket already recorded as a sharer of an O
  line, where the directory stays the same. Such a read writes four beats
  for two on the bus, and a stream made only of them runs at one read per
  four cycles.
- Read-return read port: each line leaves once, and one read serves the
  requester and the rewrite. The load is at most the port's write load.
- Write-data write port: ``fab_wdat`` beats.
- Write-data read port: ``mc_wdat`` beats from writebacks, and a merge
  reads the line once for both the requester and memory.

For the throughput workload (see `Throughput and sizing`_) at the bus
limit, the loads are as follows.

==================  ==========================================  =========
port                beats                                       per cycle
==================  ==========================================  =========
read-return write   ``mc_rdat`` 0.473 + snoop data 0            0.473
read-return read    reads 0.189 x 2                             0.378
write-data write    ``fab_wdat``, writebacks 0.095 x 2          0.189
write-data read     ``mc_wdat`` from writebacks 0.189 + merges  0.189
memory bus          ``mc_rdat`` 0.473 + ``mc_wdat`` 0.527       1.000
==================  ==========================================  =========

The ``mc_wdat`` figure is the rewrites (0.338, from the read-return
buffer) plus the writebacks (0.189). Memory beats take the write port
first. A snoop data beat waits in the response queue while ``mc_rdat``
beats arrive back to back.

Clocks, resets and test
-----------------------

=====  =========  ==========  ===========================================
clock  function   scan shift  loads
=====  =========  ==========  ===========================================
uclk   800 MHz    100 MHz     about 11,000 registers, 16 macro clock pins
rclk   1.0 GHz    100 MHz     the 642 feed-through registers
=====  =========  ==========  ===========================================

The clocks are asynchronous to each other and no signal crosses between
them in functional mode. In shift mode both run at 100 MHz with
``scan_en`` at 1.

Each reset passes a two-stage synchronizer in its own domain and is used
synchronously, because the kit's scan flops have no asynchronous reset.
The synchronized reset is timed as an ordinary path and drives only the
state that needs a reset: valids, free lists, counters and the
configuration registers.

Integrated clock gates sit on the entry address and request registers,
the wide staging registers and the feed-through data registers.
``scan_en`` is the gates' test enable. The feed-through's valid flops are
never gated, and only its data flops take the incoming valid as enable.

Full scan uses 16 uclk chains of about 690 flops and 2 rclk chains of
321. Chains are stitched by location after global placement. Once the
clock trees stand, each chain is regrouped by the clock net at its flops'
CLK pins, so that it leaves each leaf once: a shift hop between two
leaves carries their skew and needs a hold buffer far more often than a
hop within one (run 09: 2,638 of 8,482 crossings against 82 of 5,069).

Floorplan
---------

The outline is a rectangle 1.6 times as long east-west as north-south,
sized for 50% utilization at the start, and it is fixed at RTL freeze.

==================================================  ==================
item                                                value
==================================================  ==================
standard cells with scan                            about 7,500 µm²
macros, 8 x 8.36 x 33.6 µm                          2,247 µm²
core at 50% utilization, 9,747 / 0.5                19,494 µm²
width, √(19,494 x 1.6)                              176.6 µm
height, 176.6 / 1.6                                 110.4 µm
outline, 3,240 sites by 408 rows                    175.0 x 110.2 µm
==================================================  ==================

The outline gives 50.6% utilization. The cell area is a check on 11,000
scan flops at 0.36 µm² (4,000 µm²) and about 39,000 other cells at
0.09 µm² on average (3,500 µm²). The first synthesis sets the figure, and
the outline is derived again from it before freeze.

The first synthesis at N_ENTRIES = 48 (see `Choice of N_ENTRIES`_) gave
the outline that the flow uses.

==================================================  ==================
item                                                value
==================================================  ==================
standard cells, synthesized                         8,253 µm²
scan swap, 13,507 flops x 0.0729 µm²                985 µm²
macros, by their Liberty area                       2,202 µm²
core at 50% utilization, 11,439 / 0.5               22,878 µm²
width, √(22,878 x 1.6)                              191.3 µm
height, 191.3 / 1.6                                 119.6 µm
outline, 3,544 sites by 443 rows                    191.4 x 119.6 µm
die, with a 2.16 µm margin on each side             195.7 x 123.9 µm
==================================================  ==================

The margin of 2.16 µm is the smallest that lies on both the 0.27 µm row
grid and the 0.048 µm M4 track grid, so the macro pins stay on tracks.
The pin counts below were worked for the planned outline. The real
edges are 9% longer, so every share drops accordingly.

Pins go on the layers whose direction leaves the edge: M4 and M6 on the
west and east edges, M5 and M7 on the north and south edges. The kit's
pitches are 0.048 µm on M4 and M5 and 0.064 µm on M6 and M7. The power
grid takes 12% of M6, 21% of M7 and 5% of M5 (see `Power grid and IR
drop`_). We count one pin on every second free track.

======  =======  =====  ======  ===========  =========  =====
edge    length   pins   layers  free tracks  pin sites  used
======  =======  =====  ======  ===========  =========  =====
west    110 µm   1,024  M4, M6  2295 + 1517  1,906      54%
east    110 µm   321    M4, M6  2295 + 1517  1,906      17%
south   175 µm   588    M5, M7  3451 + 2151  2,801      21%
north   175 µm   363    M5, M7  3451 + 2151  2,801      13%
======  =======  =====  ======  ===========  =========  =====

The ring enters at the north end of the west edge and leaves at the same
height on the east edge. Stage 1 sits at the west pins and stage 2 at the
east pins, so the 320 nets cross the block between the stages on M4 and
M6. Using half of the free tracks, the two layers give
(20.8 + 13.8) / 2 = 17.3 nets per µm, so the band along the north side
needs 320 / 17.3 = 19 µm. We reserve 24 µm, which also covers the 3 µm
pin keep-out at the corner, and the same span holds the ring pins on both
edges. The fabric's 703 pins fill the other 86 µm of the west edge (47%
of its pin sites), with the data ports lowest. The ingress, completion
and configuration units sit beside them.

The macros stand in one row along the south edge, starting at the west
end, the write-data buffer first and then the read-return buffer. They are
placed in pairs, the first of each pair mirrored (MY) and the second
unrotated (R0), so that each pair's pins face a shared channel. The
channel holds the pair's address and write-data registers and the hold
buffers on the macro inputs.

=============================================  ===========
item                                           length
=============================================  ===========
eight macros, 8 x 8.36 µm                      66.9 µm
four pin channels, 4 x 9.08 µm (8 to 10 µm)    36.3 µm
three gaps between back-to-back pairs          2.0 µm
row                                            105.2 µm
=============================================  ===========

The row is 34.6 µm high with its halo. A channel of 9.08 x 33.6 µm
(305 µm²) holds 128 write-data flops, about 20 address and enable flops
and about 320 hold buffers, 73 µm² of cells or 24% of its area. The rest
is needed for access to the 2 x 210 signal pins on M4, the write masks
(tied high) included. A 5 µm channel would be at 44% before pin access.

The ``mc_wdat`` pins lie under the write-data half of the row and the
``mc_rdat`` pins under the read-return half, on M5 and M7 over the macros.
Each half is 52.6 µm long and offers 52.6 x 16.0 = 842 pin sites for
258 and 272 pins. The ``mc_cmd`` pins, uclk and urst_n go east of the row,
where 70 µm of edge remains. The macros keep a 1 µm halo for the power
straps.

The tracker takes the middle of the block. The resolver and the memory
command unit sit between the tracker and the macro row, with mem_cmd
towards the ``mc_cmd`` pins in the south-east. The snoop unit sits between
the tracker and the north edge, under the ring band, whose M4 and M6 nets
leave M5 and M7 free for the ``snp_`` connections.

::

                 north: snp_ and scan_ pins on M5 and M7
       +--------------------------------------------------------+
  ring | stage 1 ======= ring band, M4 and M6 ========= stage 2 | ring
  in   |                        snoop_unit                      | out
       |                                                        |
  fab  | fab_ingress            tracker                         |
  pins | completion                                             |
       | cfg_regs        dir_resolver          mem_cmd          |
       | +--+--+--+ +--+--+--+ +--+--+--+ +--+--+--+            |
       | |WD|ch|WD| |WD|ch|WD| |RR|ch|RR| |RR|ch|RR|            |
       | +--+--+--+ +--+--+--+ +--+--+--+ +--+--+--+            |
       +--------------------------------------------------------+
          mc_wdat pins         mc_rdat pins         mc_cmd pins

Timing budgets
--------------

Setup is signed off at SS, 0.63 V, 100 C, and hold at SS and FF. The
budgets below use LVT cells at SS. This keeps the specification's limit
of 25% SLVT instances free for repairs after placement.

The CAM cycle must match the request against every entry and decide the
allocation within one uclk period.

=========================================================  ========
available                                                  ps
=========================================================  ========
period                                                     1,250
setup uncertainty                                          -38
clock-to-q of the address copy                             -65
setup of the entry registers                               -30
on-chip variation, 5% of the path                          -39
left for logic and wire                                    1,078
=========================================================  ========

==========================================================  ===
logic and wire                                              ps
==========================================================  ===
address copy to its 16 entries, two buffers and 40 µm       110
compare, one XNOR per bit                                   45
40-bit AND with the entry valid, three levels               150
qualify with the tail flag and the retiring head            40
64-way hit OR and tail index encode, three levels, 70 µm    190
previous-cycle bypass and the link or allocate choice       90
to the allocated entry and the tail's link, 60 µm           95
total                                                       720
==========================================================  ===

The margin is 358 ps, a third of the time available. The free-entry pick
is off this path, and the compare with the previous cycle's allocation
runs between two registers in parallel with the CAM. At N_ENTRIES = 80
the hit reduction still fits in three levels of 5, 4 and 4 inputs, with a
fifth address copy. If placed timing is still more than 5% short, the RTL
changes again before the first full pass. The first changes would be one
address copy for every 8 entries and SLVT cells on the compare and reduce
trees.

Every port is registered, so the time left inside the block is for wire
and buffers between the pin and its register.

=========  =====  ======  =======  ===========  ========  ========  ========
interface  clock  period  outside  uncertainty  in block  inputs    outputs
=========  =====  ======  =======  ===========  ========  ========  ========
``fab_``   uclk   1,250   440      38           772       742       707
``mc_``    uclk   1,250   500      38           712       682       647
``snp_``   uclk   1,250   625      38           587       557       522
``ring_``  rclk   1,000   400      30           570       540       505
=========  =====  ======  =======  ===========  ========  ========  ========

All figures are in ps. Inputs lose 30 ps of setup and outputs 65 ps of
clock-to-q. In shift mode every port has 25% of the 10 ns period outside.
With a propagated clock, the tree's insertion delay (about 250 ps at SS
for uclk) is added to each output path. The tightest case, ``snp_``
outputs, still keeps about 270 ps for a wire of under 20 µm. Input
delays have a minimum of 0, so an input register whose clock arrives
late needs hold buffering. We had planned to put the port registers on
the first levels of the clock tree. Lifting their clock gates up the
tree moved the same hold buffers to the registers' next stage (the
register files or the next register) in three trials (run 09), so they
stay on their leaves. The tree's skew is bounded at 20 ps instead, which
brings the gated port registers nearer the mean, and about 2,500 hold
buffers on some 1,000 port registers remain the cost of the inputs'
minimum delay of 0 with the 15 ps hold margin.

The longer paths inside the block:

=============================================  ======  =========================
path                                           ps      uses
=============================================  ======  =========================
read-return buffer to the ``fab_rdat``         942     macro access 240 (derated),
output register, up to 100 µm                          100 µm wire and source mux
snoop data input register to a read-return     1,117   75 µm across the ring band
channel
ring stage 1 to stage 2, 175 µm                875     about 200 with one repeater
=============================================  ======  =========================

The macro inputs need 55 ps of hold with the derate, plus 8 ps of
uncertainty. A channel register at FF gives about 30 ps, so each of the
80 inputs of a macro takes one or two hold buffers, about 1,300 in all.
The routed block of run 08 took 2,270, about four an input, since the
macros' clock came with the registers'. The macros' clock buffers now
hang higher on the tree, three tree cells above the nearest register
leaf for the write-data macros and two for the read-return ones, which
their input setup slack at SS pays for (write data +307 ps, read return
+180 ps), and their inputs take 296 hold buffers (run 09).

Throughput and sizing
---------------------

One line per two cycles keeps the subchannel busy. The throughput figure
counts memory lines (read returns and writes, rewrites included) as
beats / (2 x cycles) over a steady window. The workload run's memory
model shares one beat per cycle between ``mc_rdat`` and ``mc_wdat``, so
the figure cannot exceed 0.5. The sign-off goal of at least 0.5
therefore needs a bus that is busy in every cycle of the window. A single
idle beat in a window of W cycles lowers the figure by 1 / (2W).

Each request moves a fixed number of memory lines:

=============================================  =====
request                                        lines
=============================================  =====
read, directory unchanged                      1
read with a rewrite                            2
WbMtoI                                         1
WbOtoI (read, then write)                      2
=============================================  =====

The workload offers reads and writebacks 2:1 to distinct lines, with
directory states that need no snoop. Its reads are drawn evenly from
RdShared on I and on S, and RdOwn on I, on S{R} and on O{R} with no
other sharer. Only RdShared from a socket already in S leaves the
directory unchanged, so 0.89 of the reads rewrite. Half of the
writebacks are WbMtoI and half WbOtoI.

A read holds its entry for 3 cycles before its command, the round trip
RT to beat 0, and 6 more cycles until its beat 1 has left on
``fab_rdat``. That is RT + 9, or 137 cycles at RT = 128. A read with a
rewrite holds it about 2 cycles longer for the write data, WbOtoI about
RT + 10, and WbMtoI about 10 cycles.

By Little's law, the entries in use are the sum over request types of
the request rate times the holding time. The rates follow from the bus
limit of 0.5 lines per cycle. Reads can use only N_ENTRIES - WB_RESERVE
entries, while writebacks can use all of them.

================================  ====================  =========  ===========  ===========
case at 0.5 lines per cycle       requests per cycle    entries    RT covered   RT covered
                                                        at 128     by 48        by 64
================================  ====================  =========  ===========  ===========
reads alone, no directory change  0.5                   69         71           103
reads as in the workload and      0.173 + 0.086         36         176          236
WbOtoI, 2:1
workload                          0.189 + 0.047 +       33         191          258
                                  0.047
================================  ====================  =========  ===========  ===========

For reads alone the covered round trip is 2 x (N_ENTRIES - WB_RESERVE)
- 9 cycles. The entry limit on reads is (N_ENTRIES - WB_RESERVE) /
(RT + 9) per cycle. The ports do not limit reads sooner, since the
read-return buffer's ports and ``fab_rdat`` each carry one beat per
cycle, the same 0.5 lines as the bus. Every memory command moves one
line, so ``mc_cmd`` carries at most 0.5 commands per cycle.

The mixed cases hold the bus limit only while the round trip stays
well below 128 cycles. At the bus limit the memory model returns a read
only when the bus is free, so reads also queue behind write data, the
holding time grows and more entries are needed than the table shows.

The bench takes the memory model's round trip as a plusarg
(``+round_trip=N``, default 128), and ``scripts/round_trip_sweep.py``
ran both cases at every round trip from 40 to 100 cycles and at 112 and
128, each with seeds 1 to 8 (run 09, ``runs/round_trips.csv``). A case
holds 0.5 when every seed gives at least 0.499.

======================================  ==========  ==========  ======  ======  =======
case at N_ENTRIES = 48                  derived     holds 0.5   at 62   at 71   at 128
                                        RT covered  up to RT
======================================  ==========  ==========  ======  ======  =======
reads alone                             71          61          0.4939  0.4450  0.2700
reads as in the workload and WbOtoI     176         78          0.4999  0.4999  0.4161
======================================  ==========  ==========  ======  ======  =======

The figures at 62, 71 and 128 cycles are the lowest of the eight seeds;
reads alone give the same figure at every seed. The derivation for reads
alone does not hold: past 61 cycles the bench measures a read from its
acceptance to its last beat at RT + 14.5 cycles, not RT + 9, and at
62 cycles the reads in flight average 37.8 (0.4939 x 76.5), not the 40
entries that reads may use. With WbOtoI the lowest seed falls below
0.499 from 79 cycles on (the mean of the eight stays at 0.4996 or more up
to 82), far short of the derived 176, because reads wait for the bus
behind write data as soon as the round trip is long enough to fill the
table.

Choice of N_ENTRIES
-------------------

N_ENTRIES sets the tracker's size, and the tracker holds most of the
registers. Trial synthesis of the complete RTL at the slow corner gave
these counts (runs/ has the record).

==========  =======  =========  ==========
N_ENTRIES   cells    registers  cell area
==========  =======  =========  ==========
48          56,493   13,512     8,253 µm²
64          70,050   16,096     10,132 µm²
80          83,783   18,683     12,086 µm²
==========  =======  =========  ==========

Each entry costs about 850 cells and 160 registers. The requirement asks
for about 50,000 instances, and N_ENTRIES = 48 comes nearest, so we set
it there. The count is still 13% above the figure, because the snoop
unit, completion and the staging registers are larger than the plan's
estimate. Nothing is padded and no function is cut.

At 48 entries the workload run still reaches 0.5000 lines per cycle,
with a mean holding time of 158 cycles. The two other throughput runs
fall short at a 128-cycle round trip, and both are listed misses:

======================================  =========  =========
run                                     48         64
======================================  =========  =========
workload (``lines_per_cycle``)          0.5000     0.5000
reads alone                             0.2735     0.3845
reads with WbOtoI                       0.4330     0.4999
======================================  =========  =========

Reads alone are limited by the read entries: at RT = 128 the bench
holds a read 142.5 cycles from acceptance to its last beat, and
0.27 x 142.5 = 38.5 reads are in flight. Reads with WbOtoI need about
36 entries at a 128-cycle round trip, but the queueing behind write
data stretches the round trip at the bus limit, and 48 entries then run
out. Covering reads alone at RT = 128 would need N_ENTRIES of at least
8 + 0.5 x 142.5, about 80, some 27,000 cells more than the chosen size.
The sweep above gives the round trips that 48 entries do cover: 61
cycles for reads alone and 78 for reads with WbOtoI.

Instances by stage
~~~~~~~~~~~~~~~~~~

The layout adds cells to the synthesized netlist: buffers at the ports,
repair buffers, the clock trees and hold buffers. Logic instances,
counted without taps and fill and without the eight macros
(``scripts/instance_counts.py``):

=====================================  ============  ============
stage                                  run 08        run 09
=====================================  ============  ============
synthesis                              57,687        57,687
after the scan swap (floorplan)        57,687        57,687
placed, chains stitched and repaired   66,744        66,460
after the clock tree and its repair    73,843        70,135
routed                                 75,219        71,060
=====================================  ============  ============

Against the requirement's estimate of about 50,000 instances, the
synthesized netlist at N_ENTRIES = 48 is 15% over, and the routed block
42% over. Run 09's routed block holds 3,931 hold buffers, 836
clock-tree cells, 2,229 port buffers and 6,964 cells named by repair,
some of which replace synthesized cells; in all it has 13,373 logic
instances more than the synthesized netlist.

Power grid and IR drop
----------------------

The specification's limit is a static drop of 3% per rail. Sign-off runs
the IR check at the typical corner, so we budget against the TT rail of
0.7 V, which allows 21 mV. The SS timing corner at 0.63 V lies 70 mV below
nominal and covers that drop.

=======================================================  ======
load                                                     mW
=======================================================  ======
eight macros, 8 x 2 mW                                   16
register clock pins, 11,000 x 1.15 fJ at 800 MHz,        4
about 40% left ungated
clock tree                                               3
logic at 10% activity                                    4
256-bit data paths across the block                      3
feed-through at 1 GHz                                    2
leakage                                                  1
total                                                    33
=======================================================  ======

This is 47 mA per rail, 2.4 µA/µm² over the block on average. The macro
row draws about 24 mA in 105 x 34.6 µm, 6.5 µA/µm², so the row is the
worst area.

The grid has M1 and M2 rails along the rows, M5 straps north-south (also
over the macros, down to their M4 power pins), and M6 and M7 straps that
bring current from the bumps. Without M8 and M9, the top of the grid is
thin. M6 and M7 both have about 0.4 Ω per square, so the bump pitch sets
the drop. The power bumps form a 25 µm micro-bump array over the block,
VDD and VSS alternating in both directions. Each bump lands on every M7
strap of its rail under its pad, and sign-off feeds the grid at those
points.

======  =====================================  ==========  ============
layer   straps                                 share       per rail
======  =====================================  ==========  ============
M7      0.544 µm, one pair every 5.4 µm        21% (≤30%)  3.8 Ω/sq
M6      0.288 µm, one pair every 5.4 µm        12% (≤20%)  6.4 Ω/sq
M5      0.12 µm, one pair every 5.4 µm         5%
======  =====================================  ==========  ============

The per-rail sheet resistance is the layer's 0.4 Ω per square (0.38 on
M6) divided by the rail's share of the width. A strap of 0.544 µm blocks
9 tracks of 0.064 µm, so a pair takes 18 of the 84 tracks in 5.4 µm. With
the 25 µm array, each rail has one bump per 1,250 µm², and a bump in the
macro row feeds 6.5 x 1,250 = 8.2 mA. The drop from a bump out to the
edge of its area is about I x R / (2π) x (ln(b / a) - 1/2). Here
R = 4.9 Ω/sq is the geometric mean of the two layers, b = 19.9 µm is the
radius of the bump's area, and a = 6 µm is half the 12 µm pad. That gives
4.5 mV. As a bound, a single M7 strap fed by bumps 50 µm apart with no
help from M6 drops J x L² x R / (8 x share) = 7.7 mV.

=======================================================  =========
part of the path, worst point in the macro row           mV
=======================================================  =========
M7 and M6 from the bumps (strap bound)                   7.7
V6 arrays under the pads                                 0.5
M5 straps over the macros, 5.4 µm between M6 straps      0.8
V5 and V4 down to the macro pins                         2
total                                                    about 11
budget                                                   21
=======================================================  =========

In logic areas the M1 and M2 rails add under 0.3 mV between M5 straps.
With a 50 µm array the same estimate gives about 22 mV in M6 and M7
alone, more than the whole budget. The top-grid drop scales with
1/share. To stay within 15 mV there, M7 needs about 11% of
its tracks even without help from M6. We start at 21% on M7 and 12% on
M6, measure the drop with sign-off's IR check on the first floorplan run,
and then set the strap widths within the track shares. We will narrow
the straps if the margin allows, to free tracks for the ring band and the
CAM wiring. The grid's track share per layer is reported by
``scripts/grid_share.py``.

As built, the drop came out higher than this estimate and lies on the
write-data register files in the macro row, where sign-off's map of run
08 read 19.1 mV on VDD and 19.8 mV on VSS against 14.3 and 11.6 mV in the
logic above. Solving the grid with each layer in turn at a hundredth of
its resistance (run 09) showed that M5, M6 and M7 carry most of it (65%,
65% and 78%, overlapping), and M1 to M4 and every via 4% or less: the
macro row's current spreads from the sparse bumps through the upper
straps.

A track counts as taken when a least-width wire on it would break the
spacing to a strap. The stack keeps the kit's spacing table on M4 to M7,
which asks 0.072 µm beside any wire wider than the least width, so a
strap of width w takes the tracks within w/2 + 0.088 µm of its centre
(``scripts/grid_share.py`` reads the table from the LEF). Each width is
one of its layer's width table (0.032, 0.16, 0.288, 0.416, 0.544 µm on M6
and M7). M6 and M7 are narrowed to their limits, and M5, which has no
limit, is widened to take back the drop (run 17, with the grid trials of
``make grid-trials``):

======  =========================================  ======================
layer   straps (run 17)                            share of the tracks
======  =========================================  ======================
M7      0.544 µm, one pair every 4.86 µm           29.9% (limit 30%)
M6      0.288 µm, one pair every 5.4 µm            17.4% (limit 20%)
M5      0.312 µm, one pair every 2.7 µm            35.4% (no limit)
======  =========================================  ======================

In the trials on one placement, M6 and M7 narrowed alone raise the worst
drop by 15 to 20%, and the wider M5 brings it back to within 2% on VSS
and 9% on VDD of the grid that runs 09 to 16 used (M7 0.60 µm, M6 0.416
µm, M5 0.216 µm, which took 32.0% and 22.2% of the tracks by this count).
The pin slots are counted from those first straps, so no pin moved.

The specification measures the drop from the bump points on M7, which
land on the block's own straps, so the block's figure is the whole
on-die drop from the bumps and is held to the 3% alone; the drop ahead of
the bumps is the chip's.

Speed grade 7200
----------------

The DDR5-7200 part runs uclk at 900 MHz (7200 MT/s over 8), and one
256-bit beat per cycle then carries 28.8 GB/s. This grade is a second
level, ``home_agent_7200``, built from release 1.1's sources in the same
chip slot. Its registers and next-state functions are those of release
1.1, so every latency in cycles, the throughput in lines per cycle and the
bench stay as they are. Closure comes from the layout: Vt choice, sizing,
placement and the clock tree. No stage is added or moved, and the
equivalence checker proves the routed netlist equal to release 1.1's
sources.

=============================  ======================  ======================
item                           ``home_agent``          ``home_agent_7200``
=============================  ======================  ======================
uclk, functional               1,250 ps (800 MHz)      1,111 ps (900 MHz)
rclk                           1,000 ps                1,000 ps
shift, both clocks             10 ns                   10 ns
setup uncertainty, uclk, rclk  38 ps, 30 ps            38 ps, 30 ps
hold uncertainty               8 ps                    8 ps
sources                        1.0 RTL (1.1 by ECO)    1.0 RTL with the 1.1
                                                       patch
die                            195.696 x 123.930 µm    195.696 x 123.930 µm
pins, pin order, bumps         release 1.0's           release 1.0's
spare cells                    none                    1% of the logic cells
=============================  ======================  ======================

The SDC takes the functional period from ``UCLK_PERIOD`` (1,111 for this
grade) and sets each uclk interface's outside delay as its share of that
period, so both grades are timed by one file.

The CAM cycle at 1,111 ps uses the same logic and wire as at 1,250 ps.

=========================================================  ========  ========
available                                                  800 MHz   900 MHz
=========================================================  ========  ========
period                                                     1,250     1,111
setup uncertainty                                          -38       -38
clock-to-q of the address copy                             -65       -65
setup of the entry registers                               -30       -30
on-chip variation, 5% of the path                          -39       -39
left for logic and wire                                    1,078     939
logic and wire, as planned above                           720       720
margin                                                     358       219
=========================================================  ========  ========

Port budgets keep their share of the cycle, 35.2%, 40% and 50% for
``fab_``, ``mc_`` and ``snp_``. The ring is on rclk and does not change.

=========  =====  ======  =======  ===========  ========  ========  ========
interface  clock  period  outside  uncertainty  in block  inputs    outputs
=========  =====  ======  =======  ===========  ========  ========  ========
``fab_``   uclk   1,111   391.1    38           681.9     651.9     616.9
``mc_``    uclk   1,111   444.4    38           628.6     598.6     563.6
``snp_``   uclk   1,111   555.5    38           517.5     487.5     452.5
``ring_``  rclk   1,000   400      30           570       540       505
=========  =====  ======  =======  ===========  ========  ========  ========

All figures are in ps, counted as in the 800 MHz table. The ``fab_``,
``mc_`` and ``snp_`` paths lose 90, 83 and 70 ps against it, and every
internal uclk path loses 139 ps. The outside delays are the exact shares
(391.072, 444.4 and 555.5 ps), since sign-off holds each to at least its
share of the period.

The longer paths inside the block, as time available between the named
points (period less uncertainty, clock-to-q or the macro's access, and
setup), not as path delay:

=============================================  =======  =======  ===============
path                                           800 MHz  900 MHz  uses
=============================================  =======  =======  ===============
read-return buffer to the ``fab_rdat``         942      803      macro access
output register, up to 100 µm                                    240 (derated),
                                                                 wire and mux
snoop data input register to a read-return     1,117    978      75 µm across
channel                                                          the ring band
ring stage 1 to stage 2, 175 µm                875      875      about 200
=============================================  =======  =======  ===============

The routed 800 MHz layouts had +52 to +110 ps of setup slack at SS and
the flow's trials +7 to +107 ps, so a fresh layout at 1,111 ps could start
30 to 130 ps short. The SLVT share is therefore set from the first routed
trial. SLVT stays on the cells whose paths need it and off the input
ports' cones, where the minimum input delay of 0 already makes hold the
tighter bound (``flow/vt_plan.tcl``, with the grade's keep slack in
``flow/settings_7200.tcl``).

Power rises with the clock. With the logic and the macros' own Liberty
figures up 12.5% and the 2 mW per macro fixed, the total rises about 9%,
to about 75 mW. At 68.7 mW the 800 MHz block dropped 2.27% at the nominal
bump offset and 2.76% (VSS) at the worst offset of the bump rule, which
scales to about 3.0% at 900 MHz. The bump rule stays, so the grid takes
the difference. M7 keeps the block's 0.544 µm straps (29.9%), M5 keeps
0.312 µm, and M6 takes its widest strap, 0.544 µm, on a pair pitch of
7.29 µm (19.8%), which keeps most of the layer's conductance within its
share (run 17).

Spare cells let a later change of this grade be made in metal only.
About 1% of the logic cells stand in groups on a 10 x 7 grid over the
core, leaving out the points on the register-file row. Each group holds
one tie-low cell, two NAND2, two NOR2, two inverters, an AOI21, an OAI21
and a buffer, all LVT at x1 or x2 drive with their inputs on the tie
cell and held out of repair, and one LVT scan flop on uclk with D on the
tie cell. The flops are added after global placement and before scan
stitching and the clock tree (``flow/spares.tcl``), so they join the
chains and the tree.

As built (run 13), the first routed trial at 1,111 ps met timing with
+58.6 ps at SS and 1.5% SLVT, the ports' short budgets, not the CAM
cycle, set the worst paths, and the release layout signs off with
+47.4 ps, 3.5% SLVT (20 cells in the input ports' cones), 75.11 mW and
a drop of 2.31% at the nominal bump offset.

Metal-only ECO of the 7200 grade
--------------------------------

Release 1.3 (``home_agent_7200_eco``) gives the grade an ID of version 2
and the CONTROL register, whose FREEZE bit holds the five event counters
(``doc/interface.rst``). Since run 17 its sources are laid out by the
grade's flow in release 1.2's slot, because the mended RTL of that run
changed release 1.2's base layers and the ECO's function finder no
longer finds its nets on the new netlist. The ECO below builds from
commit ``96af5d0``. There the base layers of release 1.2 are fixed, so
the change is made of its spare cells and routed in metal and vias
alone. The sources are release 1.1's with a further RTL and bench patch
in ``eco/``, applied to a copy. The layout stage
(``eco/layout_7200.tcl``) edits release 1.2's routed database as make
rebuilds it, after checking the start against release 1.2's fingerprint
(``eco/base_7200.fingerprint``), and finds every net of the change by
its function. FREEZE is a spare scan flop on an ungated uclk leaf,
which keeps its place in its chain, with its write mux and synchronous
reset made of spare gates from the synchronized uclk reset. The events
are held at their entry into the counters, at a register-side input
where one idles them, so the paths from the ready inputs keep their
slack. A path that fails is mended with other spare groups, spare
buffers and wiring only.

As built (run 14), the change takes 35 spare cells in 8 groups and
reroutes 78 nets, and the grade's timing holds: +46.2 ps of setup at
SS and +9.9 ps of hold at FF in sign-off, against +47.4 ps and +9.3 ps
for release 1.2.

Power and area recovery of the 7200 grade
-----------------------------------------

Release 2.0 (``home_agent_7200_b0``) is the grade's next full-layer
revision. Its sources are release 1.3's patched copy with one more RTL
patch (``b0/rtl.patch``), so the function and the register map are
release 1.3's. It is laid out afresh in the same slot by the grade's
stages with the settings of ``flow/settings_b0.tcl``.

The register files' clock power is the target. Each macro's Liberty view
charges 1.345 pJ for every clock edge, both edges, on each of its two
clock pins, which is 2.42 mW a pin at 900 MHz. The wrapper tied both pins
to uclk, so the eight macros took about 38.7 mW of clock power whatever
they did. In release 2.0 each port's clock is gated by that port's
enable through ``clock_gate`` (test enable ``scan_en``), one gate for
each port of each macro pair, so a port is clocked only in a cycle that
uses it.

The workload's request rates give these duties, and sign-off's activity
of the gated clock nets gives the measured ones (run 15):

================================  ===========  ========  ===========
port                              planned      measured  saved
================================  ===========  ========  ===========
read-return write (memory data,   47%          45.8%     5.2 mW
snoop data)
read-return read (requester and   38%          36.3%     6.2 mW
rewrite share one read)
write-data write and read,        19% each     18.2%     15.8 mW
eight pins
================================  ===========  ========  ===========

Each of the 16 pins saves 2.42 mW × (1 − duty), which takes 27.2 mW from the grade's
75.1 mW, which leaves about 48 mW before the gates' own power. The goal
is 60 mW, which leaves room for duties above these.

Every enable is formed within the cycle from registered state, and the
gates take it at their own clock pin, 45 ps of setup at SS ahead of a
clock that comes earlier than the macro's. The gates' enables meet that
with 110 ps or more at SS in sign-off's corners on the routed layout, so
no enable is predicted a cycle early and no access moves. A gate is open
in exactly the cycles whose enable is 1.

The macro branches stay out of the tree builder as in release 1.2. Each
gate hangs on the feed of the pair's nearest register leaf and drives a
BUFx12f beside the pair's pins, because an ICGx1 alone cannot drive two
macro clock pins (about 50 fF) within the 60 ps slew bar. The gate and the
buffer take about 75 ps at SS between feed and pins, where release 1.2's
buffer alone took 30, so at release 1.2's lift the macros were clocked
60 to 75 ps later at SS. The feeds are therefore lifted two levels further
for the read-return pairs and three for the write-data pairs, which
leaves the arrival 12 to 18 ps later than release 1.2's at SS and 1 to
8 ps later at FF.

The library's hold buffers HB1xp67 to HB4xp67 were kept out by the
dont-use list (``*xp*``). At FF they give 13, 20, 27 and 35 ps at a light
load for 0.058 to 0.102 µm², against 14 ps for a BUFx2 of 0.073 µm², so
an input that took three BUFx2 needs one or two of them. They are freed
for hold repair alone (``hold_cells``), and synthesis and setup repair
keep the list. The input minimum of 0 at the mean clock arrival, the port
registers' place in the tree and the 15 ps hold margin stay as they were.
A trial on release 1.2's own netlist and tree sets the bound on hold cells
at 2,789 cells and 196.5 µm² (cells that hold repair added, and every HB
cell), against 3,899 and 347.1 µm² in release 1.2.

Derivative for long memory round trips
--------------------------------------

Release 3.0 (``home_agent_e80``) serves platforms that put memory behind
CXL expanders or two 3DS RDIMMs a channel, with round trips of up to
128 uclk cycles. It is release 2.0's function at N_ENTRIES = 80, the top
of the accepted range, with 96 read-return slots, at 800 MHz, in a slot
of its own. Its sources are release 2.0's patched copy with one more
patch (``e80/rtl.patch``), and its layout is built by the block's stages
with ``flow/settings_e80.tcl`` and ``flow/floorplan_e80.tcl``.

Read-return slots
~~~~~~~~~~~~~~~~~

A read takes a read-return credit when C2 picks it for memory and gives
it back when its slot is freed after the line has left. At a 128-cycle
round trip that is about 139 cycles, so reads alone at 0.5 lines per
cycle keep about 70 credits in use, and 64 slots would cap them at 0.46.
Each 64-bit slice therefore gets a second bank, the smallest 1R1W
register file of the kit that covers the need. A ``fakeregfile_64x64``
holds 32 lines, which gives 96 slots and twelve macros. The bench
measures 68.75 credits in use on average and 69 at most (run 16), so
the slots leave 27 spare and the entries bind.

The slot fields widen to 7 bits. Slot bit 6 picks the bank, and each
bank's ports have their own clock gates as in release 2.0, opened by that
bank's enables. The read data of the two banks meets in a 2:1 mux on the
bank of the last read, and a slice's write data goes to both banks.

Entry lifetime
~~~~~~~~~~~~~~

Reads may use N_ENTRIES - WB_RESERVE = 72 entries, so 0.5 lines per cycle
needs a read to hold its entry for at most 144 cycles from its acceptance
to the acceptance that reuses it. The first bench run at 80 entries gave
147 cycles and 0.4899 (run 16). The stages of that time, measured on the
reads-alone run at RT = 128:

=========================================  ========  =========
stage                                      first     release
=========================================  ========  =========
acceptance to the ``mc_cmd_`` transfer     5.4       4
command transfer to beat 0 (RT)            128.1     128.5
beat 0 to beat 1 on ``fab_rdat_``          9         8
beat 1 to the entry freed                  2         2
entry freed to its next acceptance         2.5       1.5
total                                      147.0     144.0
=========================================  ========  =========

The derivation of RT + 9 left out the last two rows and counted
acceptance to command as 3. Three causes were found in the RTL, and each
is changed in ``e80/rtl.patch``:

- Every first resolution without snoops claimed the ``mc_cmd_`` register
  for a directory write, even a RdShared from a sharer that writes
  nothing, so a read waited in C3 about one cycle in two. Such a
  resolution no longer claims it.
- ``fab_req_ready_rd`` needs two free read places, one for the transfer
  and one for the promise. A read that retires in this cycle frees its
  entry before the promised transfer, so it counts as free when every
  retire candidate is a read.
- The read-data pick saw a line resolved in R3 only a cycle after R3.
  The resolved entry now joins the pick at once. Its slot and both beats
  are already written.

The first two alone give 0.4933 and 0.4965, and all three give 0.5000
on every seed. A read alone then holds its entry for RT + 16 cycles, so
80 entries hold 0.5 up to 2 x 72 - 16 = 128 cycles, and the sweep finds
exactly that (``runs/round_trips_e80.rst``, 0.4965 at 129 in run 16).
Reads with WbOtoI hold 0.5 up to 152 cycles.

Outline
~~~~~~~

The level's first synthesis at SS sets the outline by the rule of the
floorplan section, at 50% utilization and 1.6:1, and the outline is
fixed at the level's RTL freeze. The lifetime change of the freeze
moved the cell area by 0.1%.

==================================================  ==================
item                                                value
==================================================  ==================
standard cells, synthesized                         12,418.9 µm²
scan swap, 18,959 flops x 0.0729 µm²                1,382.1 µm²
macros, 8 x 275.2 + 4 x 229.3 µm²                   3,118.8 µm²
core at 50% utilization, 16,919.8 / 0.5             33,839.6 µm²
width, √(33,839.6 x 1.6)                            232.7 µm
height, 232.7 / 1.6                                 145.4 µm
outline, 4,309 sites by 539 rows                    232.7 x 145.5 µm
die, with a 2.16 µm margin on each side             237.0 x 149.9 µm
==================================================  ==================

The die is 35,515 µm² against the ceiling of 35,810. Every edge keeps
release 1.0's pins in release 1.0's order, spread over its length. The
macro row stands along the south edge from the west: the write-data
buffer's two pairs, then the read-return buffer with both banks of a
slice in one pair, mirrored from pair to pair (second bank, first bank |
first bank, second bank). A slice's read mux and write fan-out then stay
in one channel. With the banks in pairs of their own, the second bank's
read data crossed the first bank's macros along the die margin, and
global routing left 5 to 12 gcells over by one or two tracks (run 16).
A read-return gate thus drives macros in two neighbouring pairs, back to
back or at both ends, 18 or 36 µm apart. The row is 160.8 µm long, and
the ``mc_cmd_`` pins take the 74 µm east of it. The tracker stands in
the middle, with one address copy for each group of 16 entries, five in
all.

Measured figures
----------------

The trial synthesis (run 01) and the placement of the 48-entry netlist
(run 03) give these figures. ``runs/`` has the records.

======================================  ================  ====================
figure                                  planned           measured
======================================  ================  ====================
cells                                   about 50,000      56,493 at 48 entries
                                                          (57,687 after run 08;
                                                          71,060 routed, run 09)
cell area with scan                     about 7,500 µm²   9,238 µm²
outline, core                           175 x 110 µm      191.4 x 119.6 µm
placed WNS, uclk, SS                    ≥ 0               +65.7 ps
placed WNS, rclk, SS                    ≥ 0               +258.8 ps
bench_lines_per_cycle, workload         0.5               0.5000
reads_only_lines_per_cycle              0.41 (miss)       0.2735 (miss)
reads_wbotoi_lines_per_cycle            0.5               0.4330 (miss)
======================================  ================  ====================

References
----------

- *Optimization of shared-memory coherence support in the system exchange
  controller of the Elbrus-2S processor* (original title «Оптимизация
  поддержки когерентности общей памяти в контроллере системных обменов
  процессора "Эльбрус-2S"»).
- *Problems of integrating Elbrus architecture based CPU cores and DSP
  cluster into a system-on-chip*, sections "Core integration controller"
  and "AXI controller".
