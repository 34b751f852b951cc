R2: the first whole sign-off run
================================

This run took the layout of commit e8daa9d: macro clocks balanced by insertion delay (run K2), synchronizer
stages kept together, a buffer on every port and routability-driven placement. Global routing started from
73,559 tracks of overflow and ended with none, after detours that cost setup (-108 ps after repair on global
routes). Repair on extracted wires brought setup back to +10.8 ps and hold to +10.0 ps by the router's own
estimate, with no router marker and no marker after fill.

The whole sign-off run was stopped after 50 minutes, during its DRC deck, so that the clean-checkout run could
start with the fixes below. What it had judged by then:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, size, design, grid, macros, equiv, rtl, lvs, parasitics, corners, power, ir, coverage, bench
     - passed
   * - crossings
     - passed, 10 of 10 items
   * - slack
     - passed, 36 of 36 items, every mode and corner
   * - structure
     - failed: ``rp_wdata[31:16]`` unread
   * - electrical
     - failed: 1,264 pins over the 0.32 ns slew limit at SS, all on the scan-enable tree (worst 0.44 ns)
   * - drc
     - not finished: 37 of 126 windows; the rules beyond the stock blocks' so far were GCUT.AUX.1, M4.W.5,
       M5.W.5, M3.A.1, M2.A.1, M4.S.2 and M3.W.1

Fixes that followed: the unread bits are listed under ``[[allow]]`` with the register map's rule, and the
routed design is repaired with the scan enable left free (1,677 pins at their limits fell to none on the same
global routes). The GCUT.AUX.1 marker that was traced lies at a window's edge: the window's GDS holds the
gate cut of a buffer at 119.826 um but not the gate beside it at 119.843 um, which lies outside the window, and
the whole GDS has no such marker there. The other rules were not traced before the run was stopped.

The own checks on this layout: scan shift through all 17 chains passed and the cut chain failed as it must,
the four-state reset check of the final netlist passed, the Vt mix (SLVT 0.2%), pin sides and macro
orientation passed. Utilization (57.5% against 57.2%) and register skew after routing (59.9 ps at SS, 44.3 ps
at FF, against 40 ps) failed and are listed in ``signoff/pending``. The macro clocks led the register mean by
38.6 to 59.4 ps at SS and by 11.5 to 35.2 ps at FF.

A rebuild with the scan enable also left free for repair at placement and global routing changed the
placement enough that global routing started from 140,895 tracks of overflow and routed setup ended at
-38 ps. The block is that close to its routing capacity over the banks, so that change was not kept.
