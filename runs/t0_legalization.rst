T0 to T1: pin-channel limits and legalization
=============================================

T0 took SQ_DEPTH to 64 (48,029 cells) and added setup repair after repair_design. Timing got worse, not better:

.. code-block:: text

   repair_timing: worst slack  -8 ps (before legalization)
   after detailed_placement:   -1947 ps, TNS -771.7 ns
   legalization: max displacement 122 um, HPWL +36%

The cause is the pin channels. The floorplan holds each channel to 60% by a partial placement blockage. Global
placement keeps to that density, but the legalizer takes a partial blockage as a hard one and moved about 6,600
cells out of the channels, up to 120 um. Three runs on the same netlist separated the effects:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS at SS
   * - T0a
     - legalization right after repair_design
     - -1567 ps
   * - T0b
     - channel limits raised to 100%
     - -1298 ps
   * - T0c
     - limits lifted for legalization only
     - -26.6 ps

T1 put the limits back after legalization and stopped in check_placement (DPL-0004, 10,014 cells "not in rows"),
which also reads a partial blockage as hard. From T2 on, the placement script removes the partial blockages after
global placement, and the floorplan check measures the fullest channel (29.5% in T4) against the 60% limit in
place of the blockages. The hard ECO reserve blockages stay in the database.
