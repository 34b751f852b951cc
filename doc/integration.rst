===============================
Swiftlet-STB integration notes
===============================

Swiftlet-STB is placed in each core between the LSU to its west and the L2 to its east, with the fetch fill bus
crossing it from north to south. These notes are for the LSU, L2 and fetch owners. The cycle rules of every port
are in *Swiftlet-STB interface*, and these notes do not repeat them.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``st_*``, ``st_inv_*``, ``ld0_*``, ``ld1_*``, ``ld_replay_*``, ``ld_acq_free_*``, ``clk`` and ``rst_n``
       at the middle
     - 602
     - M4, M6
   * - East
     - ``l2_*``, ``rp_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``
     - 433
     - M4, M6
   * - North
     - ``fb_in_valid``, ``fb_in_data``
     - 289
     - M5, M7
   * - South
     - ``fb_out_valid``, ``fb_out_data``
     - 289
     - M5, M7

The west and east edges are about 196 um long, so the west pins average about 0.33 um apart over the two layers.
The fill-bus pins sit above and below the bank columns, not above the pin channels, with ``fb_in_data[i]`` and
``fb_out_data[i]`` at the same x so that each bit runs straight across the block.


Pin order
=========

The final order is written by the flow's pin placement. The intended order below follows the data flow, and the
flow keeps each bus together in this order.

West edge, north to south
-------------------------

The store ports face the store queue and the store-data macros in the north half of the west region. The load
response data sits at the height of the central channel, where the load data registers are. ``clk`` and ``rst_n``
enter at the middle.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Group
     - Ports
     - Bit order
   * - 1
     - ``st_inv_valid``, ``st_inv_addr``
     - 39 north to 6 south
   * - 2
     - ``st_valid``, ``st_ready``, ``st_fence``, ``st_way``, ``st_addr``
     - high bit north
   * - 3
     - ``st_mask``, ``st_data``
     - byte 15 north to byte 0 south, each mask bit beside its data byte
   * - 4
     - ``ld0_req_valid``, ``ld0_req_ready``, ``ld0_req_acq``, ``ld0_req_id``, ``ld0_req_way``, ``ld0_req_addr``
     - high bit north
   * - 5
     - ``ld0_rsp_valid``, ``ld0_rsp_id``, ``ld0_rsp_acq``, ``ld0_rsp_data``
     - 127 north to 0 south
   * - 6
     - ``clk``, ``rst_n``
     - middle of the edge
   * - 7
     - ``ld1_rsp_data``, ``ld1_rsp_acq``, ``ld1_rsp_id``, ``ld1_rsp_valid``
     - 0 north to 127 south, mirroring port 0
   * - 8
     - ``ld1_req_addr``, ``ld1_req_way``, ``ld1_req_id``, ``ld1_req_acq``, ``ld1_req_ready``, ``ld1_req_valid``
     - low bit north, mirroring port 0
   * - 9
     - ``ld_replay_valid``, ``ld_replay_id``, ``ld_acq_free_valid``, ``ld_acq_free_id``
     - high bit north

East edge, north to south
-------------------------

The fill beats enter the fill buffer in the north of the east region, the snoop register sits at the height of the
central channel, from where the snoop address runs west, and the eviction data leaves from the south.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Group
     - Ports
     - Bit order
   * - 1
     - ``l2_fill_data``
     - 127 north to 0 south
   * - 2
     - ``l2_fill_valid``, ``l2_fill_set``, ``l2_fill_way``, ``l2_fill_word``, ``l2_fill_credit``
     - high bit north
   * - 3
     - ``l2_snp_valid``, ``l2_snp_id``, ``l2_snp_type``, ``l2_snp_way``, ``l2_snp_addr``, ``l2_snp_credit``
     - high bit north
   * - 4
     - ``l2_rsp_valid``, ``l2_rsp_id``, ``l2_rsp_nack``, ``l2_link_up``
     - high bit north
   * - 5
     - ``l2_evd_valid``, ``l2_evd_id``, ``l2_evd_word``, ``l2_evd_credit``
     - high bit north
   * - 6
     - ``l2_evd_data``
     - 127 north to 0 south
   * - 7
     - ``reg_clk``, ``reg_rst_n``, ``rp_req``, ``rp_ack``, ``rp_write``, ``rp_addr``, ``rp_wdata``, ``rp_rdata``
     - high bit north
   * - 8
     - ``scan_en``, ``scan_in``, ``scan_out``
     - chain 16 north to chain 0 south, each input beside its output

North and south edges, west to east
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Edge
     - Ports
     - Bit order
   * - North
     - ``fb_in_valid``, ``fb_in_data``
     - valid at the west end, then 287 to 0
   * - South
     - ``fb_out_valid``, ``fb_out_data``
     - same x as the north pin of the same bit


Clocking
========

* ``clk`` (900 MHz) enters at the middle of the west edge and feeds one tree inside the block, with the macros'
  clock pins about 50 ps early. The insertion delay is given in the block's timing views, and the LSU and L2 clock
  their port registers to match it so that the port budgets hold.
* ``reg_clk`` (100 MHz) enters on the east edge and is asynchronous to ``clk``. The register-port requester must run
  on ``reg_clk`` itself and hold ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable while ``rp_req`` is high.
* In scan shift every clock runs at 100 MHz and ``scan_en`` is high. In functional mode ``scan_en`` is tied low at
  the chip level.
* The port budgets the block was built to are 445 ps for the LSU inputs and outputs, 555 ps for the load data,
  500 ps for the L2 channel, 610 ps for the fill bus and 40% of the ``reg_clk`` period for the register port. They
  are the time left to the neighbour outside the block.


Hand-off views
==============

``make views`` builds the block from the checkout and leaves its views in ``build/flow/final``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``swiftlet_stb.gds``
     - the layout, cells merged in; the banks and store-data macros are empty cells of their LEF outline,
       because the kit has no layout for them
   * - ``swiftlet_stb.lef``
     - the abstract, with pins on their edges and every used layer blocked over the die
   * - ``swiftlet_stb_ss.lib``, ``swiftlet_stb_ff.lib``
     - timing views of the functional mode, each written in a session with only its corner loaded
   * - ``swiftlet_stb.v``
     - the routed netlist with scan, clock tree and fillers
   * - ``swiftlet_stb.spef``
     - parasitics from the kit's extraction rules, which serve both corners
   * - ``swiftlet_stb.func.sdc``, ``swiftlet_stb.shift.sdc``
     - the constraints of each mode as the layout sees them, port budgets against the built tree

The timing views are written with the constraints' driving cells on the inputs, so each input arc includes a
BUFx2 delay. The macros' timing comes from typical-only views derated by 10%, so every figure on a path
through them is an estimate.


Resets
======

* ``rst_n`` is the core reset. The LSU is reset by it as well. It may fall and rise at any time relative to
  ``clk``, must stay low for at least 40 ``clk`` periods, and ``clk`` and ``reg_clk`` must run while it is low.
* ``reg_rst_n`` resets only the register-port front end. It must stay low for at least two ``reg_clk`` periods.
* Neither reset touches the data array, so its contents survive a core reset.
* The L2 is not reset with the core. It watches ``l2_link_up`` and follows the rules below.


Credit reload after link up
===========================

The L2 owner implements this sequence, whose edges are given under Resets in *Swiftlet-STB interface*:

#. On the first edge at which ``l2_link_up`` is sampled low, stop sending snoops and fill beats, and set the snoop,
   fill and eviction-data credit counts to zero.
#. Take every snoop without a complete answer (no response, or an ACK with data beats missing) as NACKed, and
   discard any partial data beats of it. Queue it to be sent again.
#. Mark every fill whose four fill credits had not all returned to be sent again from its first beat.
#. Wait for ``l2_link_up`` to be sampled high. Count one snoop credit per cycle with ``l2_snp_credit`` high and
   one fill credit per cycle with ``l2_fill_credit`` high, four of each.
#. Grant the eviction-data credits again by pulses on ``l2_evd_credit``, from the cycle after ``l2_link_up`` is
   sampled high, at most 8 in all.
#. Send the queued snoops and fills as credits allow. The snoop ids start free.

The snoops sent again find an empty store queue and are answered without a hold, and the fills overwrite any beats
of theirs that were written before the reset.


Notes for the LSU
=================

* Load ids must be unique across both ports among loads not yet answered and load-acquires whose entry has not
  freed or replayed, because the replay and free notices carry no port.
* After ``st_inv_valid``, stores to that line, and for INV and EVICT also loads, stop as the interface document
  states. A store or load already presented stays presented until accepted.
* A load-acquire retires after its response if ``ldP_rsp_acq`` is low, and otherwise after its free notice. A
  replay restarts it.
* The throughput figures assume loads of the two ports in different banks in each cycle.


Notes for fetch
===============

The fill bus keeps the fetch team's two-stage, two-cycle pipeline, with both stages placed in the central channel
about 100 um from either edge. The block never stalls or reorders it. Transfers in flight at a core reset are
dropped, and fetch is reset with the core.
