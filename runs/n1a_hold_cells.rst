N1a: the hold delay cells freed for all repair
==============================================

The growth report of the run R4 layout (``make report-growth``) put 7,867 of the routed block's 72,213 cells in
hold repair, every one of them a plain buffer (5,328 BUFx2 and 2,519 BUFx4, 647 um2). The flow's don't-use pattern
for the small fractional sizes, ``*xp*``, also bars the kit's hold delay cells HB1xp67 to HB4xp67, so each hold miss
was mended with chains of plain buffers, 1.98 a chain. 4,465 of them sat on scan shift hops.

The first try removed the delay cells from the don't-use list for every step. Hold repair after the tree then
added 2,166 cells instead of 3,949. But setup repair after the tree took the delay cells as small buffers too, in
a step that inserted 30,064 buffers for +7.5% of cell area (``[INFO RSZ-0040] Inserted 30064 buffers.``).
Its cell count went from 66,650 to 92,390 (5,495 HB1xp67 by the end of the stage), and the first global route
overflowed by 133,655 tracks. The run was stopped at global route.

Fix: the delay cells are freed only around hold repair (``repair_hold`` in the flow setup), and setup repair keeps
to the plain buffers. That is part of run N1b.

.. list-table::
   :header-rows: 1

   * - figure, clock-tree stage
     - R4
     - N1a
   * - hold repair cells
     - 3,949
     - 2,166
   * - cells (taps and fill excluded)
     - 66,650
     - 92,390
   * - design area
     - 33,394 um2
     - 34,121 um2
   * - first global-route overflow
     - 73,559 tracks
     - 133,655 tracks
