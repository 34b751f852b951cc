N1b: closure layout, first pass
===============================

Run R4 signed off, but it missed three of the project's own figures: 57.5% routed utilization (bound 57.2%),
register skew of 59.9 ps at SS and 44.3 ps at FF after routing (bound 40 ps), and a thin routing margin, with the
first global route 73,559 tracks over capacity. The reports of that layout (``make report-growth``,
``make report-congestion``) gave the causes:

* Hold repair, 647 um2 in plain buffers (run N1a).
* Insertion delay of 461 ps at SS. Routed arrivals of whole branches came out up to 25 ps earlier or later than
  their placement estimates (a scratch comparison of the same tree extracted and estimated), while the leaf nets
  themselves add under 3 ps within a leaf.
* Overflow of the first congestion round: 65% over the banks and 27% in the central channel, almost all of it on
  horizontal edges. Over the banks M6 is the only horizontal layer, and the grid put an M6 strap pair every 5.4 um
  there. By bus: read data 33%, store data 13%, scan 6%, fill bus 1%.
* The east region (32.6 um) held only filler and decap. The placer keeps the east units beside the queue, and
  fencing them there had overflowed by 145,758 tracks (run P1e).

Changes, all in one run: hold delay cells in hold repair only; an LVT tree; setup repair after the tree without
new buffers; the east region narrowed to 10.8 um with the width given to the west region; M6 straps every 10.8 um;
the fill bus on M5 to M7 at twice the spacing; the pins placed from the pin order table.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - N1b
   * - routed utilization (own check)
     - 57.5%
     - 56.8%
   * - insertion delay after routing, SS mean
     - 461.0 ps
     - 304.6 ps
   * - register skew after routing, SS / FF
     - 59.9 / 44.3 ps
     - 31.4 / 20.5 ps
   * - macro pins in their lead window, SS / FF
     - 20 / 20
     - 15 / 16
   * - first global-route overflow
     - 73,559 tracks
     - 37,305 tracks
   * - overflow of the first congestion round
     - 3,518 tracks
     - 92 tracks
   * - M6 usage at the end of global route
     - 40.0%
     - 31.0%
   * - setup / hold after routing (router's extraction)
     - +11.1 / +10.0 ps
     - +40.4 / +14.2 ps

The macro clock pins failed: with the lead given as exactly 50 ps of insertion, the LVT tree clocked banks 6 to 9
only 24 to 30 ps ahead at SS and 2.6 ps at FF (``clk.ss.macro_pins``, ``clk.ff.macro_pins``). Run K4 followed.
Before the tree, setup repair still added 10,006 buffers in its later steps, but cell area after the tree fell from
33,394 to 32,925 um2, since hold repair took 1,333 cells instead of 3,949.

Static drop with the chip grid's feed points (M8 crossings every 21.6 um, run IR2): 2.47%. Scan chains ordered by
clock leaf were tried on this placement and not kept (run S1).
