G1: the 1 GHz grade with release 1.1's flow
===========================================

Run G1 synthesized and laid out the base (the RTL of netlist freeze) at a core period of 1.000 ns with the flow of
release 1.1 unchanged: the same settings, regions, grid and clock tree, with the grade's constraints (401 ps for
the store and load request ports, 500 ps for the load data, the L2 and fill bus budgets of 500 and 610 ps kept)
and release 1.1's outline as fixed figures. It ran at commit 47f7c54 (``make grade-views``), and its routed block
was timed by ``signoff run signoff/swiftlet_stb_1ghz.toml --only slack,electrical,clocks,corners,parasitics``.
The path tables come from ``make grade-report-paths`` on the placed, clock-tree and globally routed databases.

What the stages read
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - base (release 1.1's build, 1.111 ns)
     - grade, run G1 (1.000 ns)
   * - synthesis: cells, area, WNS with ideal clocks and wires by fan-out
     - 48,551, 29,262 um2, -151.8 ps
     - 48,081, 29,299 um2, -176.1 ps
   * - synthesis: RVT / LVT / SLVT share of cells
     - 92.6 / 3.9 / 3.5%
     - 79.9 / 11.6 / 8.4%
   * - placement after setup repair: WNS (ideal clocks), cell area
     - +40.8 ps, 31,340 um2 (54%)
     - +28.8 ps, 31,416 um2 (54%)
   * - clock tree after repair: setup WNS / TNS, hold
     - +7.1 ps / 0, +7.6 ps
     - -44.6 ps / -78.0 ps, +5.5 ps
   * - global route after repair: setup WNS / TNS, hold
     - +1.2 ps / 0, +9.8 ps
     - -6.6 ps / -18.7 ps, +7.6 ps
   * - first routes of the global route, overflow
     - 30,084 tracks on 14,553 edges
     - 37,033 tracks on 17,328 edges
   * - routed: utilization, Vt mix (own layout check)
     - 56.9%, SLVT 0.2%, LVT 17.3%
     - 56.1%, SLVT 0.8%, LVT 37.7%
   * - sign-off: setup at functional SS, hold at FF
     - +31.6 ps, +10.3 ps (run R8)
     - +18.7 ps, +9.4 ps

The base's column is that of release 1.1 (run R8's build). The grade's design area after the global route, 32,345
um2, is 454 um2 below the base's 32,799: synthesis at the shorter period took more LVT and SLVT cells (11.6 and
8.4% against 3.9 and 3.5%), so the setup repair after placement and after the tree added less. The routed grade
holds 37.7% LVT and 0.8% SLVT cells; the SLVT bound is 35%.

What each lever costs in area
-----------------------------

The routed utilization bound of 57.2% leaves about 170 um2 over release 1.1's 56.9%, so the levers were read for
their area first. Design areas below include the 22,940 um2 of macros.

.. list-table::
   :header-rows: 1

   * - lever
     - area in run G1
     - what else it costs
   * - Vt: synthesis and repair choose LVT and SLVT cells at the grade's period
     - none, since the flavors share footprints (routed 37.7% LVT, 0.8% SLVT)
     - leakage: 2.37 mW at TT in run G4 against 2.35 mW in release 1.1
   * - setup and hold repair from placement to the global route
     - +929 um2 (31,416 to 32,345 um2), against +1,459 um2 in release 1.1's build
     - the grade starts from faster cells, so the repair adds less
   * - clock lead of the banks
     - none in cells, since the tree keeps the base's buffers
     - each picosecond moves between the read cycle and the address path, and sets the hold margin at the bank
       inputs at FF
   * - macro and region places
     - none
     - not used, because no class is wire-bound
   * - a port buffer given back after repair (run G3)
     - two BUFx2 cells, under 0.2 um2
     - one buffer delay on two input paths

The routed grade stays at 56.1% of the core, below release 1.1's 56.9%, so the bound was not approached.

Path classes
------------

Each table sorts the worst setup path of each of the 20,000 worst endpoints at SS by class. The shares split the
worst path's data arrival: launch is the input delay (with the clock's mean arrival, to which the budgets are
referred, once the tree is built) or the clock arrival and clock-to-output of the launching register.

Placement, ideal clocks, wires estimated from placement::

   class                                  ends fail  WNS ps  TNS ps launch macro cell wire  worst path
   load request to snoop slots              27    0    34.0     0.0   406    0  472   29  ld0_req_addr[25] -> u_snoop_ctrl.slot_held[3]
   L2 fill valid to fill pending flags      16    0    44.6     0.0   506    0  356   21  l2_fill_valid -> u_fill_evict.fill_pending[0]
   load request to bank address             45    0   113.6     0.0    77    0  619  110  u_load_pipe_0.candidate[0] -> g_bank[3] addr_in[5]
   bank read to load flop                        0     0
   other LSU inputs (st_*, ldP_req_*)     5467    0    45.9     0.0   407    0  441   36  st_valid -> u_acquire_table.room[2]
   snoop compare (queue, acquire table)   2359    0    45.4     0.0    63    0  771   60  u_snoop_ctrl.compare_line[36] -> u_acquire_table.write_stamp[2]
   commit read-modify-write               2662    0    28.8     0.0   110    0  783   17  u_store_queue.g_entry[58].epoch_q[0] -> u_commit_ctrl.read_set[5]
   store-data macros                        26    0    36.2     0.0    80    0  768   36  u_store_queue.new_index[3] -> u_store_data.u_low raddr_in[4]
   fill bus stages                        1256    0    60.9     0.0   107    0  146   46  u_fill_bus_pipe.out_data[136] -> fb_out_data[136]
   other ports                            1210    0    55.7     0.0   505    0  345   22  l2_fill_valid -> u_fill_evict.head_set[4]
   other register paths                   7123    0    33.8     0.0    58    0  813   26  u_store_queue.head[0] -> u_store_queue.older_busy[6]

Clock tree, after its repair, wires estimated from placement::

   class                                  ends fail  WNS ps  TNS ps launch macro cell wire  worst path
   load request to snoop slots              27    8   -10.1   -33.5   798    0  466   14  ld0_req_addr[18] -> u_snoop_ctrl.slot_loads[1]
   L2 fill valid to fill pending flags      16    0    17.4     0.0   906    0  345   15  l2_fill_valid -> u_fill_evict.fill_pending[13]
   load request to bank address             36    0    41.2     0.0   465    0  649   57  u_load_pipe_0.candidate[0] -> g_bank[3] addr_in[4]
   bank read to load flop                   19    0   213.6     0.0     0  543  509   16  g_bank[2] rd_out[112] -> u_load_pipe_0.rsp_data[112]
   other LSU inputs (st_*, ldP_req_*)     5472    0     1.9     0.0   790    0  447   32  st_addr[28] -> u_snoop_ctrl.port_held[0]
   snoop compare (queue, acquire table)   2169    0    13.7     0.0   456    0  778   51  u_snoop_ctrl.compare_line[31] -> u_snoop_ctrl.slot_held[1]
   commit read-modify-write               2689    0    15.9     0.0   491    0  759   19  u_store_queue.g_entry[44].epoch_q[0] -> u_commit_ctrl.read_set[6]
   store-data macros                        26    0    18.2     0.0   431    0  729   32  u_store_queue.last_pick_bank[0] -> u_store_data.u_low raddr_in[4]
   fill bus stages                        1311    1   -44.6   -44.6  1004    0   99   28  fb_in_valid -> u_fill_bus_pipe.u_first_gate.u_icg/ENA
   other ports                            1210    0    13.9     0.0   462    0  399   47  u_acquire_table.replay_q -> ld_replay_valid
   other register paths                   7216    0     3.9     0.0   470    0  755   62  u_fill_evict.head_set[3] -> u_load_pipe_1.candidate_addr[33]

Global route, after its repair, wires estimated from the global route::

   class                                  ends fail  WNS ps  TNS ps launch macro cell wire  worst path
   load request to snoop slots              26    1    -0.5    -0.5   821    0  467   12  ld0_req_addr[34] -> u_snoop_ctrl.slot_loads[13]
   L2 fill valid to fill pending flags      16    0     5.4     0.0   920    0  365   10  l2_fill_way[1] -> u_fill_evict.fill_pending[8]
   load request to bank address             32    0    72.3     0.0   472    0  620   65  u_load_pipe_1.candidate_addr[9] -> g_bank[7] addr_in[3]
   bank read to load flop                   16    0   186.5     0.0     0  605  519   15  g_bank[15] rd_out[115] -> u_load_pipe_0.rsp_data[115]
   other LSU inputs (st_*, ldP_req_*)     5542    2    -6.6    -8.6   820    0  462   27  st_addr[35] -> u_snoop_ctrl.port_held[0]
   snoop compare (queue, acquire table)   2175    0     5.7     0.0   473    0  797   57  u_snoop_ctrl.compare_line[24] -> u_snoop_ctrl.slot_held[1]
   commit read-modify-write               2674    0    15.7     0.0   513    0  788   19  u_store_queue.g_entry[23].epoch_q[0] -> u_commit_ctrl.read_set[1]
   store-data macros                        26    0    11.4     0.0   484    0  704   28  u_store_queue.last_pick_bank[2] -> u_store_data.u_high raddr_in[2]
   fill bus stages                        1300    2    -5.0    -9.6  1033    0   58   21  fb_in_valid -> u_fill_bus_pipe.u_first_gate.u_icg/ENA
   other ports                            1210    0    24.8     0.0   919    0  344    9  l2_fill_set[2] -> u_fill_evict.head_set[2]
   other register paths                   7174    0     4.2     0.0   467    0  830   41  u_load_pipe_0.candidate_addr[10] -> u_load_pipe_0.candidate_addr[36]

About 7,200 register paths outside the named classes had at least +3.9 ps at every stage, and the other port
paths (load data out, the register port, the L2 channel but the fill pending flags) at least +13.9 ps. Pin names
are shortened to their instances. At placement the load flops' worst paths start elsewhere than at a bank,
since the banks' read data arrives with ideal clocks far inside the period, so the read class is empty there.

What the classes show
---------------------

* The load request ports into the snoop slots, release 1.1's worst sign-off path (+31.6 ps at 1.111 ns), were
  expected near -35 ps at 1 GHz. The repair after placement and after the tree made up for most of the 44 ps that
  the budget and period take, and the class reads -0.5 ps at the global route. Its worst path is 821 ps of launch
  (the 401 ps budget and 420 ps of mean clock arrival), 467 ps of 15 cells and 12 ps of wire: it is cell delay,
  not wire, since the request ports and the snoop unit sit together in the west region.
* ``l2_fill_valid`` into the fill pending flags, expected near -70 ps, keeps +5.4 ps: 365 ps of cells and 10 ps
  of wire from the east pins.
* The load request does not reach a bank's address pins from a port: the address comes from the load pipe's
  candidate register. That class keeps +72 ps at the global route with the banks clocked about 60 ps ahead.
* The bank read to the load flop keeps 186 ps: 605 ps of macro access (with its 10% derate) and 519 ps of select
  and flop setup.
* The other LSU inputs are the worst class at the global route (-6.6 ps): ``st_addr`` into the snoop unit's
  presented-store flags, 462 ps in 13 cells against the 569 ps that the 401 ps budget leaves. The snoop compare
  between registers (the queue, the acquire table and the snoop slots) keeps +5.7 ps.
* The fill bus's first clock gate enable from ``fb_in_valid`` reads -44.6 ps after the tree and -5.0 ps after the
  global route: 1,033 ps of launch (610 ps of budget and the mean clock arrival) against a gate clocked with its
  branch.
* At sign-off the worst setup path is the fill bus input, ``fb_in_data[236]`` into
  ``u_fill_bus_pipe.first_data[236]``, at +18.7 ps; no other class is within 20 ps.

Sign-off of the timing groups
-----------------------------

::

   PASS  parasitics   3 of 3 items passed, 393 s
   FAIL  electrical   12 of 13 items passed, 393 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ld1_req_valid
   PASS  slack        36 of 36 items passed, 395 s
   PASS  corners      11 of 11 items passed, 395 s

Setup +18.7 ps at functional SS (``fb_in_data[236]`` to ``u_fill_bus_pipe.first_data[236]``), hold +9.4 ps at FF
(``u_fill_bus_pipe.out_data[39]`` to ``out_data[45]``). The setup repair after placement removed the port buffer of
``ld1_req_valid`` (the placed netlist already has the port on an AND3 gate), which ``electrical`` fails.

The own clock check failed one item:

::

   FAIL clk.ss.macro_pins: 20 pins from 56.5 (g_bank[9]...u_macro/clk) to 72.8 ps (g_bank[2]...u_macro/clk) ahead,
        want 30 to 70, 1 outside, latest g_bank[2].u_bank_slice.u_bank.u_macro/clk 72.8
   PASS clk.ss.skew: 31.1 ps ...
   PASS clk.ff.skew: 22.1 ps ...
   PASS clk.ff.macro_pins: 20 pins from 28.2 (g_bank[13]...) to 44.5 ps (g_bank[2]...) ahead, want 5 to 45

The own layout check passed: utilization 56.1% (at most 57.2%), SLVT 0.8% of 69,175 cells, pins on their sides and
in order, macro orientation.

Global route
------------

The first routes overflow by 37,033 tracks (the base's 30,084), and the congestion rounds bring that to 75, 50, 19
and then 0 tracks (``make grade-report-congestion``). The first round's 75 tracks lie over the banks (31), in the
pin-channel mouths (23) and inside the pin channels (19); by bus, read data 30, store data 17, other 19 and the
fill bus 7. What the rounds cost the paths in detours is taken up in run G3.
