P1e: east units fenced into the east region
===========================================

P1 left the east region almost empty: the placer pulled ``snoop_ctrl``, ``acquire_table``, ``fill_evict`` and
``reg_port`` next to the store queue in the west. We fenced those units into the east region on the P1 netlist.

WNS improved, because the snoop compare and the acquire table then sat beside the L2 pins, but every wire from the
east units to the store queue and the load pipes crossed the central channel:

.. code-block:: text

   GRT overflow: 145758 tracks, hotspot 743% at the mouth of the central channel

.. list-table::
   :header-rows: 1

   * - figure
     - P1
     - P1e
   * - WNS at SS
     - -896.7 ps
     - -606.8 ps
   * - global-route overflow
     - 0
     - 145,758 tracks

We left the fence off (``EAST_REGION_UNITS`` is empty). The plan's east region stays open: the units that use it
talk mostly to the queue, so a fence needs the snoop address and hit flags registered at the channel's east end
first.
