Run 10: hand-off views and release 1.0
======================================

This run completes the hand-off of the block that run 09 signed off and
releases it as 1.0. The layout did not change: the flow's stages up to
the GDS are those of commit ``c52a545``. The views, the grid and drop
report and the integration notes are new.

1. Views by mode and corner
---------------------------

``make views`` now writes, from the routed database, one session for
each mode and corner that the chip times (func at SS, TT and FF, shift at
SS and FF), in the mode's own constraints and without driving cells:
a Liberty view per session, each mode's SDC from its SS session, each
corner's SPEF from its func session (the shift sessions read it back),
and the LEF abstract and the netlist from func at SS. The routed
database, DEF and GDS, the pin order, the scan chains' order (traced
from the views' netlist by ``scripts/scan_shift.py``), the stack
derivation's output, the grid and drop report and a manifest with each
file's mode, corner, sha256 and commit join them. Earlier the views were
written in the layout's own mode, with ``scan_en`` free, which neither
mode of the chip times.

Read-back (``scripts/views_readback.tcl``, ``readback.txt``):

.. code-block:: text

   readback: LEF pass, home_agent 195.696 x 123.930 um, 2298 pins (2296 signal), pin layers M4 M5 M6 M7
   readback: Liberty pass, home_agent_func_FF, 2296 pins
   readback: Liberty pass, home_agent_func_SS, 2296 pins
   readback: Liberty pass, home_agent_func_TT, 2296 pins
   readback: Liberty pass, home_agent_shift_FF, 2296 pins
   readback: Liberty pass, home_agent_shift_SS, 2296 pins
   readback: 26 drivers without parasitics drive no load
   readback: SPEF pass, SS, TT and FF against home_agent.v, every driver with a load annotated

The SPEF read-back first failed: 26 drivers had no parasitics. All 26
drive no load (unused carry outputs of adder cells and outputs left
open by repair), so there is no wire to annotate; the check now fails
only on a driver that has a load and no parasitics, and lists the
others. It also failed, as it should, on a Liberty view cut short
(``syntax error: a string has no end``) and on an abstract with one pin
taken out (``the abstract has 2295 signal pins, the pin order 2296``).

Port arcs (``scripts/port_arcs.tcl``, ``port_arcs.txt``). The routed
block with its SPEF and the func view at SS, in a wrapper, were timed
under the same bare constraints: the two clocks propagated, a zero delay
at each of nine ports, 5 fF loads and no driving cell, and the block
with the flow's derates:

.. code-block:: text

   port slacks at SS, func, zero port delay, no driver, 5 fF loads (ps)
   port                   check      block      view  view-block
   fab_rdat_data[0]       hold       354.3     372.8        18.5
   fab_rdat_data[0]       setup      829.5     849.5        20.0
   fab_req_addr[0]        hold      -111.9    -111.9         0.0
   fab_req_addr[0]        setup     1248.3    1248.3         0.0
   fab_wdat_data[0]       hold      -132.2    -132.2         0.0
   fab_wdat_data[0]       setup     1288.8    1288.8         0.0
   mc_cmd_addr[0]         hold       493.7     519.7        26.0
   mc_cmd_addr[0]         setup      681.8     708.0        26.2
   mc_rdat_data[0]        hold      -156.2    -156.2         0.0
   mc_rdat_data[0]        setup     1313.0    1313.0         0.0
   ring_in_data[0]        hold       -83.3     -83.3         0.0
   ring_in_data[0]        setup     1012.2    1012.2         0.0
   ring_out_data[0]       hold       351.4     369.8        18.4
   ring_out_data[0]       setup      580.0     600.0        20.0
   snp_req_addr[0]        hold       382.7     402.7        20.0
   snp_req_addr[0]        setup      795.3     816.5        21.2
   snp_rsp_data[0]        hold      -172.0    -172.0         0.0
   snp_rsp_data[0]        setup     1312.2    1312.2         0.0
   largest difference 26.2 ps

The view times the five inputs exactly as the block does. At the four
outputs its slack is 18 to 26 ps larger, so the view's clock-to-output
is that much shorter than the block's; the integration notes ask a chip
that times with the views to keep 26 ps of its output budgets back. We
did not find the cause; a view carries one clock-tree path for each
clock pin, and the output registers' own clock arrival differs from it,
which may account for it, but this was not checked.

2. Grid and drop report
-----------------------

``scripts/grid_ir_report.py`` writes ``grid_ir.txt``: the track share
of every layer from M1 to M7 under supply wires, from the routed DEF
(``scripts/grid_share.py`` now measures M1 to M3 too, counting the
rails across M1's vertical tracks), and each rail's drop from a whole
sign-off run's own files, with its worst place, the power and the
activity that the run used, the register files' power and the feed
points. It fails when a share or a drop is over its limit or an input is
missing (seen with a missing run folder: ``no report.json under
/nonexist``).

.. code-block:: text

   Power grid and static IR drop of home_agent
   ============================================
   written by scripts/grid_ir_report.py at commit 7e1ae45

   Track share under supply wires (build/pnr/final.def, layout of commit 7e1ae45)
     M1:  23.5%
     M2:  12.6%
     M3:   2.1%
     M4:   0.0%
     M5:  21.2%
     M6:  19.1%  limit 20%
     M7:  28.7%  limit 30%
     M1 and M2 hold the rails along the rows, M5 to M7 the straps; M3 and M4 only via landings.

   Static drop (sign-off run in build/signoff-full, verdict PASS)
     power 68.7 mW at the typical corner, from the activity of the bench's
     workload run on the final netlist without cell delays (6239 ns).
     The 8 register files draw 4.44 to 4.47 mW each by their Liberty view, more than the 2 mW
     that the requirement gives for an SRAM macro.
     VDD: worst 15.90 mV, 2.26% of the supply, within the 3% limit; at u_data_buffers.g_macro\[1\].u_wd.u_macro (23.8, 19.1) um
     VSS: worst 16.00 mV, 2.29% of the supply, within the 3% limit; at u_data_buffers.g_macro\[0\].u_wd.u_macro (6.3, 18.7) um
     worst of both rails: 2.29% (16.0 mV)
   Feed points (signoff/home_agent.power.toml): each bump of the 25 um array lands on the M7 straps of its rail
     VDD: 50 points on M7, first at (15.660, 12.500) um
     VSS: 50 points on M7, first at (18.090, 37.500) um
   Recorded figures (runs/signoff.csv): power 68.7 mW

3. Integration notes
--------------------

``doc/integration.rst`` now covers the orientations and what each does
to the pin sides, that no routing of the chip may cross the block, the
clock insertion delay per clock, corner and mode from the views and
where the chip's clock must arrive, the port budgets with the hold
slack left at the ports for flat timing and the views' error at the
outputs, the reset sequence, the scan chains with their lengths, clocks
and order, the bumps and the grid with the report's figures, and what
rests on the register files' typical-only view.

4. Release 1.0
--------------

All three were run in order from a clean checkout of commit ``7e1ae45``
(a fresh clone, 75 min in all at 8 threads), beside a CI
run of the same commit:

- ``make signoff`` rebuilt the block from synthesis to GDS with run 09's
  figures and ended in ``SIGNOFF PASS home_agent: 29 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults``, ``record`` 21
  of 21 and ``goals`` 2 of 2; every own check passed (scan shift on all
  18 chains, four-state reset, SLVT 1.9%, port registers, feed-through,
  the 80-entry deep run, grid share). 40.8 min.
- ``signoff run signoff/home_agent.toml --release`` (``-j 8``,
  ``build/signoff-release``) ended in ``SIGNOFF PASS home_agent: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults``, its
  report marked as a release run with nothing left out. 32.1 min. Its
  figures equal the recorded ones: setup +109.8 ps at SS, hold +10.0 ps
  at FF, IR drop 2.29% (16.0 mV), 68.7 mW.
- ``make views`` wrote the views above, read them back and wrote the
  manifest (36 files, built from ``7e1ae45``). 2.4 min.

The release run's checks, as printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  crossings    3 of 3 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  macros       7 of 7 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 329 s
   PASS  electrical   13 of 13 items passed, 329 s
   PASS  slack        36 of 36 items passed, 332 s
   PASS  corners      11 of 11 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 543 s
   PASS  routing      6 of 6 items passed, 1126 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  gatesim      24 of 24 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1391 s
   PASS  exceptions   3 of 3 items passed, 1911 s
   PASS  clocks       16 of 16 items passed, 1912 s
   PASS  constrained  19 of 19 items passed, 1912 s
   PASS  sdc          21 of 21 items passed, 1914 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS home_agent: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
``7e1ae45`` with an empty HOME: ``ci: 5 passed, 0 failed`` in 11 min 9 s.

The pending rows (the reads-only and reads-with-WbOtoI throughput, the
project's own figures) are not sign-off items, and the release run
judged nothing open. The listed weaknesses stand: 2,546 hold buffers on
the port-input registers, three surviving mutants, the register files'
typical-only view, no LVS deck in the kit, and the views' optimism at
the outputs.

What was not run
----------------

- The views were read back into the router, the timer and the SPEF
  reader, not into a chip-level flow; no chip was built with them.
- The port arcs were compared at SS only, on nine ports, and in the
  func mode only.
- The drop was not rechecked for orientations other than R0 or for
  another offset of the chip's bump array.
