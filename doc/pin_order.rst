=======================
Swiftlet-STB pin order
=======================

The pins of Swiftlet-STB are placed in a fixed order along each edge, so that the LSU and L2 can lay out
their own ports to match. The sides are those of *Swiftlet-STB integration notes*, section Pin sides.
Along each edge the interface groups follow the data flow:

* The store data enters just below the south store-data macro (bits 0 to 63) and just above the north
  one (bits 64 to 127), the macros that hold those halves. No pin sits at the height of a store-data
  macro, because the macro blocks M4 there.
* Load requests and responses enter level with the central channel, where the load pipes and the load
  data registers sit, with the response data of both ports on either side of ``clk`` and ``rst_n`` at
  the middle of the west edge.
* The L2 fill and eviction data enter level with the central channel on the east edge, with their
  control next to them. The register port keeps to the south end and scan to the north end.
* The fill bus is spread over the bank columns, in the same bit order on both edges, so that
  ``fb_in_data[i]`` lies straight above ``fb_out_data[i]``.

Each edge is read in the direction of rising coordinate: the west and east edges from south to north,
the north and south edges from west to east. The bits of every bus rise in that direction. An edge is cut
into bands, and the pins of a band are spread evenly over it, on alternate layers (M4 and M6 on the west
and east edges, M5 and M7 on the north and south edges), each on a routing track. The floorplan takes
every band from the die and the placed macros, so the order holds when a region changes width. The
spans below are those of the frozen outline, a die of 298.08 x 200.88 um.


Bands
=====

.. list-table::
   :header-rows: 1
   :widths: 8 8 50 8 26

   * - Edge
     - Band
     - Extent
     - Pins
     - Span (um)
   * - West
     - south
     - from the south corner keep-out to the south store-data macro's halo
     - 113
     - y 4.00 to 56.16
   * - West
     - channel
     - between the halos of the two store-data macros, level with the central channel
     - 368
     - y 88.16 to 112.72
   * - West
     - north
     - from the north store-data macro's halo to the north corner keep-out
     - 121
     - y 144.72 to 196.88
   * - East
     - south
     - from the south corner keep-out to the top of the south bank row
     - 81
     - y 4.00 to 86.16
   * - East
     - channel
     - level with the central channel, between the two bank rows
     - 256
     - y 86.16 to 114.72
   * - East
     - north
     - from the bottom of the north bank row to the north corner keep-out
     - 96
     - y 114.72 to 196.88
   * - North
     - columns
     - over the eight bank columns of the north row, not over the pin channels
     - 289
     - x 67.18 to 284.07 in 8 columns
   * - South
     - columns
     - under the eight bank columns of the south row, at the same x as the north edge
     - 289
     - x 67.18 to 284.07 in 8 columns


West edge, south to north
=========================

.. list-table::
   :header-rows: 1
   :widths: 10 18 38 6 10 18

   * - Order
     - Group
     - Pins
     - Count
     - Layers
     - Span (um)
   * - 1 to 14
     - Acquire replay and release
     - ``ld_replay_valid``, ``ld_replay_id[0]`` to ``[5]``, ``ld_acq_free_valid``, ``ld_acq_free_id[0]`` to ``[5]``
     - 14
     - M4 and M6
     - south, y 4.2 to 10.2
   * - 15 to 49
     - Snoop notice
     - ``st_inv_valid``, ``st_inv_addr[6]`` to ``[39]``
     - 35
     - M4 and M6
     - south, y 10.7 to 26.4
   * - 50 to 113
     - Store data, low half
     - ``st_data[0]`` to ``[63]``
     - 64
     - M4 and M6
     - south, y 26.8 to 55.9
   * - 114 to 160
     - Load port 1 request
     - ``ld1_req_valid``, ``ld1_req_ready``, ``ld1_req_acq``, ``ld1_req_id[0]`` to ``[5]``, ``ld1_req_way[0]`` to ``[1]``, ``ld1_req_addr[4]`` to ``[39]``
     - 47
     - M4 and M6
     - channel, y 88.2 to 91.3
   * - 161 to 296
     - Load port 1 response
     - ``ld1_rsp_valid``, ``ld1_rsp_acq``, ``ld1_rsp_id[0]`` to ``[5]``, ``ld1_rsp_data[0]`` to ``[127]``
     - 136
     - M4 and M6
     - channel, y 91.3 to 100.3
   * - 297 to 298
     - Core clock and reset
     - ``clk``, ``rst_n``
     - 2
     - M4 and M6
     - channel, y 100.4 to 100.5
   * - 299 to 434
     - Load port 0 response
     - ``ld0_rsp_data[0]`` to ``[127]``, ``ld0_rsp_id[0]`` to ``[5]``, ``ld0_rsp_acq``, ``ld0_rsp_valid``
     - 136
     - M4 and M6
     - channel, y 100.5 to 109.5
   * - 435 to 481
     - Load port 0 request
     - ``ld0_req_addr[4]`` to ``[39]``, ``ld0_req_way[0]`` to ``[1]``, ``ld0_req_id[0]`` to ``[5]``, ``ld0_req_acq``, ``ld0_req_ready``, ``ld0_req_valid``
     - 47
     - M4 and M6
     - channel, y 109.6 to 112.7
   * - 482 to 545
     - Store data, high half
     - ``st_data[64]`` to ``[127]``
     - 64
     - M4 and M6
     - north, y 144.9 to 172.1
   * - 546 to 602
     - Store retire
     - ``st_mask[0]`` to ``[15]``, ``st_addr[4]`` to ``[39]``, ``st_way[0]`` to ``[1]``, ``st_fence``, ``st_valid``, ``st_ready``
     - 57
     - M4 and M6
     - north, y 172.5 to 196.7


East edge, south to north
=========================

.. list-table::
   :header-rows: 1
   :widths: 10 18 38 6 10 18

   * - Order
     - Group
     - Pins
     - Count
     - Layers
     - Span (um)
   * - 1 to 75
     - Register port
     - ``reg_clk``, ``reg_rst_n``, ``rp_req``, ``rp_ack``, ``rp_write``, ``rp_addr[0]`` to ``[5]``, ``rp_wdata[0]`` to ``[31]``, ``rp_rdata[0]`` to ``[31]``
     - 75
     - M4 and M6
     - south, y 4.5 to 79.6
   * - 76 to 81
     - Eviction control
     - ``l2_evd_valid``, ``l2_evd_id[0]`` to ``[1]``, ``l2_evd_word[0]`` to ``[1]``, ``l2_evd_credit``
     - 6
     - M4 and M6
     - south, y 80.6 to 85.7
   * - 82 to 209
     - Eviction data
     - ``l2_evd_data[0]`` to ``[127]``
     - 128
     - M4 and M6
     - channel, y 86.2 to 100.4
   * - 210 to 337
     - Fill data
     - ``l2_fill_data[0]`` to ``[127]``
     - 128
     - M4 and M6
     - channel, y 100.5 to 114.7
   * - 338 to 351
     - Fill control
     - ``l2_fill_valid``, ``l2_fill_set[0]`` to ``[7]``, ``l2_fill_way[0]`` to ``[1]``, ``l2_fill_word[0]`` to ``[1]``, ``l2_fill_credit``
     - 14
     - M4 and M6
     - north, y 115.1 to 126.3
   * - 352 to 393
     - Snoop request
     - ``l2_snp_valid``, ``l2_snp_addr[6]`` to ``[39]``, ``l2_snp_way[0]`` to ``[1]``, ``l2_snp_type[0]`` to ``[1]``, ``l2_snp_id[0]`` to ``[1]``, ``l2_snp_credit``
     - 42
     - M4 and M6
     - north, y 127.1 to 162.2
   * - 394 to 398
     - Snoop response and link
     - ``l2_rsp_valid``, ``l2_rsp_id[0]`` to ``[1]``, ``l2_rsp_nack``, ``l2_link_up``
     - 5
     - M4 and M6
     - north, y 163.1 to 166.5
   * - 399 to 433
     - Scan
     - ``scan_en``, ``scan_in[0]`` to ``[16]``, ``scan_out[0]`` to ``[16]``
     - 35
     - M4 and M6
     - north, y 167.4 to 196.5


North edge, west to east
========================

.. list-table::
   :header-rows: 1
   :widths: 10 18 38 6 10 18

   * - Order
     - Group
     - Pins
     - Count
     - Layers
     - Span (um)
   * - 1 to 289
     - Fill bus in
     - ``fb_in_valid``, ``fb_in_data[0]`` to ``[287]``
     - 289
     - M5 and M7
     - columns, x 67.4 to 283.8


South edge, west to east
========================

.. list-table::
   :header-rows: 1
   :widths: 10 18 38 6 10 18

   * - Order
     - Group
     - Pins
     - Count
     - Layers
     - Span (um)
   * - 1 to 289
     - Fill bus out
     - ``fb_out_valid``, ``fb_out_data[0]`` to ``[287]``
     - 289
     - M5 and M7
     - columns, x 67.4 to 283.8


Regenerating
============

This page and the table that the floorplan reads (``flow/pin_order.tsv``) are generated by
``scripts/pin_order.py`` from the port list of the RTL and the groups that it holds. After a change to
the ports or the groups, run ``python3 scripts/pin_order.py`` and commit both outputs.
``python3 scripts/pin_order.py --check`` fails when the committed files differ from what it would write.
The floorplan and layout checks compare the placed pins with the table, edge by edge.
