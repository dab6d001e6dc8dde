Run 03: placement of the 48-entry netlist
=========================================

This run placed the 48-entry netlist with the committed flow in a clean
checkout of commit ``cf52675``, as CI does (``make ci``). It fixed the
outline for the trial netlist and checked the CI steps end to end.

Synthesis gave 56,493 cells and 8,253 µm², and scan adds 985 µm² for
13,507 flops. With 2,202 µm² of macros, 50% utilization at 1.6:1 gives a
core of 191.4 x 119.6 µm (3,544 sites by 443 rows) in a die of
195.7 x 123.9 µm.

======================================  =============
figure                                  value
======================================  =============
uclk WNS, SS, placed and repaired       +65.7 ps
uclk TNS                                0
rclk WNS                                +258.8 ps
utilization after repair                52.7%
scan chains                             16 uclk of 803 to 804 flops, 2 rclk of 322
floorplan check                         28 checks pass
equivalence of the placed netlist       proved, 39 s
early sign-off run                      lock, placement, exceptions, constrained, sdc pass
======================================  =============

The worst uclk end is ``u_tracker.c3_entry[1]`` (C2 issue pick into
the C3 register). The worst rclk end is the scan enable of a stage-1
data flop, since the layout flow leaves ``scan_en`` free.

Global route (``make groute`` on the same placement) left 19 gcell edges
one track over the adjusted capacity, all with free tracks. The
tightest area is 98% of what detailed routing can fill, at (58, 108) µm
under the ring band. The other marks sit in the tracker at x 120 to
140 µm, y 50 to 60 µm, where the C2 pick and the clock trunk meet.

CI took 15 min 45 s from a clean checkout: bench and mutants 6.5 min,
synthesis and placement under 3 min, equivalence under 1 min, and the
early sign-off run 7 min.
