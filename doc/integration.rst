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

The fill-bus pins sit above and below the bank columns, not above the pin channels, with ``fb_in_data[i]`` and
``fb_out_data[i]`` at the same x so that each bit runs straight across the block.


Pin order
=========

The floorplan places every pin in the order of *Swiftlet-STB pin order*, which gives for each edge the groups, the
bits, the layers and the span of each group. The LSU and L2 owners lay out their ports from it. The table is
generated from the port list and the layout check holds the placed block to it. Along the west and east edges the
bits rise from south to north, and along the north and south edges from west to east, with ``fb_in_data[i]`` and
``fb_out_data[i]`` at the same x.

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


Power
=====

The block has one supply, VDD and VSS at 0.7 V. Its supply pins are the M7 straps, each net every 10.8 um across
the whole die, and the abstract shows them. We assume that the chip's grid feeds the block from M8 straps that
cross it every 21.6 um for each net, VDD and VSS in turn, with vias onto every M7 strap of their net at each
crossing. Sign-off reads those 495 crossings (``signoff/swiftlet_stb_supply.toml``) as ideal supply points, and
the static drop inside the block is then 2.47% of the supply (run IR2), against the 3% limit. A sparser chip grid
leaves less for the chip's own drop: with M8 straps every 43.2 um an earlier grid of the block dropped 2.72%.

Power at the signed-off period is about 85 mW, of which the macros take about 67 mW. The macros' figures come
from their typical-only views with the added macro power that the limits state, so power and drop are estimates.


Revision B
==========

Revision B has the same ports, pin order, outline, supply pins, clocks, resets and register map as the base.
Only the bank arbitration differs: a load beats a commit read to its bank unless the commits to that way's banks
have lost twice running, so under bank conflicts loads answer sooner and stores commit later, within the bound of
*Swiftlet-STB specification*, section Revision B. *Swiftlet-STB interface* gives what the LSU can observe.

``make eco-views`` builds revision B as an ECO on the base's spare cells and leaves its views in
``build/eco/flow/final``, with the same file names as the base's. Its routed layout keeps the base's macros, pins,
grid and clock tree, so the LSU and L2 owners can place either revision in the same slot. It takes 176 spares and
adds 229 buffers beside them, so its masks differ from the base's in every layer; a metal-only revision B
(``make eco-metal``) changes V1 and M2 to M7 alone but does not yet meet timing. Where revision B's figures miss a
target, the README's results table says so.


Spare cells
===========

Both layouts that go to masks, the base and the 1 GHz grade, carry 1,084 spare cells (about 124 um2), fixed in
place and named ``spare_CLUSTER_FUNCTION_N`` (``get_cells spare_*`` finds them). Every spare input is tied low
through a tie cell of its own cluster, and outputs are open. *Swiftlet-STB specification*, section Spare cells,
lists the kits.

* The targeted kits stand beside the cells of the bank arbitration, the counter and the yield, and revision B
  takes 176 of them.
* The general pool is for fixes that are not yet known: 65 clusters of ``INV``, ``BUF``, ``NAND2``, ``NOR2``,
  ``AOI22``, ``OAI22``, ``AO22`` (a two-input multiplexer with the cluster's inverter), ``XOR2``, a delay cell and
  a scan flop, over the west and east regions, the central channel and three in each pin channel.
* A spare flop already sits on an ungated leaf of the ``clk`` register tree and in the ``clk`` scan chain that
  covers its place, with its D pin tied, so a fix can take it with no change to the tree or the chains. The scan
  chain record (``scan_chains.tsv`` in the build) lists it.
* A chip-level fix that reaches into the block takes spares of the needed function within about 40 um of the
  cells that it connects to, moves pins and routes the touched nets again; ``scripts/spare_map.py`` and
  ``flow/eco_metal.tcl`` do that for revision B and serve as the pattern. Such a fix changes metal and via
  masks only if no cell is added: revision B's metal-only build changes V1 and M2 to M7, and no layer below the first
  metal (``make eco-metal-masks``). Revision B as shipped adds repair buffers, so it changes every mask.

1 GHz grade
===========

The fast bin takes the block's 1 GHz grade, a layout of its own built from the same RTL. It has the same ports, pin
order, outline, supply pins, reset behaviour and register map as the 900 MHz grade, so the chip floorplan and the
LSU and L2 pin order hold for both. What differs:

* ``clk`` runs at 1 GHz, and the LSU budgets are 401 ps for the request ports and their outputs and 500 ps for the
  load data (*Swiftlet-STB interface*, Port timing). The L2 channel, the fill bus and the register port keep theirs.
* ``make grade-views`` leaves the grade's views in ``build/grade_1ghz/flow/final``, with the same files as the
  900 MHz grade's. Their insertion delays are the grade's own, and the LSU and L2 clock their port registers to
  match them.
* Power on the workload is about 91 mW, and the static drop 2.73% on VDD and 2.52% on VSS (run G1), with the same
  supply points.
* A die carries one layout. The grade's layout is signed off at 1.000 ns only, and the 900 MHz layout at 1.111 ns
  only, so parts of one layout are not sorted into the other's bin on these sign-offs.
* Only revision A is built at 1 GHz. The fast bin carries the base's bank arbitration.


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
