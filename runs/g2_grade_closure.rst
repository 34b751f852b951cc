G2 to G4: closing the 1 GHz grade
=================================

Run G1 left two faults on the grade: the setup repair after placement had removed the port buffer of
``ld1_req_valid``, which the electrical check fails, and the tree clocked ``g_bank[2]`` 72.8 ps ahead of the
registers at SS, outside the own clock check's 30 to 70 ps window. Setup (+18.7 ps) and hold (+9.4 ps) were met at
sign-off. Runs G2 and G3 were judged at the global route and G3 by the sign-off's timing groups; G4 is G3's layout
in the grade's build folder with the whole sign-off run.

G2: port nets kept untouched
----------------------------

The net between every port and its buffer was marked as not to be touched right after the ports were buffered, so
that no repair could remove a buffer. The buffers stayed, but the fill bus inputs lost their hold buffering: the
repair could no longer turn a port's buffer into a delay cell or rebuild the chain behind it, and setup at the
global route fell from -6.6 ps to -23.7 ps (TNS -83.1 ps), the worst path ``fb_in_data[52]`` into
``u_fill_bus_pipe.first_data[52]`` with 283 ps in four cells, two of them hold buffers::

   fill bus stages      1305 ends  6 failing  WNS -23.7  TNS -71.3  launch 1024  cell 283  wire 15
                        fb_in_data[52] -> u_fill_bus_pipe.first_data[52]

Rejected at the global route.

G3: port buffers given back after repair, banks 55 ps ahead
-----------------------------------------------------------

The placement stage now checks every input port after the setup repair and gives one that drives logic a buffer
of its own again (``KEEP_PORT_BUFFERS``). Buffers, delay cells and inverters count as a port's buffer, as they do
for the sign-off, and an unread input keeps none. Two ports got one back::

   port buffers: ld0_req_addr[26] drove 3 loads (AO33x2_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_R) and has a buffer again
   port buffers: ld1_req_valid drove 2 loads (AND3x2_ASAP7_75t_L AND4x1_ASAP7_75t_L) and has a buffer again

The banks were given 55 ps of clock lead instead of 60. The store-data macros keep 45 ps.

Global route, after its repair (``make grade-report-paths``)::

   class                                  ends fail  WNS ps  TNS ps launch macro cell wire  worst path
   load request to snoop slots              28    2    -1.7    -2.4   792    0  483   12  ld0_req_addr[28] -> u_snoop_ctrl.slot_held[3]
   L2 fill valid to fill pending flags      16    0     3.2     0.0   890    0  402   13  l2_fill_way[1] -> u_fill_evict.fill_pending[11]
   load request to bank address             39    0    52.2     0.0   446    0  644  106  u_load_pipe_1.candidate_addr[12] -> g_bank[15] addr_in[6]
   bank read to load flop                   46    0   171.0     0.0     0  572  547   18  g_bank[2] rd_out[96] -> u_load_pipe_1.rsp_data[96]
   other LSU inputs (st_*, ldP_req_*)     5385    0     1.7     0.0   792    0  448   30  st_addr[35] -> u_snoop_ctrl.port_held[0]
   snoop compare (queue, acquire table)   2166    0    45.3     0.0   459    0  736   54  u_snoop_ctrl.compare_line[35] -> u_acquire_table.write_stamp[0]
   commit read-modify-write               2702    0     1.6     0.0   472    0  786   37  u_store_queue.last_pick_bank[2] -> u_commit_ctrl.read_mask[11]
   store-data macros                        26    0    11.5     0.0   459    0  688   56  u_store_queue.older_busy[5] -> u_store_data.u_low raddr_in[3]
   fill bus stages                        1304    3    -2.5    -3.8  1006    0   60   25  fb_in_valid -> u_fill_bus_pipe.u_first_gate.u_icg/ENA
   other ports                            1210    0    11.8     0.0   496    0  275   35  u_snoop_ctrl.link_q -> l2_link_up
   other register paths                   7269    3    -2.1    -3.7   446    0  814   56  u_load_pipe_0.candidate_addr[15] -> u_load_pipe_0.candidate_way[0]

The address path's worst endpoint moved with the repair (``g_bank[15]`` in place of ``g_bank[7]``), so it reads
less than in G1 although its bank lead is 5 ps smaller. The first routes overflowed by 56,928 tracks against
G1's 37,033, and the rounds again cleared it to none; that figure moves from run to run with the placement.

G2 and G3 ran in a scratch build folder beside the grade's, so that G1's sign-off could go on reading the
grade's. G3's layout was judged by the sign-off's timing groups (``--only slack,electrical,clocks``) through an
uncommitted copy of the grade's configuration that named the scratch folder's files::

   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        36 of 36 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 1426 s

Setup +12.8 ps at functional SS (``fb_in_data[166]`` into ``u_fill_bus_pipe.first_data[166]``), hold +9.5 ps at FF
(``u_fill_bus_pipe.out_data[237]`` to ``out_data[239]``). The own clock check passed, with the macro pins 37.9 to
68.4 ps ahead at SS (the latest is ``u_store_data.u_low``'s read clock) and 14.9 to 37.6 ps at FF.

G4: the grade's sign-off
------------------------

The grade's build folder was rebuilt with the flow of 43c67b1 (``make grade-views``), which gave G3's layout
again (the routed DEF and netlist are byte-identical), and ``signoff run signoff/swiftlet_stb_1ghz.toml --record``
judged it (31 minutes with 8 jobs)::

   PASS  electrical   13 of 13 items passed, 424 s
   PASS  slack        36 of 36 items passed, 429 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  clocks       16 of 16 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 1918 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swiftlet_stb_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +12.8 ps at functional SS and hold +9.5 ps at FF, as in G3. Power on the workload is 91.5 mW (73.8 mW in the
macros), and the static drop 2.73% on VDD and 2.52% on VSS, both at the low store-data macro. The clock check
gives a register skew of 27.6 ps and a port register skew of 15.7 ps. DRC finds nothing beyond the 69,167 markers
of the 14 rules that stock blocks break too. Coverage is 99.7% of lines and 99.3% of branches.

The mutant check passed with 30 of 30 mutants and 18 of 20 control mutants caught. Two control mutants survive.
One is release 1.1's (``new_valid`` stuck at 1 in the queue's ``new_onehot``, which no port can show). The other
was not drawn for the 900 MHz runs: ``compare_slot[2]`` stuck at 1 where it clears ``slot_wait`` in the snoop unit
(``rtl/snoop_ctrl.sv`` line 309), so that slot 2's timeout count never runs and a snoop held there is never NACKed
at the timeout. The released testbench is locked for this job, so no case was added to it. Its random run catches the mutant
with other seeds: on a copy of the RTL with the mutant, seeds 3 to 16 fail at 4, 9, 11 and 14 with lines such as

::

   test=random,seed=4       FAIL   0.98 s  BENCH FAIL [random] edge 6335: snoop on slot 2 sent at 6315 not answered by its timeout

and all fourteen pass on the RTL. Since 559c52e they run as an own check (``make bench-seeds``) with the mutant
as its bad input (``make bench-seeds-case``). The sign-off's mutant check runs the twelve released runs and still
reports the survivor. The base has the same RTL and bench.

The own checks on the grade's build all passed: the floorplan check (release 1.1's outline), the layout check
(utilization 56.0%, SLVT 0.8% of 68,075 cells, pins and pin order), the clock check, the supply points, the scan
shift through all 17 chains with a cut chain failing, the four-state reset check on the routed netlist, and the
equivalence of the routed netlist with the RTL (``make grade-equiv``).

.. list-table::
   :header-rows: 1

   * - figure
     - G1
     - G3
     - G4
   * - setup WNS at functional SS (sign-off)
     - +18.7 ps
     - +12.8 ps
     - +12.8 ps
   * - hold WNS at FF (sign-off)
     - +9.4 ps
     - +9.5 ps
     - +9.5 ps
   * - global route WNS / TNS after repair
     - -6.6 / -18.7 ps
     - -2.5 / -9.9 ps
     - as G3
   * - electrical (sign-off)
     - 12 of 13, ``ld1_req_valid`` unbuffered
     - 13 of 13
     - 13 of 13
   * - bank clock lead at SS (own check)
     - 56.5 to 72.8 ps, one outside
     - 37.9 to 68.4 ps (all macros)
     - as G3
   * - routed utilization, SLVT / LVT
     - 56.1%, 0.8 / 37.7%
     - 56.0%, 0.8 / 36.4%
     - as G3
