T2 to T4: RTL pipelining to placed timing
=========================================

With legalization fixed, the remaining misses were the RTL paths that P1 showed. Each was taken off the port
inputs or split over two edges without moving anything seen at the ports:

- Epoch counts step from the registered accept, the older-epoch flags are registered, and ``st_ready`` is
  prepared three ways from flops and picked by ``st_valid`` and ``st_fence`` last.
- The commit pick starts from registered state. The store accepted at the last edge is handled apart, and its
  same-word compare chooses between two finished picks. A prefix-OR pick cost 1,250 more cells than ``x & -x``.
- Store data is read at the pick edge and registered at the bank-read edge, so the merge leaves a flop.
- The queue head release is decided one edge ahead.
- The load candidate and its bank fields are registered from their next values.
- The fill head beat is registered (the last miss of T2, fill head to load candidate, -35.5 ps).
- Port events only enable an increment prepared from the counter flops. ``STORES`` and ``PROTOCOL_ERRORS``
  count one edge late, which the interface document states.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS
     - TNS
     - cells
   * - T2
     - -35.5 ps
     - -1.045 ns
     - 48,652
   * - T3
     - +28.8 ps
     - 0
     - 48,382
   * - T4
     - +39.1 ps
     - 0
     - 48,382

T4 is commit 8242771 with a setup repair margin of 10 ps. Its nearest paths are ``ld0_req_addr`` to the snoop
hold (+39 ps), the commit pick (+39 to +46 ps) and the store-data read address (+47 ps). The read cycle has
+313 ps and the snoop compare +65 ps. The load request to the macro has +168 ps before the macro clocks are moved
50 ps early. All figures use ideal clocks and placement parasitics. Hold, shift mode, the clock tree and routing
were not run. Global routing of T4 ends without overflow, with 9.1% of the die above 100% of what detailed routing
can fill and the tightest gcell at 124%, in the central channel at x = 85 um.
