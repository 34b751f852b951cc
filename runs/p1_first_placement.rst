P1: first full-size placement
=============================

The first netlist at full size (SQ_DEPTH 48, 40,881 cells, all 18 macros) went through the floorplan, the grid,
scan swap and stitch, global placement, repair_design and detailed placement. No timing repair was run. The
floorplan check passed every item, and global routing ended without overflow.

Timing at SS with ideal clocks was far off, and the worst paths were all in the RTL:

.. code-block:: text

   st_fence -> epoch count adders -> u_store_queue.uncommitted      -896.7 ps
   u_commit_ctrl.read_mask                                          -894 ps
   commit merge -> bank wd_in                                       -643 ps
   u_store_queue.head -> u_acquire_table.entry_stamp                -607 ps
   load request -> bank addr_in                                     -118.7 ps

The read cycle had +327 ps and the snoop compare about zero, as the plan estimated. We decided to pipeline the
store queue, commit control and load pipes rather than relax any budget (see T4).

.. list-table::
   :header-rows: 1

   * - figure
     - P1
   * - WNS at SS, ideal clocks
     - -896.7 ps
   * - TNS
     - -170.5 ns
   * - failing endpoints
     - 981
   * - utilization
     - 53.0%
   * - global-route overflow
     - 0 (tightest gcell at 135% of what detailed routing can fill)

Not checked: hold (no clock tree), shift mode, routing.
