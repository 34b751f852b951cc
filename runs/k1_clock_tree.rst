K1: first clock tree on the placed block
========================================

The clock stage ran on the placed database of the C1 netlist, in a folder of its own. The tree for ``clk`` is
built with BUFx12 at the root, BUFx4 to BUFx12 below and a skew bound of 40 ps, with tree wires estimated on M5.
All 20 macro clock pins (16 banks, the read and write clocks of both store-data macros) sit on leaves of the
register tree. Each gets a BUFx8 of its own, which is moved up the tree one level at a time until the pin
arrives within 20 ps of 50 ps before the registers' mean at SS. ``reg_clk`` got its own tree of 11 buffers.
The functional SDC is then read again, and setup and hold are repaired at both corners.

Clock arrivals, midpoint of early and late, derates in:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk`` registers (8,765)
     - 375.3 / 389.6 / 411.0
     - 197.8 / 210.9 / 225.6
   * - ``clk`` macros (20 pins)
     - 285.0 / 337.3 / 355.2
     - 183.9 / 205.5 / 256.4
   * - ``reg_clk`` registers (40)
     - 171.5 / 171.9 / 175.5
     - 86.0 / 86.4 / 89.5

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS at SS
     - -91.7 ps (store-data macro ``raddr_in``)
     - +1.8 ps
   * - hold WNS at FF
     - not reported
     - +9.4 ps
   * - cells without taps
     - 56,241
     - 60,449 (2,979 hold buffers)

What failed on the way: moving the macro pins straight onto upper tree nets spread the registers from 398 to
752 ps, leaving each macro's buffer beside the macro made the registers 87 ps later, and picking the nearest
tree buffer by arrival scattered the macros from 269 to 565 ps.

Open: at FF the macros arrive only 5 ps early on average and one bank 45 ps late, because its buffer sits
174 um away and that wire does not speed up at FF. About 1,600 of the hold buffers sit on scan paths. Nothing is
routed, so every figure is a placement estimate, and the +1.8 ps of setup slack leaves no margin for routing.
