Run 02: first placement at full size
====================================

The first pass of the layout flow placed a 64-entry netlist of a partial
RTL (70,805 cells) to bring the flow up. It decided the floorplan
method: macro pairs, pin sides, the ring band and the grid.

The outline followed from the synthesized area. With 10,190 µm² of
cells, 1,184 µm² of scan growth (16,241 flops from DFFHQNx1 to SDFHx1)
and 2,202 µm² of macros, 50% utilization at 1.6:1 gave a core of
208.44 x 130.68 µm (3,860 sites by 484 rows).

=====================================  =============  ============
figure                                 before repair  placed
=====================================  =============  ============
uclk WNS, SS                           -115.6 ps      +95.1 ps
uclk TNS, SS                           -16.6 ns       0
rclk WNS, SS                           met            +309.5 ps
utilization                            45.7%          52.4%
=====================================  =============  ============

Hold at FF was not repaired at this stage. The macro write-data inputs
miss it by about 13 ps, which the clock-tree stage must mend.

Global route found 44 gcell edges one track over the adjusted capacity
(0.25 reduction), all with free tracks left. Use was 39.4% overall,
52.5% on M4 and 50.3% on M6. The hot spots were the north band at x 90
to 120 and 160 to 190 µm, where the snoop pins cross the ring nets, the
south margin at x 60 to 70 µm where ``mc_`` wires run sideways under the
boundary between the two buffers, and the west edge beside the first
macro.

Grid track shares came out at 14.0% on M5, 19.1% on M6 (limit 20%) and
26.4% on M7 (limit 30%). The flow's own drop estimate at SS with 2 mW
per macro read 1.89% on VDD and 1.84% on VSS. It is an estimate with
default activity, not the sign-off figure.

Checks seen to fail on bad inputs during this run: an SDC line naming
nothing, an SDC missing the memory budgets (687 unconstrained
endpoints), supply pins left on no net, overlapping and off-grid macros
(stopped by the placer's own errors), a flipped macro and a moved
``mc_cmd_valid`` pin (``scripts/check_floorplan.py``), widened M7 straps
(``scripts/grid_share.py``, 53%), and a kit copy with an extra via on
M8 (``scripts/derive_stack.py``).
