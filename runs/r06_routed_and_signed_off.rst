Run 06: routed 48-entry block and the full sign-off
===================================================

This pass ran ``make final`` on commit ``16cf022`` (RTL of ``7ce48a1``)
with the fixes of run 05: a buffer at every port and a hold margin of
35 ps. It then ran the whole sign-off command in both modes on the
result (``build/signoff-full2``, 48 min at ``-j 10``).

==========================  ============  =========  ==============  ===========
stage                       uclk setup    uclk hold  rclk setup,     utilization
                            SS            FF         hold
==========================  ============  =========  ==============  ===========
placed                      +92.5 ps                 +267.7 ps
clock tree                  +14.9 ps      +19.1 ps   +223.9, +17.8
routed, flow's extraction   +74.1 ps      +32.3 ps   +238.7, +31.0   60.4%
sign-off, SS / FF           +58.8 ps      +12.2 ps   met             60.4%
==========================  ============  =========  ==============  ===========

The flow took 5 min 36 s from synthesis to GDS. Global route left one
gcell edge one track over the adjusted capacity, with free tracks, at
the ``mc_wdat`` pins under the write-data macros. Detailed routing left
0 violations on 700,382 µm of wire, and the ECO stage found nothing to
repair.

Sign-off figures (``build/signoff-full2/report.json``):

==============================  ==============================
figure                          value
==============================  ==============================
setup slack, worst mode/corner  +58.8 ps (func, SS)
hold slack, worst               +12.2 ps (FF), +35.2 ps (SS)
clock latency, skew, slew       224 ps, 17.8 ps, 35.7 ps
port skew                       8.7 ps
power, workload                 69.1 mW
static IR drop                  19.8 mV, 2.83% (limit 3%)
router violations, DRC          0, 0
cells, logic / placed           56,647 / 83,718 with fill
utilization                     60.4%
lines, branches covered         99.81%, 99.75%
mutants caught                  93.3% of 30, 95.0% of 20
==============================  ==============================

The verdict was SIGNOFF FAIL on one item: ``record`` found no row in
``runs/signoff.csv``, which only a run with ``--record`` writes. Every
other check passed (28), and frozen, antenna, rebuilt, levels and
faults had nothing to judge. The next run repeats the whole command
with ``--record``.

The project's own checks on the same layout (``make checks``):

- scan shift through all 18 chains, 16 uclk chains of 803 or 804 flops
  and 2 rclk chains of 322, no error;
- four-state reset simulation, 648 cycles with no unknown control
  output;
- SLVT at 1.5% of 83,718 instances;
- port registers at SS: uclk mean insertion 244 ps with port registers
  within 10.7 ps of it, rclk 211 ps within 5.8 ps;
- feed-through: every one of the 321 bits passes exactly two rclk
  flops. The first run of this check failed, because the data gates'
  enables pass the reset gate that the RTL puts on them. The trace now
  accepts that gate, as it does on the valid path;
- grid share 19.1% of M6 and 26.4% of M7, nothing above M7 in the GDS.

The IR drop of 2.83% leaves 0.17% of the 3% for the chip's drop ahead
of the bumps. The integration notes say so.

Not done or not met in this pass:

- The trunk rule (double width and spacing) was assigned to the clock
  trunks, but the router wrote most of their wire at minimum width and
  warned so (the message is in ``tools/README.rst``). Skew and slew
  pass without it; run 09 took the rule out.
- The ECO stage ran and found nothing to repair, so its repair branch is
  still untried on a real miss.
- No LVS deck exists for the kit. Sign-off traced the GDS's metal and
  vias to the cells' pins and extracted no device, and the register
  files are black boxes taken as their LEF pins.
- Paths through the register files rest on their typical-only timing
  view with the 10% derate, so those slacks are estimates.
