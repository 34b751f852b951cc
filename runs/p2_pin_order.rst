P2: the written pin order
=========================

Until run R4 the pin placer chose the order of the pins within each edge. The pin order is now written by
``scripts/pin_order.py`` into the table for the LSU and L2 owners (*Swiftlet-STB pin order*) and into the list that
the floorplan places the pins from: groups along each edge in the order of the data flow, bits ascending, the fill
bus in one bit order on the north and south edges. The list was first tried with the R4 floorplan in a scratch
folder (trial P2), and then with the rest of the closure changes (run N1b).

.. list-table::
   :header-rows: 1

   * - figure, placement stage
     - R4 order (placer's choice)
     - P2 (written order, R4 floorplan)
     - N1b (written order, closure floorplan)
   * - pins in the table's order
     - 831 of 1,613
     - 1,613 of 1,613
     - 1,613 of 1,613
   * - setup WNS / TNS after placement
     - 0.0 ps / 0
     - -84.2 ps / -0.242 ns
     - 0.0 ps / 0 (worst slack +14.3 ps)
   * - global-route overflow in placement
     - 247 tracks
     - 44 tracks
     - 

In trial P2 the worst endpoints were ``u_commit_ctrl.read_mask[11]`` (-84.2 ps) and the store-data macros' read
address. The store data pins sit on both sides of the store-data macros, while the store mask and address pins sit
north of them, so the queue and the commit logic were drawn apart in the 43 um west region. With the west region at
65 um (run N1b) the placement met setup with the same order, so the order was kept. The layout check now also
checks the order against the list, and a pair of pins swapped in a copy of the DEF is rejected (new bad-input
cases for the floorplan and layout checks); the table's generator check runs in CI.
