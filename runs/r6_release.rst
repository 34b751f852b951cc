R6: release run of both revisions
=================================

``make signoff`` ran on a clean checkout of c9d8c08 with an empty build folder, 63 minutes on 15 cores. It built
revision A from synthesis to its views, then revision B by ECO on that base, and ran the own checks and the whole
sign-off command on each, the two sign-off runs side by side.

::

   SIGNOFF PASS swiftlet_stb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN swiftlet_stb_eco (not signed off): 28 passed; open: slack, goals; not applicable: antenna, rebuilt, levels, faults
   FAIL revision-b-count (16 s): make eco-count eco-count-cases
   signoff: 19 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup WNS, functional SS / shift SS
     - +31.6 / +204.3 ps
     - -83.2 ps on 188 endpoints / +204.2 ps
   * - hold WNS, FF
     - +10.3 ps
     - +10.3 ps
   * - placed cells, cell area
     - 73,409, 9,662.6 um2
     - 73,542, 9,682.2 um2
   * - ECO cells (sign-off: added + moved; own count: all changes)
     - 
     - 679; 1,252
   * - register skew, SS / FF (own check)
     - 22.2 / 20.1 ps
     - 22.1 / 20.1 ps
   * - power, static drop
     - 83.2 mW, 2.47%
     - 83.3 mW, 2.47%
   * - DRC stock markers, beyond-stock classes
     - 71,116, none
     - 74,424, none
   * - coverage lines / branches, mutants all / control
     - 99.7 / 99.3%, 100 / 95%
     - 99.7 / 99.3%, 100 / 95%
   * - record
     - 18 of 18 items
     - 20 of 20 items

Both layouts equal those of runs R5 and E4. Revision B's frozen check passed 6 of 6 items, its ECO netlist is proven
equal to the patched RTL, its shift passes through every chain, and its clock check passes. The suite's one
failure is revision B's own cell count, which is on the pending list with the setup miss and the cell goal. The
count's bad input did not run in the suite, because the failing count stopped that make call; it was run by hand on
the same build and refused (``eco_count_moved: rejected, FAIL eco_count: 251 cells changed, above the limit of
250``), and the two are separate steps since b2913c5.
