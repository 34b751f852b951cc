R3: make signoff on a clean checkout
====================================

A clean clone of commit 8242a01 ran ``make signoff``: synthesis and the flow to GDS with the hand-off views
(11.5 minutes on 8 threads), the own checks, and the whole sign-off run with eight jobs (45 minutes, most of
it in the DRC deck on 126 windows). Placement, the clock tree and global routing came out identical to run R2,
since every stage runs at a fixed thread count. The route stage, now repairing with the scan enable free,
ended at +11.1 ps setup and +10.0 ps hold by the router's extraction, with no marker before or after fill.

The sign-off command, in short::

    PASS slack        36 of 36 items passed, 560 s
    PASS electrical   13 of 13 items passed, 552 s
    PASS drc          3 of 3 items passed, 2579 s
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
            note: 84323 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS routing      5 of 5 items passed, 1873 s
    PASS ir           2 of 2 items passed, 1935 s
    ERROR record      0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for swiftlet_stb: run once with --record, and commit it
    SIGNOFF FAIL swiftlet_stb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional SS / TT / FF
     - +17.9 / +175.2 / +256.6 ps
   * - hold slack, SS / TT / FF (both modes)
     - +16.1 / +15.0 / +9.2 ps
   * - setup slack in shift, SS
     - +263.7 ps
   * - power on the workload, of it macros
     - 86.2 mW, 66.8 mW
   * - static IR drop
     - 1.08% (7.6 mV)
   * - placed cells, cell area, utilization
     - 72,213, 10,021 um2, 57.5%
   * - signal wire, vias
     - 1.363 m, 1,123,651
   * - coverage, mutants caught
     - 99.7% lines and 99.3% branches, 100% and 95% (control)

The record check failed because the project had no ``runs/signoff.csv`` yet. A second whole run with
``--record`` on the same build (R3r, 43 minutes) wrote it, with every other check as before, and ended with
``SIGNOFF PASS swiftlet_stb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The
file is committed as the command wrote it.

The own steps of ``make signoff``: scan shift through all 17 chains passed and the cut chain failed as it must,
the four-state reset check passed on the RTL and the final netlist and its two bad inputs failed, the Vt mix,
pin sides and macro orientation passed. Utilization (57.5% against 57.2%) and register skew after routing
(59.8 ps at SS and 44.2 ps at FF against 40 ps) failed, as in run R2, and stand in ``signoff/pending``. The
layout checks' bad inputs failed as a step, because ``layout_utilization`` was not rejected by a check that
already failed on the baseline. The verdict now compares the failure lines, and all ten cases are rejected on
the layout of run R2 (commit 05285c2). The suite closed with ``signoff: 6 passed, 4 failed`` after 58.5 minutes.
