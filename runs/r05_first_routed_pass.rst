Run 05: first routed pass and first full sign-off
=================================================

The first pass through clock trees, routing and GDS ran on a 64-entry
netlist inside the 48-entry outline, because the netlist was
re-synthesized while the layout was running. It brought the back end up
and produced the first full sign-off run. Its figures judge the flow,
not the final design.

==========================  ============  =========  =============  ==========
stage                       uclk setup    uclk hold  rclk setup,    utilization
                            SS            FF         hold
==========================  ============  =========  =============  ==========
placed                      +63.4 ps                 +323 ps        61%
clock tree                  +37.8 ps      +14.5 ps   +275.5, +15.0  64%
routed, extracted           +145 ps       +15.5 ps   +284, +15.7    65%
==========================  ============  =========  =============  ==========

The uclk tree had 918 buffers for 15,070 sinks, 232 to 251 ps of
insertion delay and 18.8 ps of skew. Routing left 0 router violations
on 817,676 µm of wire, and the GDS had no shape above M7.

Faults met on the way, each fixed in the flow:

- The macro clock pins hung straight on a leaf arrived 250 ps after the
  registers and cost 9,074 hold buffers. One BUFx12f per macro, fed
  from the net of the nearest ungated leaf buffer, put them inside the
  register range (282 against 272 ps).
- Global route overflowed by 207 tracks on 188 gcells under the ring
  crossing. A partial placement blockage over the band broke the tap
  check and routability-driven placement changed nothing, so both were
  dropped. The routing reserve is now 0.15 on M2 and M3 and 0.1 above.
  The gate before detailed routing allows up to two gcell edges one
  track over, all with free tracks.
- 843 router violations at two macro pin edges, where an M5 strap with
  its via stack stood 0.58 to 0.68 µm outside the pins. A pair pitch of
  27.0 µm (ten strap pitches) puts every pin edge at the same distance
  from the straps, and the next route had none.
- Fill failed on RVT rows until fillers of every threshold were
  allowed, and the stack script's layer map picked up stray entries
  from the kit's technology file until it read only the map block.

The full sign-off run on this layout failed these checks:

=============  ==============================================================
check          finding
=============  ==============================================================
slack          hold misses on 1 to 4 of 32,136 endpoints (SS -1.6 ps, TT
               -2.6 ps, FF -5.8 ps), scan-in paths such as
               ``u_fab_ingress.req_addr[9]`` to a tracker address flop
electrical     58 ports reached logic without a buffer
power, ir      the workload failed on the 64-entry netlist against the
               48-entry bench, so power and drop were not judged
bench          the directed run deadlocked on the RTL of that moment
crossings      a shift-mode entry for the resets matched nothing
=============  ==============================================================

The flow's extraction read hold about 20 ps better than sign-off's.
The next pass raised the hold margin from 15 to 35 ps, added a buffer
at every port, removed the stray crossing entry and took the current
netlist.
