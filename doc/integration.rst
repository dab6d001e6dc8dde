Home agent tracker: integration notes
=====================================

The home agent sits beside the memory controller of its subchannel, one
copy for each of the 24 subchannels. It is a hard block on the M1 to M7
stack with no shape on M8, M9 or their vias, so the chip's wiring above
it is limited to what the chip's own stack keeps above M7. These notes
give what the chip needs to place, power, clock and time it. The ports
and their behaviour are in :doc:`interface`.

Outline and pins
----------------

================  =========================================================
item              value
================  =========================================================
die               195.696 x 123.930 µm, origin at the south-west corner
core              191.376 x 119.610 µm, 2.160 µm from each die edge
rows              443 rows of 0.270 µm, site ``asap7sc7p5t``
macros            eight ``fakeregfile_128x64`` in one row along the south edge
================  =========================================================

============  =====  =======================================================
edge          pins   interfaces and layers
============  =====  =======================================================
west          1,024  ``fab_`` (data ports lowest), ``ring_in_`` at the north
                     end, ``rclk``, ``rrst_n``, on M4 and M6
east          321    ``ring_out_`` at the height of ``ring_in_``, M4 and M6
south         588    ``mc_rdat_`` and ``mc_wdat_`` under the macro row,
                     ``mc_cmd_``, ``uclk``, ``urst_n`` east of it, M5 and M7
north         363    ``snp_``, ``scan_``, on M5 and M7
============  =====  =======================================================

The pin order along each edge is written by ``flow/floorplan.tcl`` and
kept in the LEF view. The ring pins on the west and east edges face each
other, so the ring's own pipeline stages in the neighbours line up with
the two stages inside the block.

Clocks and resets
-----------------

- uclk is the memory controller's clock at 800 MHz, and the fabric stop
  and the link port must run on the same clock at the block's edge.
  rclk is the ring clock at 1.0 GHz and is asynchronous to uclk. No
  functional signal crosses between the two.
- In shift mode both clocks run at 100 MHz with ``scan_en`` at 1.
- urst_n and rrst_n are asynchronous, active low, and pass a two-flop
  synchronizer inside the block. The clocks must run while a reset is
  low. urst_n must reset the memory controller, the fabric stop and the
  link port together with the block, because transfers in flight on
  their links are dropped.
- The port budgets count from the mean clock arrival at the block's
  registers. The chip's clock at the ``uclk`` and ``rclk`` pins should
  therefore arrive early by the block's insertion delay.

=====  ==========  ==========  ==========  =================================
clock  SS          TT          FF          port registers from the mean, SS
=====  ==========  ==========  ==========  =================================
uclk   283 ps      213 ps      173 ps      within 20.3 ps
rclk   199 ps      150 ps      121 ps      within 3.3 ps
=====  ==========  ==========  ==========  =================================

The figures are the mean insertion delay over every register of the
clock in the routed block of run 09 (commit ``c52a545``), from
``make port-registers``. The register files' clock pins come earlier on
purpose: at SS 206 to 212 ps for the write-data and 250 to 253 ps for the
read-return macros.

Port timing
-----------

The block meets these outside delays, at 5% on-chip variation, with a
BUFx2 driving every input and 5 fF on every output.

=================  =====  ============  ===============================
ports              clock  outside       left to the neighbour
=================  =====  ============  ===============================
``fab_``           uclk   440 ps        the rest of 1,250 ps
``mc_``            uclk   500 ps        the rest of 1,250 ps
``snp_``           uclk   625 ps        the rest of 1,250 ps
``ring_``          rclk   400 ps        the rest of 1,000 ps
``scan_``, shift   both   25% of 10 ns  the rest of 10 ns
=================  =====  ============  ===============================

Every output comes straight from a register and every input goes
straight to one, except the readies and valids that the synchronized
reset also clears.

Fabric stop and sockets
-----------------------

- The fabric stop may register its requests. It may present a request
  of a class whose ready was 1 in the previous cycle, and the block
  takes it in the cycle it is presented, even if that class's ready has
  fallen meanwhile.
- Lines and completions on ``fab_rdat_`` and ``fab_rsp_`` need no
  ordering against snoops on ``snp_``. The caching agents must instead
  use ``snp_req_state``: a socket with an outstanding RdOwn holds a
  snoop marked M until its line or CmpOwn has arrived, and answers every
  other snoop at once. The other requester rules are listed in
  :doc:`interface`.

Power
-----

The grid runs M1 and M2 rails, M5 straps north-south over the macros,
and M6 and M7 straps, which take 21.2%, 19.1% and 28.7% of their tracks
(limits 20% on M6 and 30% on M7). The block expects the chip's power
bumps as a 25 µm array over it, VDD and VSS alternating, each landing on
every M7 strap of its rail under its pad. ``signoff/home_agent.power.toml``
lists the feed points that sign-off uses, and ``make power-sources``
writes them from the floorplan.

The requirement allows 3% static drop per rail, measured from the bump
points on M7. The stack ends at M7 and the bumps land on the block's own
straps, so no grid of the chip lies between the bumps and the block: the
block's figure is the whole on-die drop from the bumps to its cells, and
it is held to the 3% alone. The drop ahead of the bumps (package and
bumps) is the chip's to budget and is not part of this figure. Sign-off
measured 15.9 mV on VDD (2.26% of 0.7 V) and 16.0 mV on VSS (2.29%)
inside the block at the workload's 68.7 mW (run 09c), so each rail keeps
at least 0.71% of its 3%; the worst point of each rail lies on a write-data register file in the
macro row. (Earlier notes added the chip's drop ahead of the bumps to
the block's and left the chip 0.17%; that reading is withdrawn.)

Hand-off views
--------------

``make final`` builds the routed database and the GDS on the seven-layer
stack, and ``make views`` writes the LEF abstract, a Liberty view and
SPEF for each corner, the netlist, the SDC, the pin order by edge
(``home_agent.pins.csv``) and the grid's track share per layer into
``build/views/``. The static drop per rail is the sign-off run's
``ir`` figure, given above. The
stack itself comes from ``scripts/derive_stack.py``, which removes only
M8, M9 and their vias from the kit's technology view.

Test
----

Scan has 18 chains, 16 on uclk (``scan_in[15:0]``) and 2 on rclk
(``scan_in[17:16]``). No chain mixes clocks. The scan flops have only an
inverted output, so a chain inverts at every flop. ``make scan-sim``
shifts a pattern through every chain of a netlist and reports each
chain's length and inversion count.
