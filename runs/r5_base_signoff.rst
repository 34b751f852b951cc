R5: sign-off of the closed base
===============================

``make signoff`` ran on a clean checkout of 6f99b79 with an empty build folder (about 48 minutes on 15 cores). The
layout is that of run N5. Every own check passed, and the sign-off command passed 28 checks and failed only the
record, as expected after the closure moved its figures:

::

   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL swiftlet_stb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

   cell_area_um2   9662.6, recorded as 10021 (within 200)
   power_mw        83.2, recorded as 86.17 (within 1.72)
   wire_length_um  1.0556e+06, recorded as 1.363e+06 (within 2.73e+04)

A run on the same build with ``--record`` and ``--only`` on the checks that give the recorded figures (bench,
size, placement, routing, power, slack, sdc, exceptions, constrained, goals) wrote all 16 figures to
``runs/signoff.csv`` again (run R5r). The next whole run judges them.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup WNS, functional SS / shift SS
     - +17.9 / +263.7 ps
     - +31.6 / +204.3 ps
   * - hold WNS, FF
     - +9.2 ps
     - +10.3 ps
   * - placed cells, cell area
     - 72,213, 10,021 um2
     - 73,409, 9,663 um2
   * - routed utilization (own check)
     - 57.5%
     - 56.9%
   * - register skew after routing, SS / FF (own check)
     - 59.8 / 44.2 ps
     - 22.2 / 20.1 ps
   * - clock insertion at SS (sign-off's mean arrival)
     - 461 ps
     - 328 ps
   * - wire length
     - 1.363 m
     - 1.056 m
   * - power on the workload
     - 86.2 mW
     - 83.2 mW
   * - static drop (supply points)
     - 1.08% (whole M7 straps)
     - 2.47% (495 chip-grid crossings)
   * - DRC
     - no class beyond a stock block's (84,323 stock markers)
     - no class beyond a stock block's (71,116 stock markers)
   * - die
     - 298.08 x 200.88 um
     - 298.08 x 200.88 um (goal at most 59,879 um2: 59,878)

The goal on the die area from the locked limits passes. Coverage (99.7% lines, 99.3% branches), mutants (100% and
95%), gate simulation (24 of 24), equivalence and rtl (8,805 registers), crossings (10 of 10) and LVS (7 of 7)
passed as in run R4. Netlist freeze is declared at 6f99b79: its base database is the one that the ECO of
revision B starts from.
