Run 07: recorded sign-off run
=============================

This run repeated the whole sign-off command with ``--record`` on the
layout of run 06 (``build/signoff-rec``, 45 min at ``-j 10``). It is
the run that wrote ``runs/signoff.csv``.

The verdict line and the checks, as the command printed them:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS home_agent: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures equal those of run 06 (setup +58.8 ps, hold +12.2 ps, IR
drop 2.83%, 69.1 mW). The notes that the command printed on the way
still hold: paths through the register files use their typical-only
view with the 10% derate, so those slacks are estimates, and the kit
has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
pins without extracting devices.

This run judged the layout built in the working tree by the committed
flow. The same command was then run from a clean checkout of commit
``4671564`` with ``make signoff``, which rebuilt everything from
synthesis to GDS, ran the whole sign-off command and then the project's
own checks (60 min in all at 8 threads).

- The rebuilt layout gave the same figures to the last digit (setup
  +58.8 ps, hold +12.2 ps, 69.1 mW, 700,382 µm of wire), since the
  flow runs at a fixed thread count.
- The sign-off command ended in ``SIGNOFF PASS home_agent: 29 passed;
  not applicable: frozen, antenna, rebuilt, levels, faults``. The
  ``record`` check held all 21 recorded figures within 2%.
- The own checks passed: scan shift through all 18 chains, the
  four-state reset simulation, SLVT at 1.5%, the port-register report at
  three corners, two flops per feed-through bit, and the grid share of
  19.1% on M6 and 26.4% on M7.
