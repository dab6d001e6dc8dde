Run 01: trial synthesis and the choice of N_ENTRIES
===================================================

We synthesized the complete RTL at the slow corner (SS, LVT first, RVT
and SLVT allowed) with ``make synth`` at three values of N_ENTRIES. The
netlists carry no scan yet. Commit ``ea2705e`` holds the RTL.

==========  =======  =========  ==========  ============  ===========
N_ENTRIES   cells    registers  cell area   SLVT share    WNS, SS
==========  =======  =========  ==========  ============  ===========
48          56,493   13,512     8,253 µm²   1.6%          -168 ps
64          70,050   16,096     10,132 µm²  1.9%          -273 ps
80          83,783   18,683     12,086 µm²  3.0%          -319 ps
==========  =======  =========  ==========  ============  ===========

The WNS column is synthesis's own estimate before placement and repair.
It is not a placed figure.

An entry costs about 850 cells and 160 registers. The tracker holds
about 39,000 of the cells at 64 entries, the snoop unit 12,000 and
completion 7,000. The plan had assumed 11,000 registers and 50,000
instances at 64 entries, so the snoop unit's per-entry state and the
output staging registers came out larger than planned.

We set N_ENTRIES to 48, which comes nearest the 50,000 instances of the
requirement. The testbench's twelve runs pass at 48, and the workload
still gives ``FIGURE lines_per_cycle 0.5000``. The reads-only and
reads-with-WbOtoI runs fall from 0.3845 and 0.4999 at 64 entries to
0.2735 and 0.4330 at 48. Both are listed misses, derived in the plan.

An earlier netlist of a partial RTL (22:49, stubs in some units) had
given 70,805 cells at 64 entries. It was used only to bring up the
layout flow (run 02).
