N5: the closed base layout
==========================

Run N5 is the layout of commit 6d4a2b7, the changes of runs N1b and K4 with the ECO reserves enlarged to 40 sites
by 4 rows (design review finding B5: a counter's reserve must take two 25-site scan flops and their logic). It
was built in a scratch folder with the flow at eight threads, so a clean checkout of the same commit gives the same
layout. The tables come from ``make report-growth`` and ``make report-congestion`` on the builds of runs R4 and N5.

Cell growth from synthesis (48,533 cells, 6,788.8 um2):

.. list-table::
   :header-rows: 1

   * - class
     - R4 cells
     - R4 um2
     - N5 cells
     - N5 um2
   * - scan swap (area only)
     - 0
     - +641.2
     - 0
     - +641.2
   * - scan enable and scan port buffers
     - 387
     - +28.5
     - 387
     - +28.6
   * - port buffers
     - 1,442
     - +124.6
     - 1,457
     - +108.2
   * - clock tree
     - 1,098
     - +186.1
     - 732
     - +123.6
   * - setup repair: rebuffer and split
     - 11,414
     - +1,267.9
     - 16,697
     - +1,462.6
   * - setup repair: rebuilt logic, net
     - 624
     - +112.0
     - 658
     - +87.4
   * - slew, load and length repair
     - 721
     - +101.7
     - 310
     - +30.4
   * - resized synthesized cells (area only)
     - 
     - +117.3
     - 
     - +91.4
   * - hold: store-data macro inputs
     - 731
     - +59.9
     - 310
     - +24.3
   * - hold: scan shift hops
     - 4,465
     - +367.8
     - 3,043
     - +190.8
   * - hold: queue registers
     - 252
     - +20.3
     - 63
     - +3.9
   * - hold: other registers, bank inputs, mixed
     - 2,419
     - +199.3
     - 1,092
     - +75.9
   * - hold repair, all
     - 7,867
     - +647.3
     - 4,508
     - +294.9
   * - routed block, standard cells
     - 72,213
     - 10,021.0
     - 73,409
     - 9,662.6

The hold buffers are now 2,885 HB1xp67, 307 HB2xp67 and 908 BUFx2 (1.41 a chain, against 1.98). Setup repair
added more rebuffer cells than in run R4 but of smaller sizes. Routed utilization fell from 57.5% to 56.9%, within
the 57.2% that the outline's growth allowance gives.

Global route:

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - N5
   * - first routes, overflow
     - 73,559 tracks
     - 30,084 tracks
   * - first congestion round, overflow
     - 3,518 tracks
     - 51 tracks
   * - over the banks / central channel, round 1
     - 2,284 / 953 tracks
     - 37 / 2 tracks
   * - end of global route
     - 1 track
     - 0
   * - usage M2 / M3 / M4 / M5 / M6 / M7
     - 18.8 / 29.4 / 29.3 / 22.6 / 39.7 / 22.8%
     - 14.7 / 24.8 / 25.8 / 20.0 / 29.1 / 18.2%

The router gives the overflow of its first routes as a total only, so the map by area and bus is that of the first
congestion round, and by layer that of the end of the route. In run N5 the first round's 51 tracks lie over the
banks (73%) and at the pin-channel mouths (16%), on read data (27%), store data (21%) and the fill bus (20%).
The first routes still overflow by 41% of run R4's figure; the congestion rounds then remove it in six rounds
instead of 33, and the detours they need are small.

Clock, after routing (``make check-clock``): insertion 326.4 ps at SS (461.0 in run R4), register skew 22.2 ps at
SS and 20.1 ps at FF (59.9 and 44.3), every macro pin in its lead window. Setup +35.8 ps and hold +10.6 ps on the
router's extraction. The own layout check, the floorplan check and their bad-input cases pass on this build.
