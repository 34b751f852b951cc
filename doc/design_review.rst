==========================
Swiftlet-STB design review
==========================

The plan was reviewed twice against the requirements, by working concrete cases through it and recomputing its
budgets. Each row below is a fault shown with its failing case. The plan was fixed before design work went on.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one request register and a flopped ready, a load that loses its bank is overwritten by the next load,
       and dropping ready after every accept halves the load rate.
     - serious
     - Two-entry skid per port, ready meaning the skid is empty, waiting loads first.
     - ``test=bank_conflict``, ``test=workload``
   * - 2
     - A load waiting for a bank meets a load of the other port to the same bank, and a one-hot bank mux reads two
       sets at once or fixed precedence starves one port.
     - serious
     - Each bank arbiter takes both ports, the load accepted earlier first, port 0 on a tie.
     - ``test=bank_conflict``
   * - 3
     - A commit whose read lost its bank to a fill beat still writes, merging its bytes into a word it never read.
     - serious
     - A commit whose read loses is cancelled and picked again, and a write follows only a won read.
     - ``test=fill_evict``, pipeline model
   * - 4
     - With eviction reads ranked last, a following fill overwrites words not yet read out, and a load stream on one
       bank starves an eviction forever.
     - serious
     - Priority commit write, eviction read, fill beat, commit read, load, and a fill waits for the eviction reads
       of its (set, way).
     - ``test=fill_evict``, pipeline model
   * - 5
     - A load-acquire captured in a snoop's register cycle or the one after, or served during its hold, takes its
       entry after the snoop's only compare and gets no replay.
     - serious
     - An entry written while a busy slot holds a snoop that removes its line raises the replay at once.
     - ``test=acquire``, pipeline model
   * - 6
     - Across a core reset the L2 keeps its credits, sends into a block that must not accept, and waits forever for
       answers to held snoops.
     - serious
     - ``l2_link_up``, low during the core reset. The L2 then sends nothing, takes outstanding snoops as NACKed,
       resends partial fills and clears its credits, and the block grants them again after the link comes up.
     - ``test=core_reset``, message model
   * - 7
     - A write that reached the core completes after a register-port reset, and an acknowledge sampled before a core
       reset still reaches ``rp_ack`` during it.
     - serious
     - An access that reached the core completes there, a register-port reset drops only the acknowledge and read
       data, no register clears on read, and the core reset synchronized into ``reg_clk`` holds the acknowledge path
       low.
     - ``test=reg_reset``, ``test=core_reset``
   * - 8
     - An ECO reserve of 20 sites cannot hold one 25-site scan flop, while revision B needs about 135 sites a way.
     - serious
     - About 150 free sites per way in the way's two pin channels, held by a blockage that the ECO script removes.
       Since run N5 a reserve is 40 sites by 4 rows, 320 sites a way (finding B5).
     - floorplan check
   * - 9
     - 16 um pin channels leave 12 um rows, which get no taps, and their mouths carry about 716 wires on about 730
       usable tracks.
     - serious
     - 20 um channels with 16 um rows and about 910 tracks.
     - floorplan check, global-route congestion map
   * - 10
     - At 52% and 1.5:1 the central channel is about 28 um, not 30, and the buses planned through it take 73 to 82%
       of its horizontal tracks.
     - serious
     - Channel stated as the core height less 168 um, and the buses run on M6 over the bank rows.
     - global-route congestion map
   * - 11
     - Sign-off adds the limits' macro power to the Liberty power, so adding 3.5 and 1.5 mW would count 110 mW of
       macros.
     - serious
     - 0.95 mW added per bank, nothing per store-data macro, macro clocks never gated.
     - first sign-off run
   * - 12
     - A store to a line waits at a full queue, a snoop to that line finds nothing queued and is answered, and the
       store is then accepted for a line no longer owned.
     - minor
     - The snoop compare covers the store presented at the retire port, accepted or not.
     - ``test=full_queue``
   * - 13
     - Committing the oldest epoch in order while other epochs commit out of order halves the commit rate when
       consecutive stores share a bank.
     - minor
     - Any order within an epoch, except stores to one word.
     - pipeline model, ``test=workload``
   * - 14
     - The same-cycle compare against every queue entry on the load request to the macro leaves about 100 to 170 ps.
     - minor
     - The compare runs beside the bank read, and a hit discards the read and retries.
     - placed timing report
   * - 15
     - A waiting load to a line that a snoop removes reads its bank after the next line has been filled into its
       way and returns that line's data.
     - serious
     - Loads accepted and not answered, and loads presented at a port, in the snoop's compare cycle hold the snoop.
     - ``test=snoop_hold``, message model
   * - 16
     - The LSU cannot tell when a load-acquire that took an entry may retire.
     - serious
     - ``ldP_rsp_acq`` on the response and a free notice on ``ld_acq_free_valid`` and ``ld_acq_free_id``.
     - ``test=acquire``
   * - 17
     - A store stalled at a full queue while a snoop to its line is in progress is accepted after the snoop has
       been answered.
     - serious
     - A presented store stays valid until accepted and holds the snoop until its entry clears, subject to the
       timeout.
     - ``test=full_queue``, ``test=snoop_hold``
   * - 18
     - A reset asserted asynchronously in the middle of a bank write corrupts the word being written.
     - serious
     - Both reset synchronizers assert and release synchronously.
     - ``test=core_reset``
   * - 19
     - Acquires winning their banks on both ports in consecutive cycles with two entries free overflow the acquire
       table.
     - serious
     - An entry is reserved when an acquire wins its bank and returned if the read is discarded, and reserved
       entries count as used.
     - ``test=acquire``, pipeline model
   * - 20
     - A core reset drops fill beats that the L2 counts as delivered, so the line is never completed.
     - serious
     - A fill credit returns only after its beat is written, and the L2 resends every fill whose credits had not all
       returned.
     - ``test=core_reset``, message model

   * - 21
     - The ready, valid and credit outputs are gated with the first stage of the reset synchronizer as well as the
       second, so a metastable first stage reaches a port. Found while writing the reset constraints.
     - serious
     - The outputs are gated with the second stage alone. The gated window then starts one edge later, and a
       transfer accepted at the edge before it is dropped by the reset.
     - ``test=core_reset``, ``test=reg_reset``, crossing check of the first sign-off run

Rows 1 to 14 are from the first review, rows 15 to 20 from the second and row 21 from the constraints work. The first review also found the four-cycle
load and snoop latencies, the read cycle, the snoop compare, the commit read-modify-write, the fill-bus and load-data
port budgets, macro area and pins per edge, and the store window after ``st_inv`` sound. The early macro clock
shrinks to 25 or 30 ps at FF, so the macro inputs may need hold buffers (placed timing report).


Revision B
==========

The revision B plan (*Swiftlet-STB specification*, sections Revision B and Revision B change) was reviewed against
the requirements in the same way, and the table below gives each finding with what was done about it. Bench runs
are those of ``make bench-b``, which applies the revision B patches to a copy of the frozen RTL and testbench. A
case named ``+test=NAME`` also runs on its own. A check marked "not run yet" belongs to the revision B layout or its
sign-off, which do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 35 26

   * - #
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - B1
     - The wait bound counted one lost read for each win of another commit of the way. A win that comes just after
       the commit's second loss clears a count of 2, so each such win costs the commit two reads.
     - high
     - The arithmetic holds for the RTL. A cancelled entry is picked again two edges after its last pick, and a
       younger store of the way to another bank picked in between wins its read. The plan's Wait bound now gives
       edge p+4N+5, with N at most 2 x (``SQ_DEPTH`` - 1) = 126 at the built depth of 64, so p+509. No RTL change.
     - ``test=bank_conflict``, case ``+test=commit_wait``: 63 such wins, 257 edges from pick to won read
       (4 x 63 + 5), one hold in the load stream, against the bound of 509. Fails on the base RTL, where the
       commit wins its first read.
   * - B2
     - A load held by the hazard rule could keep its bank request, so the commit of its older store would yield to
       it at count 0 forever.
     - medium
     - No defect. The load port's bank request is ``candidate_valid && !blocked``, and ``blocked`` is set at the
       edge where the load won with a hazard hit, so the held load leaves ``load_here`` from the next cycle and the
       commit wins its next read. The bank also reports a loss whenever a load is present, the count is below 2
       and no higher rank holds the bank, without using the load's grant, so even a held request would bring the
       count to 2. The plan's
       meetings table already says the held load stops arbitrating. No RTL change.
     - ``test=bank_conflict``, case ``+test=commit_hazard``: the held load meets the commit's first read (count 0)
       or its second (count 1), and is answered 8 edges after its accept with the stored data in both. A copy of
       the RTL whose bank request ignores the hold answers later and fails the case.
   * - B3
     - The load-to-macro path has no margin with 5% OCV once the added load on ``load_here`` is counted. The
       figures are from placement.
     - high
     - Confirmed for the first ECO, which missed setup by 83 ps at SS (run E4). The directed ECO takes the yield out
       of the banks: each bank's address select takes the load requests at the gate where the commit read enters,
       often as one more input of that gate, and the copies of the requests nearest their logic. The worst address
       path keeps 46 ps at the router's extraction (bank 3, run E15).
     - Revision B's sign-off of the ECO layout in the release run (run R8, slack check), and the ECO stage's report
       by endpoint group (run E15).
   * - B4
     - The commit read grant and its cancel fan-out to the picked flags are not budgeted, and there is no fallback.
     - high
     - Confirmed for the first ECO (42 picked flags failed in run E4). The yield is now computed once beside the
       commit control from registers, the grant OR is masked by one gate, and the cancel is the base's cancel or the
       yield, which does not wait for the grant OR. The picked flags keep 44 ps (run E15). The pick cadence and the
       bound of B1 are unchanged.
     - Revision B's sign-off of the ECO layout in the release run (run R8, slack check).
   * - B5
     - A reserve of 26 by 3 sites cannot hold two scan flops and the counter logic.
     - medium
     - The plan's ECO reserve section gives each reserve 40 sites by 4 rows, 320 sites a way, and the floorplan check
       holds the base to it (free sites per way 320, 320, 320, 320). The ECO stage frees the reserves and places the
       new cells beside their neighbours.
     - ``make check-floorplan`` on the base; placement check of revision B's sign-off (4 of 4 items, run R8).
   * - B6
     - How cells count against the 250-cell ceiling is not defined.
     - low
     - ``make eco-count`` counts cells added, removed, moved and resized against the base (fill, decap and taps
       apart), and fails above 250; a copy with 251 moved cells is refused. The sign-off's goal counts cells added
       and moved. The directed ECO changes 239 cells (202 added, 37 replaced in place and counted as resized, none
       removed; run E15), where run E4 changed 1,252. 25 of the replaced gates leave their site to fit the wider
       cell; the own count lists them apart and still counts each once, and the sign-off's goal counts 202 added
       and 25 moved, 227 (run R7).
     - ``make eco-count`` and ``make eco-count-cases``, and the sign-off's ``eco_cells`` goal (run R8).
   * - B7
     - The new counter flops load existing clock leaves, and the register skew cannot be closed once the tree is
       frozen.
     - medium
     - The ECO stage hangs each counter flop on an ungated leaf of the clk register tree near the commit control
       (leaves 83, 87, 89 and 91). After the ECO the register skew is 22.3 ps at SS and 20.1 ps at FF (22.2 and
       20.1 in the base), mean insertion 326.5 ps at SS, and every macro pin stays in its lead window.
     - ``make check-clock`` on the ECO database (run R8).
   * - B8
     - Hold on the new scan hops, and the chains grow by two flops.
     - medium
     - The flops go into the nearest scan chain (chain 9 grows by eight flops). The shift passes through all 17
       chains of the ECO netlist and a cut chain fails, and hold passes in both modes at every corner in revision B's
       sign-off.
     - ``make eco-scan-shift``; slack check of revision B's sign-off (run R8).
   * - B9
     - The acceptance criteria of the plan fall short of the requirements.
     - high
     - ``signoff/swiftlet_stb_eco.toml`` includes the locked revision B limits, freezes ports, pins, pin order,
       outline and clock tree against the base in a [frozen] table, and bounds added and moved cells at 250. ``make
       signoff`` builds both revisions and runs the whole command and the own checks on each. A sign-off step of
       the suite passes only on the command's own verdict, and SIGNOFF OPEN counts as not passed.
     - ``make signoff`` from a clean checkout of the release commit (run R8).
   * - B10
     - Leaves, chains and coordinates are taken from run R4 before freeze, and "frozen" is not defined.
     - medium
     - The ECO stage finds the leaves, reserves and chains by query on the frozen database. The [frozen] table
       compares ports, pins, their order, the outline and the clock tree with the base's DEF; only the eight new
       clock sinks are excepted.
     - Frozen check of revision B's sign-off (6 of 6 items, run R8).
   * - B11
     - The counter table has a row for a commit read refused by a commit write, which cannot occur, and a scan load
       can leave the counter at 3.
     - low
     - No defect. The counter counts only while its upper bit (``commit_first``) is clear, so it never passes 2. At 3
       the upper bit is set, the counter acts as 2 and the next won read clears it. No RTL change.
     - Coverage and mutants on revision B's RTL: 99.7% of lines, 99.3% of branches, 30 of 30 and 19 of 20 mutants
       caught in a scratch configuration before the ECO configuration existed; the whole revision B sign-off runs
       them again (run R6).
   * - B12
     - The share of a contested bank left to loads is not the worst case when other commits of the way lose to
       loads.
     - low
     - The plan's Wait bound now states that the share falls to two cycles in four with one such loss for each
       commit, and never below one in three.
     - ``test=bank_conflict`` case ``load_share`` of ``make bench-b``: stores to one way and both load ports on
       its banks at every edge, the load responses of each contested bank counted over 600 cycles at the ports. The
       loads get 400 of 600 with all commits on one bank (the plan's four in six), 400 of 600 in each of two banks
       with the stores alternating, and 480 of 600 with stores to four banks and loads on two. The case fails below
       one in three (200 of 600), and on the base RTL (0 of 600). The two-in-four case of the plan is not reached
       by this stimulus.
   * - B13
     - The interface, the reference model and the protocol model are not updated for revision B.
     - medium
     - The pipeline model has a revision B arbiter with the counter, and *Swiftlet-STB interface* states what the LSU
       and L2 can observe.
     - ``make model`` (revision B: 5,533,890 states, no error, every cover hit; its two mutants caught) and ``make
       bench-b`` (12 of 12). Gate simulation of the ECO netlist runs in revision B's sign-off (run R6).
   * - B14
     - The new long nets run beside the fill bus in the most crowded channels, with no repeater sites or track
       count.
     - medium
     - The ECO routes the touched nets incrementally with the fill-bus rule in place, and the router leaves no
       marker. SI delta delay is not judged by sign-off and was not measured.
     - Routing check of revision B's sign-off (5 of 5 items, run E4).
   * - B15
     - The counter's reset style and the first access after each reset are not shown.
     - low
     - No defect. The counters clear synchronously on ``core_rst_n``, the synchronized core reset of every control
       flop, and the register-port reset does not reach them. The core reset case now falls where it finds one
       loss in the first way only, one in each way, or two in each (before, it never found two).
     - ``test=core_reset`` (counts 1 and 0, 1 and 1, 2 and 2, then case ``+test=commit_reset_first``, a store and
       loads in the first cycle after a reset at count 2), ``test=reg_reset`` (case ``+test=commit_reg_reset``),
       ``make xcheck-rtl-b``. A copy of the RTL that clears the counter on the register-port reset fails
       ``commit_reg_reset``.

The register-port case holds the count at 2 with a fill pending behind the eviction of its line, because a refused
commit is otherwise picked again at once. The commit loses two reads to the loads, the fill keeps the bank from the
third read on, a register-port reset and a register read pass, and once the fill is written the commit must take
the bank with its next read, ahead of the loads.

The cases and their results on the patched RTL, and on the base RTL with the patched testbench:

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Case
     - Run
     - Revision B
     - Base RTL
   * - ``commit_wait``
     - ``test=bank_conflict``
     - pass, 257 edges from pick to won read
     - fails, won at the first read
   * - ``commit_hazard``
     - ``test=bank_conflict``
     - pass, held load answered after 8 edges
     - fails, answered after 5 and 4 edges
   * - ``load_share``
     - ``test=bank_conflict``
     - pass, loads take 400, 400 and 480 of 600 cycles of their banks
     - fails, 0 of 600 in the one- and two-bank streams
   * - ``commit_reset_first``
     - ``test=core_reset``
     - pass, two losses after the reset
     - fails, no loss
   * - ``commit_reg_reset``
     - ``test=reg_reset``
     - pass, the commit takes the bank with its first read after the fill
     - fails, no loss before the fill

``make bench-b`` passes all 12 runs and ``make bench-b-case`` fails ``bank_conflict``, ``core_reset``,
``reg_reset``, ``fill_evict`` and ``load_share`` on the base RTL, as it must. The base
bench (``make bench``) is unchanged and passes.


1 GHz grade
===========

The grade's limits were reviewed for the cases below, and its plan (*Swiftlet-STB
specification*, section 1 GHz grade) was then reviewed once more against the requirements alone, since it changes
the banks' clock lead. Runs G1 to G4 are those of the run table, and R10 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 35 26

   * - #
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - G1
     - The floorplan derives the core from the netlist's cell area. A grade netlist 0.8% larger rounds the core
       up by one 2.16 um step to 302.40 x 203.04 um and moves every pin, so the chip floorplan and the LSU and L2
       pin order would change.
     - high
     - The grade takes release 1.1's core as fixed figures (``CORE_OUTLINE``), and the floorplan check compares
       die and core with release 1.1's.
     - ``make grade-check-floorplan`` (``outline:release``) from run G1 on; case ``floorplan_outline_grown`` is
       rejected
   * - G2
     - Each picosecond of bank clock lead that helps the read cycle costs the load pipe's address path one.
     - medium
     - Both paths are read at each setting. With 60 ps (G1) the read keeps +186 ps and the address +72 ps at the
       global route, with 55 ps (G3) +171 and +52 ps; the address path's worst endpoint moved with the repair.
       The lead is set by the clock window (G4 below), not by these paths.
     - path tables of runs G1 and G3; sign-off slack of G4
   * - G3
     - The routed utilization bound of 57.2% leaves about 170 um2 over release 1.1, against the 1,550 um2 of setup
       repair and 295 um2 of hold cells that closure took at 900 MHz.
     - medium
     - Measured, not spent: the grade's routed blocks use 56.1% (G1) and 56.0% (G3), below release 1.1's 56.9%,
       because synthesis at the shorter period takes faster cells and the repair adds less.
     - own layout check of G1, G3 and G4
   * - G4
     - The L2 channel and the fill bus keep 500 and 610 ps outside the block while the period shrinks by 111 ps,
       so their paths inside lose all of it.
     - medium
     - The fill bus input is the grade's worst sign-off path (+18.7 ps in G1, +12.8 ps in G3), and the L2 fill
       valid into the fill pending flags keeps +5.4 ps at the global route.
     - sign-off slack of G1, G3 and G4
   * - G5
     - The lock now holds the grade's limits, so a clean checkout of release 1.1's commit (310613b) fails its lock
       check on the missing limits file alone.
     - low
     - Release 1.1's figures are reproduced from the release 1.2 commit, whose ``make signoff`` also rebuilds both
       revisions with their record checks.
     - run R10
   * - G6
     - The fixed outline was read as about 6% too small for the grade's netlist at 52%.
     - high (as raised)
     - No defect. The 0.8% is the netlist growth that rounds the derived core up by one step, not the shortfall.
       The grade's netlist is 29,299 um2 against 29,262 um2, and the routed grade uses 56.0% of the fixed core.
       The specification now gives the areas.
     - own floorplan and layout checks of G3 and G4
   * - G7
     - Only revision A is built at 1 GHz, so the fast bin has no block with revision B's arbitration.
     - high (as raised)
     - Out of this release: revision B stays on the 900 MHz base, and the specification and integration notes say
       that the fast bin carries the base's arbitration.
     - not run
   * - G8
     - The read cycle's figures did not reconcile: 605 ps of bank delay and 519 ps of cells against a 240 ps access
       in the formula, which also left the access outside its derate.
     - medium
     - The 605 ps is the bank output's arrival, clock arrival at the bank included. The formula now derates the
       access by the macros' 10% (691 ps), and the figures through the banks are marked as estimates.
     - path table of G1
   * - G9
     - A 55 ps bank lead for the bank that came out 12.8 ps over 60 ps leaves 2.2 ps to the window's edge.
     - medium
     - The tree spreads the macro pins over about 30 ps, and in G3 they lie at 37.9 to 68.4 ps (SS) and 14.9 to
       37.6 ps (FF). The run repeats exactly at its thread count, so the release run reproduces these figures.
     - own clock check of G3, G4 and R10
   * - G10
     - Port buffers are given back only after the placement's repair, so a later repair can remove one again, and
       outputs are not given back.
     - medium
     - Kept as planned, because untouched port nets cost the fill bus inputs 24 ps (G2). An output that loses its
       buffer stops the placement stage, and the electrical check on the routed block covers the later stages.
       The finding held: in R11 the global route's repair took the buffer of ``ld0_req_addr[26]`` out. Since
       SG4 every stage that repairs gives the buffers back, the routed repair may not remove them, and the route
       stage stops on an input that reaches logic without one.
     - sign-off electrical of G3 and G4 (13 of 13); R11 (12 of 13); SG4 and SG7 (13 of 13)
   * - G11
     - The fast bin as a second layout: dies of one mask set carry one layout, and parts of the 900 MHz layout
       sorted at 1 GHz are not covered by the grade's sign-off.
     - medium
     - The integration notes state that the fast bin takes the grade's own layout and views. The grade's layout is
       not signed off at 1.111 ns.
     - integration notes
   * - G12
     - The snoop compare's worst path at the global route started at ``st_addr``, which belongs to the 401 ps
       input budget.
     - low
     - The path tables have a class for the other LSU inputs, and the snoop compare class holds register paths.
     - path tables of G1 and G3
   * - G13
     - The port rows of the budget table were not divided by 1.05 as the others were.
     - low
     - The table now gives every row on one basis.
     - specification

Rows G1 to G5 are the cases that the grade's limits were reviewed for, and rows G6 to G13 are the findings of the
review of the plan. That review also noted that the synchronizers into ``clk`` lose 111 ps of resolution time at
1 GHz, for which no MTBF figure is derived (the requirements set none), and that the static drop must hold on each
rail (run G1 gave 2.73% on VDD and 2.52% on VSS).

Spare cells
===========

The spare plan (*Swiftlet-STB specification*, section Spare cells) was reviewed for the three cases below before
the layouts were closed. Runs SP1 onward are those of the run table, R11 was the first release candidate and R12 the release run.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 35 26

   * - #
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - SC1
     - A spare flop that joins the ``reg_clk`` chain, or a ``clk`` chain through a ``reg_clk`` flop, puts a shift
       path across the two clocks, whose hold the flow does not repair and no lockup latch covers.
     - high
     - Spare flops take the ``clk`` port's net before the tree and so sit on ungated leaves of the ``clk`` register
       tree. The stitch sorts flops by the clock port that they trace to, so spare flops join chains 0 to 15 only,
       and chain 16 keeps its 34 ``reg_clk`` flops.
     - own spare check (item chains) on the placed and routed layouts of both grades; scan shift through all 17
       chains; sign-off slack in shift mode
   * - SC2
     - Revision B's counter is built on spare flops that keep their ``spare_*`` names, while the patched RTL names
       the registers ``commit_lost``. The equivalence checks must pair them, and the frozen check must see no cell
       added or moved.
     - high
     - The sign-off command's ``equiv`` pairs the renamed flops with the patched RTL's registers and passes 6 of 6
       on revision B with its counter on spare flops (SP8). The own proof did not: its equivalence checker found no partner
       for them and ended inconclusive, so ``make eco-equiv`` now gives it each spare flop's register name from
       the spare map, and it proves the netlist equal. The frozen check keeps the clock tree with no exception,
       since no flop is added. In the metal-only build ``frozen`` also keeps placement and base layers.
     - sign-off ``equiv`` and ``frozen`` of revision B (SP8, R11, R12); ``make eco-equiv``; ``make
       eco-metal-signoff-logic`` on the metal-only build
   * - SC3
     - Without general spares in the pin channels, a later fix at a bank's pins would take a spare from the central
       channel, a detour of about 120 um against the 30 to 45 ps of slack that the paths there keep.
     - medium
     - Three general clusters sit in each pin channel, at a quarter, half and three quarters of the bank height,
       so no point of a channel is more than 21 um from one along the channel (at its ends), against 120 um
       from the central channel.
     - own spare check (item plan: 24 of the 65 general clusters in the pin channels); spare table in the
       specification

Power and area recovery
=======================

The recovery of power and area after release 1.3 (runs PW1 to PW16, ``runs/pw1_power_area.rst``) changes the
repair of both layouts that go to masks, so its plan was reviewed against the requirements and the frozen items
before the recovery flow was built. Rows PR1 to PR5 are the findings of that review, and rows PR6 to PR10 the
findings on the flow of b336481 (898137a), with what was done about each. Runs PW17 to PW22 are the build of the
final flow (``runs/pw17_release_build.rst``) and R13 the release run of the run table.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 35 26

   * - #
     - Finding
     - Severity
     - Disposition
     - Covered by
   * - PR1
     - The grade's register skew was 39.2 ps against the 40 ps bound in release 1.3, and any change to the grade's
       netlist or repair can move its tree. Taking repair cells out of the grade must not reopen that bound, and a
       tree setting changed for power would put the bound at stake for a saving of a few percent.
     - high
     - The grade's tree, its clock buffer list and its skew target are left as they are; only the repair scope
       and the slew margins change. Run PW12 (the base without the largest clock buffer) reached 35.9 ps of skew
       and was dropped, so no clock buffer change went into either layout.
     - own clock check of the grade (register skew at SS and FF) on the release build; run PW6's 36.5 ps
   * - PR2
     - Revision B adds a gate level on the picked-flag, load-block and bank address paths, and in metal it cannot
       size their drivers. Repair kept to failing paths would take exactly the margin out of the base that
       revision B spends, so a base could sign off while every revision B built on it misses setup.
     - high
     - The base's repair aims 100 ps beyond its margin at the 214 clock pins where those paths end
       (``flow/eco_reserve.tcl``, ``ECO_RESERVE``); sign-off and the routed reports time the base without the
       reserve. Revision B is built and timed on every base candidate (PW14 to PW17, PW22), and its cell
       count is read by the sign-off's ECO goal and the own count.
     - revision B's sign-off slack and ECO goal on each candidate (runs PW14 to PW17, PW22) and in the release run
   * - PR3
     - The sign-off workload stores to ways 0 and 1 and loads from ways 2 and 3, so half of each bank's paths
       barely switch on it. A saving measured on it alone could come from logic that the workload leaves still,
       and be lost in use.
     - medium
     - Power is measured on two activities: the sign-off workload and the released bench's random run
       (``make report-power-random``), whose memory outputs switch at random. Both are given for release 1.3 and
       for the release build.
     - ``runs/pw1_power_classes.txt`` (release 1.3) and the release build's tables; the README's power rows
   * - PR4
     - The base built its tree on the wire estimate without the extraction rules, while the grade used the
       calibrated estimate. The calibrated base of run SG7 had met skew but left two pins 2% over the slew
       limit, so the change to the base had to bring its slew repair with it.
     - medium
     - The base takes the calibrated estimate (``ESTIMATE_WITH_RULES=1``), input ports keep their buffers
       through every repair, and slew is repaired 10% inside its limit at the global route before hold repair.
       Runs PW3 and PW4 show the two slew misses gone and the electrical group passing.
     - sign-off ``electrical`` of the base (PW4, PW15, PW16, PW17, release run)
   * - PR5
     - Leakage is 0.03 mW of the base's 16.84 mW of standard-cell power at TT, so swapping cells to higher
       threshold voltages recovers almost nothing, while it costs setup slack that revision B needs.
     - low
     - Threshold swaps are dropped as a lever. The recovery works on the repair cells' number and the wires
       they drive.
     - PW1's table of power by class (leakage row)
   * - PR6
     - The targeted spare kits stood at fixed coordinates in the spare table. On PW16 they reached every edit
       within 40 um only because the recovered placement moved little.
     - high
     - Each targeted kit's row names its part of revision B's edit list by a query (the edits' group and the
       name of the cell that they add). After global placement the flow makes the edit list on the placement's
       own netlist and places each kit at the median of its edits' points (``scripts/spare_kits.py``); the
       general pool keeps its grid. The synchronizers now go onto their first stages before the kits, since the
       reset synchronizer's second stage is one of the counter's cells. The own spare check holds each kit to
       40 um of its edits on the layout's own edit list (item reach), and refuses a layout whose counter kit was
       moved away (``make check-spares-case``, in CI).
     - own spare check (item reach) on the placed and routed base and grade; revision B's spare map on the
       release build (PW19 and PW22: 167 edits, none beyond 40 um, bank edits 4.3 um from their spares on
       average, 9.6 um on PW16); the cost of the query in area and power, run PW20
   * - PR7
     - ``flow/eco_reserve.tcl`` wrote the constraints' setup uncertainty as the number 30, so a change of the
       constraints would silently change what the reserve means.
     - medium
     - The script reads the setup uncertainty for all clocks from the constraints that read_sdc took and adds
       the reserve to it; constraints that give none, or several that differ, stop the flow. The flow log
       names both figures.
     - the placement log line ``revision B reserve: 100 ps over the constraints' 30 ps at 214 clock pins``;
       ``make check-reserve-case`` (in CI): a copy with 41 ps is followed, a copy with two values stops
   * - PR8
     - Revision B's hold on PW16 was +5.2 ps, at the edge of the +5 ps aim, and the kits' move changes its
       neighbourhood.
     - medium
     - Judged on the release build: where revision B drops below +5 ps, the fix goes to its local repair (its
       hold margin or the taken spares' sizes), not to the aim.
     - revision B's hold in PW22 and the release run
   * - PR9
     - The random run's power was measured on PW4 only (16.39 mW, -7.8%), not on the flow that ships.
     - medium
     - Measured on the release build of the base and the grade with ``make report-power-random``.
     - the README's power rows on both activities
   * - PR10
     - The register class (8,805 flops, about 5 mW, most of it at the clock pin) is named as what limits the
       power target, but was not split.
     - medium
     - The release build's per-instance table is split by unit and by whether a clock gate feeds each
       register's clock, with flop counts and the registers whose output seldom switches
       (``make report-register-power``). This is a measurement for a later change; the RTL is not changed here.
     - the table in the specification's section Power and area
