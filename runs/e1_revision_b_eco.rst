E1 to E6: revision B by ECO on the frozen base
==============================================

Revision B is built by ``make eco`` on the base database of netlist freeze. The stage synthesizes the patched RTL,
pairs the new netlist's nets with the base's (by structure, and by value on random patterns), splices new logic in
at cut points, sweeps dead gates, places the new cells, hangs the eight counter flops on the nearest ``clk`` leaves
and into the nearest scan chain, routes the touched nets incrementally and fills. Runs E1 to E3 and E6 were made in
scratch folders, E4 and E5 in the project's build.

.. list-table::
   :header-rows: 1

   * - run
     - base, RTL patch, placement
     - cells added / removed / moved / resized
     - setup after routing
     - result
   * - E1
     - R4-like base, first patch, new cells in the ECO reserves
     - 610 / 395 / 1 / 0
     - -1,016 ps (router's extraction)
     - proven equal to the patched RTL; new cells far from their neighbours, load-slew buffer chains
   * - E2
     - R5 base, patch with the load block term from flops alone
     - 
     - 
     - stopped: the logic patch left three load-pipe endpoints different
   * - E3
     - R5 base, patch that gates the commit read request ahead of the base priority
     - 620 gates and 8 flops / 615 / -- / --
     - 
     - stopped at routing: more cells than E4
   * - E4
     - R5 base, first patch, new cells beside their neighbours, routed repair
     - 589 / 456 / 59 / 148
     - -91.3 ps (router's extraction), -83.2 ps (sign-off, functional SS)
     - proven equal to the patched RTL; scan shift passes; hold +10.6 ps; frozen 6 of 6
   * - E5
     - as E4, with the router's extra repair rounds
     - as E4
     - -91.3 ps
     - no gain
   * - E6
     - R5 base, patch with the loads ahead of the yielding commit read in the bank address multiplexer
     - 1,519 gates and 8 flops / 623 / -- / --
     - 
     - stopped at routing: far over the cell limit

The worst path after E4 runs from a load pipe's request through the bank decode and the new yield terms to bank 15's
address pin, which had the least slack of the base (+11 ps at the router's extraction):

::

   u_load_pipe_0.candidate_valid$_DFF_P_/QN -> ... eco_cell_29 (OR5x2) -> eco_cell_28 (AO21x1) -> eco_cell_26 (AND2x4)
     -> ... g_bank[15].u_bank_slice.u_bank.u_macro/addr_in[6]      -91.3 ps (SS, router's extraction)

The logic patch rebuilds the bank arbitration and the address multiplexers from the new synthesis, which
decomposes them differently from the base, so about 120 unchanged functions are rebuilt too and the count lands far
over the 250 cells of the limit. A patch made on purpose at the base's select nets would be smaller; it was not
built. E4 is the layout of revision B that is delivered. Its cell count (1,252 changed cells by ``make eco-count``)
and its setup miss stand in ``signoff/pending``, and revision B is not signed off.
