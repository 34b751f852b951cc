IR1 and IR2: static drop with the chip grid's feed points
=========================================================

Sign-off measured 1.08% static drop in run R4, with every M7 strap fed along its whole length, which no chip grid
does. The block's M7 straps (each net every 10.8 um) are fed by the chip's M8 straps that cross them, so sign-off
was given those crossings as supply points (``power.sources``) and the drop check alone was run
(``signoff run ... --only power,ir``) on two layouts.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - grid
     - M8 straps of each net
     - supply points (VDD / VSS)
     - power
     - static drop
   * - R4
     - run R4
     - M6 every 5.4 um
     - (whole M7 straps)
     - 
     - 86.2 mW
     - 1.08%
   * - IR1
     - run R4
     - M6 every 5.4 um
     - every 43.2 um
     - 135 / 140
     - 86.2 mW
     - 2.72%
   * - IR2
     - run N1b
     - M6 every 10.8 um
     - every 21.6 um
     - 243 / 252
     - 83.3 mW
     - 2.47% (17.3 mV)

The limit is 3%. We take the chip's M8 straps every 21.6 um for each net, twice the pitch of the block's own M7
straps, and state that in the integration notes. At that pitch the lighter M6 grid, which frees horizontal tracks
over the banks (run N1b), keeps 0.53% of margin. ``scripts/supply_points.py`` writes the points from the routed
grid into ``signoff/swiftlet_stb_supply.toml``, and the sign-off suite checks that the file still matches the grid
(a file with one point moved is refused). A feed pitch of 43.2 um with the lighter grid was not run.
