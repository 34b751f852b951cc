S1: scan chains ordered by clock leaf
=====================================

In run R4, 4,465 hold buffers stood on scan shift hops (``make report-growth``). The chains are stitched by location
after global placement, before the clock tree exists, so neighbouring flops of a chain often hang on different
leaves: 5,282 hops of the 17 chains crossed from one leaf to another, against 733 leaves. A hop to a later leaf needs
hold buffers when the arrival difference exceeds the clock-to-output margin.

A script after the tree re-linked each chain so that the flops of one leaf follow each other, with the chain's first
and last flop kept and the nearest leaf and flop taken next. It was tried on the placed database of run N1b, stage
by stage in scratch folders (probes P2 and V2).

.. list-table::
   :header-rows: 1

   * - figure, clock-tree stage
     - chains by location (V1)
     - chains by leaf (V2)
   * - hops between leaves
     - 5,282
     - 1,232
   * - hold repair cells
     - 1,356
     - 632
   * - setup before repair, WNS / TNS
     - -79.6 ps / -1,681 ps
     - -96.8 ps / -4,437 ps
   * - endpoints failing setup before repair
     - 51
     - 122

The new order took 227 isolation buffers off the flops' outputs, which setup repair of the placement had put in
front of the scan inputs. SDFHx1 has only QN, so the next scan input hangs on the functional output net, and 45 load
pipe endpoints lost up to 60 ps. The hold cells saved (724, about 45 um2) cost more in setup repair than they gave,
so the order stays by location. With the delay cells in hold repair, the shift hops took 3,043 cells (191 um2) in
run N5, against 4,465 (368 um2) in run R4.
