============================
Swiftlet-STB specification
============================

Swiftlet-STB holds the retired stores of one core and the core's 64 KiB L1 data array. Stores wait in a queue and
commit early into the array by read-modify-write. Two load ports read the array for the tag pipeline, which supplies
way and set. The L2 snoops, fills and evicts lines over a credit-based channel. The block is flat, one level, on
ASAP7 at 900 MHz (1.111 ns at SS, 0.63 V, 100 C), with about 48,000 cells and 18 macros.

Every cycle the block accepts one store, serves two loads in different banks and starts one commit in a free bank,
which holds that bank for two cycles. While older stores remain unordered, a snoop that hits a committed line is
held and answered late, or NACKed at a programmable timeout, after which that line stops committing early. The
timeout is what keeps two cores from waiting on each other's lines for long. What is seen at the ports, cycle by
cycle, is fixed in *Swiftlet-STB interface*. This document describes the design behind it.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Planned cells
   * - ``store_queue``
     - Retire port, ``SQ_DEPTH`` entries of address, way, byte mask, epoch and state in flops, allocation, commit
       pick, in-order release, snoop and load compares
     - 16,000
   * - ``store_data``
     - Two ``fakeregfile_64x64`` wrappers side by side (128 bits), written at accept, read at commit
     - macros
   * - ``commit_ctrl``
     - Two-cycle read-modify-write sequence, store-data read, merge control
     - 1,500
   * - ``bank_slice`` x16
     - One ``fakeram_256x128`` wrapper, its bank arbiter and enables, input muxes, byte merge, read gating
     - 13,500
   * - ``read_select``
     - The two 16-way 128-bit load selects and the eviction-data select
     - 6,000
   * - ``load_pipe`` x2
     - Request register with a two-entry skid, bank request, store-hazard check, response register
     - 2,500
   * - ``snoop_ctrl``
     - Four snoop slots, hit vectors, hold, timeout, NACK, no-early marks, responses, credits
     - 2,500
   * - ``acquire_table``
     - 16 line entries with their release point, reservations, snoop compare, free notices, replays
     - 1,800
   * - ``fill_evict``
     - Fill beat buffer (4 beats), eviction and snoop-data reads, credits
     - 2,500
   * - ``reg_port``
     - Request and acknowledge front end on ``reg_clk``, crossing, control and status registers on ``clk``
     - 1,200
   * - ``fill_bus_pipe``
     - The fetch team's 288-bit two-stage pipeline from north to south
     - 700
   * - wrappers
     - ``sram_bank``, ``sram_store_data``, ``clock_gate`` (ICGx1), ``sync_2ff``, ``reset_sync``
     - 

The sum is about 48,000. ``SQ_DEPTH`` (32 to 64, planned 48) moves the size most. It is set at the first
synthesis to come nearest 48,000 cells. If the count is still off with the parameter at an end of its range, the
planned size is corrected here. Nothing is padded or cut to reach it.

The first synthesis of the whole block gave 40,881 cells at ``SQ_DEPTH`` 48 and 48,029 at 64, so ``SQ_DEPTH`` is
64. The queue came out smaller per entry than planned and the acquire table larger (about 4,200 cells for its line
compares and payload), and the total stays within 1% of 48,000. After the timing work of the first placements the
count is 48,322.


Memories
========

The data array is 16 banks of ``fakeram_256x128`` (16.72 x 84 um, single port, no write mask, pins on one long edge
on M4, M1 to M4 blocked). Bank (w, k) holds bytes 16k to 16k+15 of the lines of way w, and its row is the set,
address bits [13:6]. That gives 256 sets x 4 ways x 64 B = 64 KiB. With no write mask, every store commits by
read-modify-write, so a commit holds its bank for a read cycle and a write cycle.

Store data sits in two ``fakeregfile_64x64`` (8.36 x 28 um, one read and one write port) as the low and high 64
bits of an entry. The write mask is tied to all ones, and rows at and above ``SQ_DEPTH`` are unused.

The kit's simulation models of both macros are unusable (wrong ports, OR-ing writes), so we keep our own under
``rtl/models`` with the macros' module and pin names. Read data holds its value when not reading. Macro clock pins
are never gated. The chip enable saves a bank's power, and the power-grid basis below assumes a clock every cycle.

The kit gives both macros a typical view only. Sign-off derates them by 10%. Their clock-to-output is 218 ps before
that (240 ps after), and setup and hold at their inputs are 50 ps each. Every figure below that rests on these
views is an estimate.


Pipelines
=========

Edge 0 is the clock edge at which the block's input register captures a request. The edges below are those of the
interface document with its n or s set to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - Path
     - Edge 0
     - Edge 1
     - Edge 2
     - Edge 3
   * - Load
     - Request register (west)
     - Bank arbitration done, address at the macro
     - Macro read, 16-way select, data register at the array's west end
     - LSU samples ``ldP_rsp_*``
   * - Commit
     - Entry picked, store-data read
     - Bank read
     - Bytes merged beside the bank, bank write
     - Entry marked committed
   * - Snoop
     - Snoop register (east)
     - Compare against every queue, load and acquire entry, hit flags registered
     - Hold or answer decided, ``l2_rsp_*`` launched
     - L2 samples the response

Load
----

The load latency is fixed at three edges after capture, so the LSU sees data four cycles after it launched the
request, which is the limit. The read cycle (macro clock-to-output, select across the array, register) cannot be
split. Each port has a request register and a two-entry skid, and ready means the skid is empty, so a load that
waits never drops the transfer already under way. Only a port's oldest waiting load arbitrates, which keeps the
responses of a port in order without a reorder buffer.

Each bank arbiter takes both load ports. The same-word compare against older uncommitted stores runs beside the
bank arbitration, not in front of it, and decides at the winning edge whether the read is kept, because the
request-to-macro cycle has the least slack of the block once the macros are clocked early. A discarded load keeps
the entries it hit and retries only when they have committed, so it never loops on the bank.

Commit
------

``commit_ctrl`` picks one entry per cycle and holds its bank for the read at edge 1 and the write at edge 2. A
picked commit whose read loses its bank is cancelled and returns to the pick, and a write follows only a read that
won. In revision A the read loses only to an eviction read, a fill beat or a pending fill. Revision B lets loads
beat it as well, under the per-way counter described under Revision B, and reuses the same cancel path. The
cancelled entry clears its picked flag at edge 1, so it can be picked again at edge 2 and read at edge 3.

Snoop
-----

The snoop address fans out from the east register along the macro rows to the queue's comparators in the west
region. In the compare cycle each slot gets a hit vector over the queue entries, for an INV or EVICT a load-set mask
over the loads held by the two ports and the loads presented there, and the acquire table marks its matching entries
for replay. Entries accepted later that match a busy slot's line are added to its vector at the retire port, which
has four line comparators (one per slot) that also watch the presented store. The hold flag of a slot is the OR of
its holders, computed from flops in one cycle and registered, and the answer is decided from that flag and the wait
counter one cycle later.


Ordering rules
==============

* Each store carries an epoch, and ``st_fence`` starts a new one. A store of the oldest epoch, that of the oldest
  uncommitted entry, commits whenever its bank is free. A store of a younger epoch commits early unless its line is
  marked no-early or early commit is off, and then waits until its epoch is the oldest.
* Commits within any epoch may go out of order, except that stores to one word commit in program order. Entries
  are released in order once committed.
* A committed store is unordered while a store of an older epoch is still uncommitted.
* The LSU retires a store only for a line that it holds with write permission. While a store to a line is queued,
  the line cannot leave the core without passing the snoop hold.
* A snoop is held while its line has a holder: a queue entry uncommitted or committed and unordered, the store
  presented at the retire port, or, for an INV or EVICT, a load of its load set not yet answered. The load holders
  keep a waiting load from returning the data of the next line filled into its way. A READ leaves the line in
  place, so a load of it returns the line's data whenever it reads, and loads do not hold a READ.
* In the compare cycle the LSU is told of the snoop (``st_inv_*``) and retires no new store to that line from the
  next cycle on.
* A held snoop whose wait reaches the timeout is NACKed and its line is marked no-early, so that the retried snoop
  does not wait behind new early commits. The L2 retries every NACKed snoop.
* A load-acquire served while the queue holds stores takes an acquire entry released with the queue's youngest
  store at its service. A snoop that removes a line held in the table raises a replay, and so does an entry written
  while a snoop that removes its line is busy. That covers an acquire served in a snoop's compare cycle, the one
  after, and during a hold.
* An acquire reserves its entry when it wins its bank, so back-to-back acquires on both ports cannot overflow the
  table.
* A fill to a (set, way) is written before any later commit or load to it, and after its eviction reads. The L2
  evicts a line before it fills its way.

Because the LSU retires a store only with write permission, every queued store can commit without the L2, and two
cores cannot deadlock on each other's lines. The timeout still bounds how long the L2 waits on a long hold.

Protocol models
---------------

The snoop, commit and acquire rules were model-checked before the RTL of ``store_queue``, ``commit_ctrl``,
``snoop_ctrl`` and ``acquire_table`` was written. The models, their sizes, what they leave out and what they found
are described in *Swiftlet-STB protocol models*.


Revision B
==========

In revision A a commit read outranks loads in every bank. A run of stores to one bank then keeps loads out of it
for as long as the run lasts, because each commit holds the bank for its read and its write and the next commit to
that bank is picked two edges later. Revision B lets loads beat commit reads, and a two-bit counter per way bounds
how long a commit can be kept out. The rest of the block is the same in both revisions.

Arbitration
-----------

Each bank grants one request per cycle, in this order (highest first).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Rank
     - Revision A
     - Revision B
   * - 1
     - Commit write
     - Commit write
   * - 2
     - Eviction or snoop-data read
     - Eviction or snoop-data read
   * - 3
     - Fill beat. A pending fill in the bank blocks ranks 4 to 6.
     - Fill beat. A pending fill in the bank blocks ranks 4 to 6.
   * - 4
     - Commit read
     - Commit read, while ``commit_first[w]`` is set
   * - 5
     - Load, the older first (``load1_first``)
     - Load, the older first (``load1_first``)
   * - 6
     - 
     - Commit read, while ``commit_first[w]`` is clear

Counter
-------

Way w owns banks 4w to 4w+3, because a bank's index is its way and word. Each way has a counter
``commit_lost[w]`` of two bits with the values 0, 1 and 2, and ``commit_first[w]`` is set when the counter is 2.
The counter changes only as follows.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Event in way w
     - ``commit_lost[w]`` after the edge
   * - A commit read to a bank of the way wins its bank
     - 0
   * - A commit read to a bank of the way is refused only because a load took the bank (no commit write,
       eviction read, fill beat or pending fill in that bank)
     - incremented, saturating at 2
   * - A commit read to a bank of the way is refused by a commit write, an eviction read, a fill beat or a pending
       fill, whether or not a load was also present
     - unchanged
   * - No commit read to the way (loads, fill beats, eviction and snoop-data reads, commit writes alone)
     - unchanged
   * - Core reset, at every edge that the synchronized core reset holds the control flops (edges R+2 to Q+1 of
       *Swiftlet-STB interface*, section Core reset)
     - 0

The register-port reset leaves the counters alone. Only one commit read runs per cycle, so at most one way's
counter changes at an edge. A counted loss can only happen below 2, since at 2 the commit read outranks loads.

A refused commit is cancelled and returns to the pick. Its next read is a new attempt and is counted like any
other, whether the same entry or another one is picked. Losses in different banks of a way add up in the way's one
counter, and a won commit read in any of its banks clears it. Two counted losses on a way with no won commit read
of that way between them set ``commit_first[w]``, and the next commit read of the way then beats loads.

Meetings in one bank
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests in one bank and cycle
     - Outcome in revision B
   * - Commit read and a load, counter 0 or 1
     - The load reads. The commit is cancelled and the counter is incremented.
   * - Commit read and a load, counter 2
     - The commit reads and the counter is cleared. The load is refused and arbitrates again next cycle, when
       the commit's write holds the bank.
   * - Commit read and loads on both ports, counter 0 or 1
     - The load that ``load1_first`` selects reads, the other waits. One loss is counted.
   * - Commit read, a load and an eviction read, fill beat or pending fill
     - The eviction read or fill beat takes the bank (nothing does for a pending fill). The commit read and the
       load are both refused and the counter is unchanged.
   * - Commit write and a load, the load arriving between a won commit read and its write
     - The write takes the bank. The load is refused, arbitrates again next cycle, and the counter is unchanged.
   * - Commit read and commit write
     - Cannot occur. A commit is never picked for the bank of the commit picked at the edge before.
   * - A load beats the commit read of an older store to the load's word
     - The loss counts. The hazard compare discards the load's read, and the load stops arbitrating until that
       entry has committed, so it does not take the bank again ahead of that store.
   * - Commit read alone
     - The commit reads and the counter is cleared.

Wait bound
----------

Take a commit C to bank b of way w, picked at edge p, with a load requesting b at every edge and no eviction read,
fill beat or pending fill in b. While C is the oldest eligible entry, a cancelled attempt is picked again two edges
after the last pick, so C reads at edges p+1, p+3, p+5 and so on. In each cycle between them the pick can start one
other commit, never to bank b.

* With no other commit read of way w winning meanwhile, the counter (0 at worst at edge p+1) reaches 2 with C's
  losses at edges p+1 and p+3, and C wins at edge p+5. It writes at edge p+6 and is committed after edge p+7, four
  edges later than without the loads. With the counter at 1, C wins at edge p+3.
* Every commit read of way w to another bank that wins between C's attempts clears the counter. Such a win costs C
  most when it comes just after C's second loss, with the counter at 2, because C must then lose two more reads.
  With N such wins C loses at most 2N+2 reads and wins at the latest at edge p+1+2(2N+2) = p+4N+5. Each win
  completes a different entry, and entries younger than C cannot be released before it, so N is at most
  2 x (``SQ_DEPTH`` - 1). Other commit reads of way w that lose to loads only bring the counter to 2 sooner.

The block is built with ``SQ_DEPTH`` = 64, so N is at most 126, and C wins its bank by edge p+509 and is committed
after edge p+511. With C at the head of the queue only younger entries can win, so N is at most 63 and C wins by
edge p+257. Stores of way w to another bank accepted every fourth edge behind C reach that case.

The loads keep most of a contested bank. With a commit to b picked at every chance, a load at every edge and no
other commit of way w losing to loads, each six cycles give b to loads four times (the two lost commit reads and the
two cycles between them) and to one commit twice, where revision A gives the loads none. Losses of other commits of
way w in the cycles between bring the counter to 2 sooner, and the loads' share then falls, to two cycles in four
(commit read, write, load, load) with one such loss for each commit to b. It never falls below one cycle in three.
A won read leaves the counter at 0, and a commit read to b in the cycle after the write finds the counter at 1 at
most, so a load takes that cycle. A load waits at most two cycles behind a commit that wins (its read and write).

Clocks, resets and test
=======================

``clk`` drives everything except the register-port front end. Clock gates (``clock_gate``, ICGx1, test enable on
``scan_en``) sit on each queue entry, each acquire entry, the fill-bus stages and the fill buffer. ``reg_clk`` drives
the ``rp_`` front end only. Request and acknowledge cross by ``sync_2ff``, and address and data cross as held data
qualified by them. The control and status registers live on ``clk``.

Each domain has a ``reset_sync`` of two plain flops on its own clock, and assertion and release are both synchronous,
because an asynchronous assertion can cut an SRAM write in half. The logic uses the synchronized reset as a
synchronous reset, since ASAP7 scan flops have no reset pin. Ready, valid and credit outputs and ``l2_link_up`` are
gated with the synchronized reset, so no port accepts a transfer while the logic behind it is in reset. The front
end has a third ``reset_sync``, on ``reg_clk`` from ``rst_n``, so that the register port answers no access during a
core reset. What each reset does at the ports is given under Resets in *Swiftlet-STB interface*.

Scan replaces every flop but the synchronizers and reset synchronizers. Chains 0 to 15 are on ``clk`` and chain 16
on ``reg_clk``. No chain mixes clocks or ends on a synchronizer's first stage. The flops are swapped after the
floorplan and stitched by location after the first placement, so the RTL ties ``scan_out`` low. Shift runs at
100 MHz on every clock (mode ``shift``).


Floorplan
=========

Outline
-------

The macros take

* banks: 16 x 16.72 x 84 = 22,471.7 um\ :sup:`2`
* store data: 2 x 8.36 x 28 = 468.2 um\ :sup:`2`
* total: 22,939.8 um\ :sup:`2`

With about 7,000 um\ :sup:`2` of cells after the clock tree and repairs (an estimate until synthesis), 52%
utilization gives a core of (22,940 + 7,000) / 0.52 = 57,577 um\ :sup:`2`. At 1.5:1 that is
sqrt(1.5 x 57,577) = 293.9 um wide by 195.9 um high. The outline is fixed from the measured cell area at RTL freeze.

Macro rows and channels
-----------------------

Two rows of eight banks sit flush with the north and south core edges. The north row is in R0 or MY, the south row
in MX or R180, so that the read-data pins (the lowest 37 um of the pin edge, 128 pins at 0.288 um) face a central
horizontal channel. That channel is the core height less two bank heights, 195.9 - 168 = 27.9 um at 7,000 um\
:sup:`2` of cells. Every 1,000 um\ :sup:`2` of cells less shrinks the core by 1,923 um\ :sup:`2` and the channel
by about 3.3 um.

Banks sit in facing pairs across a pin channel of 20 um. With the platform's 2 um halo on each side, the rows in the
channel are 16 um wide, above the 14 um below which rows beside a macro get no taps. Each pair is 2 x 16.72 + 20 =
53.4 um wide. On the frozen core of 293.76 um each strip is 54.49 um (the pair, its channel and 1 um against the
neighbouring strip), so the four strips take 217.94 um, the east region 10.8 um and the west region the remaining
65.02 um.

Way w owns one strip of four banks, a pair in each row, with words 0 and 1 north and words 2 and 3 south. A way's
bank slices, its arbiter and its revision B counter sit in its strip.

Regions
-------

* West region (65.02 um): ``store_queue``, the two store-data macros facing it, ``load_pipe``, the load data
  registers and ``acquire_table``. LSU pins on the west edge.
* East region (10.8 um): the buffers of the L2, register-port and scan pins on the east edge.
* ``snoop_ctrl``, ``fill_evict`` and ``reg_port`` are left to the placer, which puts the snoop logic beside the
  queue, and the fill and eviction buffers and the register port in the central channel between the banks and the
  L2 pins.
  Fenced into a 30 um east region they pulled their queue and load-pipe wiring through the mouth of the central
  channel and overflowed global routing by 145,758 tracks (run P1e). At 30 um the region held only filler (run
  R4), so it was narrowed to what its pins need and the width went to the west region (run N1b).
* Central channel: the select logic, the snoop address toward the queue, the arbitration wires and both fill-bus
  stages.

Tracks
------

Track pitches of the platform are 36 nm on M3, 48 nm on M4 and M5 and 64 nm on M6 and M7.

A pin channel's mouth (20 um wide) has 20 / 0.036 = 555 vertical tracks on M3 and 20 / 0.048 = 416 on M5, 971 in
all, about 910 after the M5 straps. Each bank has 267 pins (128 read data, 128 write data, 8 address, chip enable,
write enable, clock), 534 a pair, 4,272 in all. The mouth carries the pair's pins and the nets that cross it, about
716 wires, so it is near 80% full and the placement and global-route results decide the final width.

The central channel (27.9 um) has 27.9 / 0.048 = 581 horizontal tracks on M4 and 27.9 / 0.064 = 436 on M6, 1,017 in
all. The buses that could run along it are the two load data paths (256), the eviction data (128), the store and
fill write data (256), the snoop address (34) and about 100 address and control wires, 774 in all or 76% before
local nets. So the buses run on M6 over the bank rows at the height of the pins that they serve: the read selects
over the lowest 37 um of each row, the store and fill write data over the band of the write-data pins. An 84 um row
has 84 / 0.064 = 1,312 M6 tracks, and the channel keeps its tracks for local nets.

The fill bus (289 wires each way) runs on M5 and M7 straight over the bank rows, which block only M1 to M4, with its
pins on the north and south edges above and below the banks rather than above the pin channels. Its two stages sit
in the central channel, about 100 um from either edge. Its runs from the pins to the stages (the port nets and the
nets between their buffers and the stage registers) keep to M5 to M7 and take twice the usual spacing there, which
cuts their coupling capacitance at a cost in tracks (Sakai et al., *Reduction of Coupling Effects by Optimizing the
3-D Configuration of the Routing Grid*, IEEE Transactions on VLSI Systems, section II). The vertical layers over the
banks have room for that, since the overflow of global routing lies on the horizontal edges (run N1b).

ECO reserve
-----------

Each way keeps a reserve of 40 sites by 4 rows (2.16 x 1.08 um) in each of its two pin channels, centred in the
channel beside the address and enable pins, 8 um from the core edge. That is 320 free sites a way, at 0.054 x
0.27 um a site. A placement blockage holds the reserve until the ECO script removes it. The ECO adds or moves at
most 250 cells, and its flops join existing leaves of the ``clk`` register tree and existing scan chains.

Revision B change
~~~~~~~~~~~~~~~~~

Revision B adds the eight counter flops, the counters' next-state logic, the yield beside the commit control, and a
few gates in each bank arbiter. The counter's upper bit is ``commit_first[w]`` itself, so the decision leaves a flop
with no logic after it. Each bank keeps its own commit read grant as revision A builds it. The yield (a load port
asks for the read's bank, and the read's way has not lost twice running) is computed once from registers and masks
the banks' grant OR. The masked grant clears the way's counter, and the grant OR with the yield counts a loss. In
each bank the load block takes the commit read with ``commit_first[w]`` alone, and the address select keeps the
commit read's set while ``commit_first[w]`` is set or no load asks for the bank.

The ECO stage builds this from an edit list that ``scripts/eco_plan.py`` writes against the base netlist. The
arbitration's nets have no names there, so the script finds them by function on random patterns of the registers
and ports. A base gate that takes the new term is replaced in place by a library cell with one more input where
one exists, and a gate that feeds the address select and the load grant at once is copied for the address side.
The cells as counted on the layout of run E15:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Group
     - Added
     - Replaced
     - Placed
   * - Counter: eight scan flops and their next-state logic with clear and core reset
     - 32
     - 
     - beside the commit control
   * - Yield: both load ports' bank compare, ``commit_first`` of the read's way, the mask on the grant and on
       the cancel
     - 20
     - 2
     - beside the commit control
   * - Banks: the term of the load block and of the address select, copies for the address side, a bank
       request built where the base has none
     - 74
     - 35
     - beside the cells they drive
   * - Repair of the new cells and nets before routing: buffers for slew and load, buffers and two rebuilt gates
       for setup
     - 76
     - 
     - beside the cells they drive
   * - Total
     - 202
     - 37
     - 

A replaced gate keeps its name and counts once, as resized, so the ECO changes 239 cells of the base by the own
count, within the limit of 250. No other base cell moves, but 25 of the replaced gates leave their site to fit
the wider cell, and the sign-off's count takes them as moved: 202 added and 25 moved, 227 of 250 (run R7). The plan had foreseen about 150 cells, most of them in the ECO reserves. Cells in the
reserves left paths of over a nanosecond (run E1), so new cells start beside the cells they connect to, and a
reserve takes one only where it lies within ``ECO_RESERVE_REACH`` of that place.

Each counter flop hangs on a leaf of the ``clk`` register tree that drives only flops, never on a leaf behind a
clock gate, because the counter must see every edge. It enters the scan chain of the nearest scan flop on ``clk``,
right after it. On the base layout (run N5) the reserves sit among the gated leaves of the fill-bus stages and the
queue entries, and the ungated leaves are far from all but one of them:

.. list-table::
   :header-rows: 1
   :widths: 10 24 34 14 18

   * - Way
     - Counter's reserve
     - Leaf (flops on it)
     - Distance
     - Scan chain (nearest flop)
   * - 0
     - north, (93.9, 191.2)
     - ``clkbuf_leaf_61_clk`` (6)
     - 15 um
     - 15 (1 um)
   * - 1
     - south, (148.4, 9.7)
     - ``clkbuf_leaf_75_clk`` (6)
     - 72 um
     - 0 (6 um)
   * - 2
     - north, (202.9, 191.2)
     - ``clkbuf_leaf_126_clk`` (2)
     - 65 um
     - 13 (31 um)
   * - 3
     - north, (257.4, 191.2)
     - ``clkbuf_leaf_126_clk`` (2)
     - 41 um
     - 15 (10 um)

Chain 15 grows by four flops and chains 0 and 13 by two each, from 547 or 548, and no chain mixes clocks. Leaves 61
and 75 go from 6 to 8 sinks and leaf 126 from 2 to 6. The flops of ways 1 to 3 add 41 to 72 um of leaf wire,
which we estimate makes them 10 to 25 ps later than the leaf's other sinks at SS. That delays the capture of the
losses, which gains setup margin, and the launch of ``commit_first[w]``, whose margin is several hundred
ps. It can widen the register skew, so the skew must be measured again after the ECO.

From this change on revision B takes its cells from the spare cells of the base (section Spare cells), and the
counter's flops are spare flops on ungated leaves and in the chains that cover them.

The ECO stage as built departs from this plan in placement. The eight counter flops sit beside the commit control,
on the ungated leaves 83, 87, 89 and 91, and all of them join scan chain 9. The register skew is measured again
after the ECO by the clock check of the sign-off suite.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

The load request to the macro has the least slack in the block. In the placement report of the base layout the
worst such path reaches the address pin of bank 7 at 877.1 ps against 1,031 ps with ideal clocks, so about 104 ps
remain once the macro clock leads by 50 ps. The load request arrives at the bank at 528 ps and passes five levels
of the address mux. The change keeps the new decision off that path as follows.

* ``commit_first[w]`` leaves a flop and reaches the arbiters at about 250 ps (clock to output, up to 181 um of wire
  and one gate), long before the load requests. It only enters terms with ``commit_read_here``, which also comes
  from a flop (``commit_ctrl``'s read stage), namely the load block term and the commit read leg of the address mux.
* The commit read leg's select becomes ``commit_read_here && (commit_first[w] || !(load_here[0] || load_here[1]))``.
  The load leg's select is already one gate from the same ``load_here`` terms, and the load address passes the load
  leg before it meets the commit read leg, so the new select arrives with the data that it steers and the mux keeps
  its depth. We estimate at most 20 ps from the added load on ``load_here``. The RTL must not choose the commit read
  address behind the load legs from the load grant.
* The macro enable is the same function in both revisions. A bank is enabled when a commit read or a load is
  present and no higher rank takes it, whichever of the two wins, and it should stay written in that form rather
  than through the new grants.
* The load grant's block term becomes ``commit_read_here && commit_first[w]``, both from flops, so its arrival is
  unchanged. Written through the commit read's own yield term it is the same function at the grant, but it then
  waits for ``load_here`` and adds two gate levels ahead of the macro enable.

Two paths end at flops, with (1,111 - 30 uncertainty - 35 setup) / 1.05 = 996 ps.

* The commit read grant keeps the base's path through the sixteen banks' grant OR, and one gate masks it with the
  yield. The yield compares both load ports' bank index with the read stage's bank beside the commit control, so
  the load request reaches it without passing a bank. The cancel to the picked flags of the queue's 64 entries is
  the base's cancel or the yield, which holds only with a read, so it does not wait for the grant OR.
* The counter's next state takes the grant OR and the yield beside the commit control, so no indication crosses
  the central channel.

After the ECO (run E15) the picked flags keep 44 ps, the load pipes 48 ps and the worst bank address 46 ps at the
router's extraction. Revision B's sign-off reads +30.9 ps of setup at SS, on the base's own worst path from a load
port to the snoop control, and +10.3 ps of hold at FF (run R8).

The figures ahead of the ECO in this section are estimates from the placed base database and the cell library.
The ECO's routed database is timed by revision B's own sign-off run (setup at SS in both modes, hold at FF).

Power grid
----------

M1 and M2 carry the cell rails. M5 and M6 straps cover the whole block including the macros, and M7 straps are the
block's supply pins. Signals stay on M1 to M7. Each net has an M5 strap every 5.4 um and M6 and M7 straps every
10.8 um. Over the banks M6 is the only horizontal routing layer, and global routing overflowed there first, so the
M6 straps stand twice as far apart as the M5 straps. That took the first overflow of global routing from 73,559
tracks (run R4) to 37,305 (run N1b), together with the fill-bus rule of section Tracks.

The chip's grid is taken to feed the block from M8 straps that cross it every 21.6 um for each net, VDD and VSS in
turn, through vias onto every M7 strap of their net. Sign-off reads those crossings as the block's supply points
(495 in all). With them the static drop was 2.47% (17.3 mV at 83.3 mW, run N1b). The earlier grid, with M6 straps
every 5.4 um, dropped 2.72% when fed only every 43.2 um, and 1.08% with every M7 strap fed along its whole length,
which no chip grid does.

The limit is 3% of 0.7 V, 21 mV static drop per rail (VDD and VSS each). The block is flat, so the whole 21 mV is
its own. We share it as 7 mV from the M7 pins to the M5 and M6 straps, 7 mV along the straps and their vias, and
7 mV in the M1 and M2 rails between straps.

Sign-off adds the limits' macro power to each macro's own Liberty power. A bank's Liberty gives 2.55 mW at 900 MHz
(1.345 pJ on each clock edge and 0.13 mW leakage), so the limits add 0.95 mW to reach 3.5 mW. A store-data macro's
Liberty already gives about 5 mW on its two clock pins, above the 1.5 mW that the requirements assume, and nothing
is added. The grid is sized for

* banks: 16 x 3.5 = 56 mW
* store data: 2 x 5 = 10 mW (estimate, typical view)
* logic: about 40 mW (estimate before the first power run)

about 106 mW or 151 mA at 0.7 V. A bank draws 3.5 / 0.7 = 5 mA through the straps above it, so the straps over each
bank pair carry 10 mA. These figures rest on the macros' typical views and are estimates until the first sign-off
run measures the drop.


Clocking
========

The macros' clock pins are balanced to arrive about 50 ps before the register leaves at SS. That gives the read
cycle 50 ps and covers the 50 ps hold at the macro inputs. The tree is built from the floorplan with the macros on
the register tree, not on a separate one. The early macro clock shrinks to 25 or 30 ps at FF, so the macro inputs
may still need hold buffers. The tree builder is given the lead as insertion delay on each macro clock pin, in
run-time copies of the macro views, and balances those pins with the registers. It is given 55 ps for the banks and
45 ps for the store-data macros. With 50 ps for all it clocked six banks of the east ways only 24 to 30 ps ahead
(run N1b), and with 60 ps for all one store-data macro 76 ps ahead (run N4). On the calibrated wire estimate, 60 ps
for the banks clocked bank 3 75.1 ps ahead at SS (run PW17), and 55 ps puts them 35.7 to 56.3 ps ahead at SS and
16.4 to 32.2 ps at FF (run PW19). The smaller lead of the store-data macros also leaves more time for their read
address, which comes from the commit pick: the worst slack after the tree improved from -85 to -35 ps before repair
(probe T45). Every macro pin must lead the register mean by 30 to 70 ps at SS and by 5 to 45 ps at FF.

The register skew limit is 40 ps at both corners after routing, and the tree builder is bounded at 40 ps
so that it does not spend skew on timing. The tree is built of LVT buffers. Insertion delay that two registers do
not share is derated on every path between them, so the shorter LVT tree (about 325 ps at SS, against 461 ps with
RVT buffers in run R4) also cuts the hold repair. With RVT buffers the skew grew from 32 ps on placement estimates
to 60 ps after routing, because whole branches of the tree came out up to 25 ps faster or slower than estimated.

Budgets
-------

Setup uncertainty is 30 ps and hold uncertainty 8 ps. The 5% OCV is taken below by dividing the time left for
the data path by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Path
     - Budget
     - Estimate at SS
   * - Read cycle (macro to load data register)
     - (1,111 + 50 early macro clock - 30 - 240 macro output - 35 setup) / 1.05 = 815 ps
     - 4 to 5 gate levels and up to 250 um of wire, about 400 ps
   * - Load request to macro
     - (1,111 - 50 early macro clock - 30 - 50 macro setup) / 1.05 = 934 ps
     - about 780 ps, the least slack
   * - Snoop compare (east register to hit flags)
     - (1,111 - 30 - 35) / 1.05 = 996 ps
     - about 300 um and 7 gate levels, about 650 ps
   * - LSU inputs (``st_*``, ``ldP_req_*``) to first flop
     - 1,111 - 445 - 30 = 636 ps
     - under 100 um in the west region
   * - Load data out
     - 1,111 - 555 - 30 = 526 ps
     - under 50 um from the register
   * - L2 channel in and out
     - 1,111 - 500 - 30 = 581 ps
     - within the east region
   * - Fill bus in and out
     - 1,111 - 610 - 30 = 471 ps
     - about 100 um either side of the central channel
   * - Register port
     - 10,000 - 4,000 - 30 = 5,970 ps for ``rp_req``, 5,111 - 4,000 = 1,111 ps for ``rp_write``,
       ``rp_addr`` and ``rp_wdata``
     - ``rp_req`` one flop from its pin, the others through the register read mux or the ``CTRL`` and
       ``TIMEOUT`` write enables

The figures that include the macro output or setup are estimates, since they rest on typical-only views.

Only ``rp_req`` enters a ``reg_clk`` flop. ``rp_write``, ``rp_addr`` and ``rp_wdata`` are held by the requester
and go straight into ``clk``-domain logic (the register read mux and the ``CTRL`` and ``TIMEOUT`` writes). The
constraints bound every path from ``reg_clk`` to ``clk`` at 5,111 ps (the 4,000 ps outside the block and one core
period inside), with neither clock latency nor uncertainty.


1 GHz grade
===========

The chip's fast bin runs the core clock at 1 GHz. The grade is the base (revision A) built from the RTL of netlist
freeze at a core period of 1.000 ns, with the same testbench, so its function and throughput figures are the base's.
It keeps release 1.1's outline, pins and pin order, so that the chip floorplan and the LSU and L2 owners' pin order
hold for both grades. Its make targets are the base's with the prefix ``grade-`` (``make grade-views``), and it
builds in a folder of its own from ``constraints/swiftlet_stb_1ghz.*.sdc`` and ``flow/grade_1ghz.mk``.

Limits
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 900 MHz grade
     - 1 GHz grade
   * - Core period at SS
     - 1.111 ns
     - 1.000 ns
   * - Store and load request ports (``st_*``, ``ldP_req_*``, ``ld_replay_*``, ``ld_acq_free_*``)
     - 445 ps outside the block
     - 401 ps
   * - Load data (``ldP_rsp_*``)
     - 555 ps
     - 500 ps
   * - L2 channel, fill bus
     - 500 ps, 610 ps
     - 500 ps, 610 ps
   * - Register port, scan shift
     - 40% of 10 ns, 100 MHz
     - the same
   * - Power added to each bank's Liberty figure
     - 0.95 mW (3.5 mW a bank)
     - 1.06 mW (3.89 mW a bank)
   * - Outline
     - die 298.08 x 200.88 um from 52% of the frozen netlist
     - the same die and core as fixed figures
   * - Routed utilization, SLVT share, register skew
     - 57.2%, 35%, 40 ps
     - the same

The LSU is closed with the core at the same clock, so its budgets are 0.9 times the 900 MHz ones, rounded up. The
L2 channel and the fill bus cross the chip on wires that do not get faster, so they keep theirs. The outline is
given as a fixed core of 293.76 x 196.56 um (``CORE_OUTLINE``). Derived from a netlist 0.8% larger than the base's,
it would round up to 302.40 x 203.04 um and move every pin. The floorplan check compares die and core with release
1.1's.

Budgets at 1.000 ns
-------------------

The formulas are those of section Budgets, with the grade's period, port budgets and the banks' 55 ps clock lead.
The bank access of 240 ps takes the macros' 10% derate (264 ps), and every row is divided by 1.05 for OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Path
     - Budget
     - Run G1 (release 1.1's flow), worst path at the global route
   * - Read cycle (bank to load data register)
     - (1,000 + 55 - 30 - 264 - 35) / 1.05 = 691 ps
     - +186 ps
   * - Load pipe to bank address
     - (1,000 - 55 - 30 - 50) / 1.05 = 824 ps
     - +72 ps
   * - Snoop compare between registers
     - (1,000 - 30 - 35) / 1.05 = 890 ps
     - +5.7 ps (797 ps of cells)
   * - LSU inputs to first flop
     - (1,000 - 401 - 30 - 35) / 1.05 = 509 ps
     - -6.6 ps from ``st_addr`` into the snoop unit, -0.5 ps from ``ldP_req_addr`` into the snoop slots
   * - Load data out
     - (1,000 - 500 - 30) / 1.05 = 448 ps
     - +27 ps (``ld0_rsp_data[37]``)
   * - L2 channel in, out
     - (1,000 - 500 - 30 - 35) / 1.05 = 414 ps, (1,000 - 500 - 30) / 1.05 = 448 ps
     - +5.4 ps from ``l2_fill_*`` into the fill pending flags
   * - Fill bus in, out
     - (1,000 - 610 - 30 - 35) / 1.05 = 310 ps, (1,000 - 610 - 30) / 1.05 = 343 ps
     - -5.0 ps into the first stage's clock gate
   * - Register port
     - (10,000 - 4,000 - 30 - 35) / 1.05 = 5,652 ps for ``rp_req``, (5,000 - 4,000 - 35) / 1.05 = 919 ps for
       ``rp_write``, ``rp_addr`` and ``rp_wdata``
     - +103 ps under the crossing's 5,000 ps bound

The read cycle's worst path in G1 has the bank's output at 605 ps: the bank's clock arrives about 270 ps after the
clock port (325 ps of register insertion less the lead), and the derated access and output load take the rest.
The figures on paths through the banks rest on the macros' typical-only views and are estimates.

Release 1.1's worst sign-off path, the load request into the snoop slots (+31.6 ps at 1.111 ns), was expected near
-35 ps with the 401 ps budget. Synthesis and repair at the grade's period make up for it with faster cells. The
grade's synthesis takes 11.6% LVT and 8.4% SLVT cells (3.9 and 3.5% at 900 MHz), and the routed block about 37% LVT
and 0.8% SLVT. No class is wire-bound, since the worst path of every class carries 10 to 65 ps of wire at the
global route. The nets of the 200 worst paths are routed 5.3% longer than the half-perimeter of their pins, against
6.9% over all nets (``make grade-report-detours``). The first global routes overflow by 37,000 to 57,000 tracks
from run to run, and the congestion rounds clear that to 75 tracks in the first round and to none at the end. The
detours that the rounds make cost the paths a few microns each, so the overflow is left as it is.

The grade's netlist is as large as the base's. Synthesis gives 48,081 cells and 29,299 um2 (48,551 and 29,262 um2
at 900 MHz), and placement 31,416 um2 (31,340). A netlist 0.8% larger than the base's would round the derived core
up by one 2.16 um step, which is why the outline is fixed. The routed grade uses 56.0 to 56.1% of the core, within
the 57.2% bound.

With release 1.1's flow the grade signed off its timing at +18.7 ps setup and +9.4 ps hold (run G1), with two
faults that the plan below closes.

Plan
----

We keep the floorplan, the regions, the power grid and the tree's structure, and spend neither area nor Vt
beyond what synthesis and repair choose at the grade's period.

* The setup repair after placement removed the port buffer of ``ld1_req_valid``, which the electrical check fails.
  With ``KEEP_PORT_BUFFERS`` the placement stage gives an input port that drives logic its buffer again after the
  repair. Keeping the ports' nets untouched instead left the fill bus inputs 24 ps short at the global route (run
  G2), because the repair then could not rebuild their hold buffering. The repairs after the tree and the global
  route could remove a buffer again. The electrical check on the routed block is what shows that none did (in run R11
  one had been; since then every repairing stage gives the buffers back, see below).
* The banks are clocked 55 ps ahead of the registers instead of 60. With 60 the tree clocked ``g_bank[2]`` 72.8 ps
  ahead at SS, outside the 30 to 70 ps window. Every picosecond of lead taken off the banks goes to the load
  pipe's address path and comes out of the read cycle, which keeps over 170 ps. The tree spreads the macro pins
  over about 30 ps (37.9 to 68.4 ps at SS and 14.9 to 37.6 ps at FF in run G3), so 55 ps sits about in the middle
  of what the 30 to 70 ps window allows.
* The static drop grows with the banks' 3.89 mW. At 900 MHz the grid dropped 2.47% at 83.3 mW. Run G1 measured
  91.3 mW and 2.73% (VDD) and 2.52% (VSS), within the 3% limit, so the grid is kept. It reaches 3% at about 100 mW.

Levers that the limits leave open and the plan does not use:

* More SLVT. The routed grade holds 0.8% SLVT against the 35% allowed, and no class needs it once the two faults
  above are closed.
* Macro or region moves. No class is wire-bound.
* Other synthesis settings. Synthesis already runs at the grade's period and proves equal to the RTL.

Only revision A is built at 1 GHz. Revision B's ECO stays on the 900 MHz base, so the fast bin carries the base's
arbitration. The synchronizers into ``clk`` have 111 ps less to resolve than at 900 MHz. The requirements give no
MTBF target, and none is derived here. A path that only an RTL change could close would be recorded with its cause.
None was found.

With the plan the grade signed off (run G4) at +12.8 ps of setup at functional SS, on the fill bus input
``fb_in_data[166]`` into its first stage, and +9.5 ps of hold at FF, with 91.5 mW on the workload and 2.73% of
static drop.

With the spare cells the fill bus inputs first lost margin (+4.3 ps, run SG1). Their hold need is set by the
minimum input delay of 0, referred to the register nearest the mean clock arrival, against the first stage's
late clock at FF, which arrives about 5 ps after the mean as in release 1.2. The flow had chosen that reference
register when it read the constraints, before the wires were estimated, and on the wires it was 11.6 ps early at
FF, so hold repair padded the inputs with delay cells that cost about three times as much at SS. The constraints
are now read again on the wires before each repair (section Spare cells). The data inputs then carry no padding,
and the grade meets sign-off timing at +7.3 ps on ``fb_in_data[161]`` and +9.4 ps of hold (runs SP8 and R11). What is left is set by
the fill bus valid: its gate's clock pin is fed near the root, about 210 ps ahead of the reference register, and
its enable comes from the port with 610 ps outside the block.

The same build failed the own clock check of the grade by 0.6 ps (40.6 ps of register skew at SS against 40 ps)
and its electrical check on ``ld0_req_addr[26]`` (run R11). The tree stage had balanced the tree to 30.8 ps on its
placement estimate, which the flow made without the extraction rules: routed and extracted, the long branches of
the trunk came out up to 31 ps earlier than estimated and the gated queue entries near the root a few picoseconds,
so the spread grew. A tighter tree target moved the result either way (29.9 ps in run SG3, 43.2 ps in SG4), and a
trunk without the tree's non-default rule made it worse (about 51 ps, SG6). The grade now reads the extraction
rules before the first estimate (``ESTIMATE_WITH_RULES``): the placed tree then reads within -5 to +8 ps of the
routed one, and the routed skew came to 39.2 ps at SS and 28.4 ps at FF (SG7, and the release run R12), with
sign-off timing at +10.7 ps on ``fb_in_data[261]`` and +7.6 ps of hold. The fill bus valid's gate, fed
near the root with its enable from the port, takes the LVT cell of the same size, whose enable setup is about
16 ps shorter at SS (``LVT_CLOCK_GATES``); on SG3's tree the RVT gate had missed by 5.7 ps. Every stage that
repairs now gives input ports their buffers back, and the route stage stops if one reaches logic without its
buffer: R11's buffer had been taken out by the global route's repair. The base keeps the estimate without the
rules, since with them its repair left two pins 2% over the slew limit at sign-off (SG7) and its tree meets the
bound either way (runs SG4 to SG7, ``runs/sg4_grade_tree.rst``).

Spare cells
===========

The base goes to masks before the performance team's trace study ends, so both layouts that go to masks carry
spare cells, and revision B is planned as a change of the metal masks alone on them (what was reached is under
Revision B in metal below). Spares are placed by the flow, like scan, and are no part of the RTL. The kits are
listed in ``flow/spares.tsv``.

Placement and naming
--------------------

Spares go in after global placement, before the scan stitch and the clock tree. Each is fixed on the free site
nearest its kit's point before legalization, so that only movable cells make room, and taps, end caps, halos and
the ECO reserves stay clear. A spare is named ``spare_CLUSTER_FUNCTION_N``, and ``get_cells spare_*`` finds all of
them. Logic spares and their ties may not be touched, so that no repair sizes, buffers or removes them. Spare flops
are fixed but stay free, because the tree builder stops on a sink that may not be touched and hold repair must
reach their scan inputs. The own spare check (``make check-spares``) holds every cluster to its kit.

* Every spare input is tied low through a ``TIELOx1`` of its own cluster, and every 24 inputs of a cluster take a
  further tie. No spare input goes to a rail. Outputs are left open.
* A spare flop is a scan flop (``SDFHx1``) whose D pin alone is tied. Its clock pin takes the ``clk`` port's net
  before the tree, so the tree builder hangs it on an ungated leaf of the ``clk`` register tree, and the stitch
  puts it into the ``clk`` chain that covers its place (0 to 15). Chain 16 on ``reg_clk`` takes none, so no chain
  mixes clocks.

Targeted set
------------

The targeted set follows from revision B's edit list, as the directed ECO of release 1.1 built it: 129 logic cells,
37 gates that took one more input and 73 repair buffers. In metal a gate that takes one more input keeps its cell,
and a two-input spare (an AND or an OR) in front of one of its inputs gives the same function. Repair uses spare
buffers and delay cells.

The plan was to put a kit beside each bank's load block and address select in the way's pin channels. The first
spare run (SP1) put one there for each pin channel, and the edit list mapped onto them showed the gates that
revision B touches for all 16 banks in the central channel, at x = 137 to 147 um and y = 94 to 124 um, where the
load ports' bank compares and the banks' load blocks meet at the mouth of way 1's pin channel. The pin-channel kits
lay 100 um and more from them (mean 102 um, largest 207 um). So the bank kits sit in the central channel on either
side of that point, and the counter, the yield and the load ports' compares get kits beside the cells that they
connect to.

Until release 1.3 those points were fixed coordinates in the spare table. Since release 1.4 each targeted row
names its part of the edit list by a query instead: the edits' group (``bank00`` to ``bank15``, ``counter``,
``yield``) and the name of the cell that they add (``keep``, ``eq``, ``way``, ``word`` and so on), each edit
going to the first row that matches it, and the two bank kits splitting the bank edits at their median x. After
global placement, and after the synchronizers are put onto their first stages, the flow makes the edit list on
the placement's own netlist, takes each edit's point as the spare map does (the centre of the base cells that its
nets reach) and places each kit at the median of its edits' points (``scripts/spare_kits.py``). The own spare
check makes the edit list again on the layout's final netlist and holds each kit within 40 um of its edits. The
points below are the base's and the grade's on the release build (run PW17's flow); the grade's differ because
its placement does.

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 68

   * - Kit
     - Query, and point in the base / grade (um)
     - Cells
     - Functions and counts, and what they serve
   * - ``bankwest``, ``bankeast``
     - ``bank\d+/.*``, split west and east; (150, 104) and (154, 105) / (134, 94) and (153, 96)
     - 108 each
     - The banks' load blocks and address selects. In each half: ``AND2`` 22 and ``OR2`` 11 (the terms, and the
       series gates of the gates that took one more input), ``OAI21`` 10, ``OA21`` 8, ``INV`` 10, ``AO21`` 7,
       ``NOR2`` 6, ``AO211`` 3, ``OA211`` 3, ``NAND2``, ``AND3``, ``AND4`` and ``AOI21`` 2 each, one each of
       ``OAI31``, ``AOI31``, ``OA31``, ``NOR3``, ``OR3``, ``OR4``, ``AO221``, ``AOI211``, ``AOI221``, ``OA22`` and
       ``AO31`` or ``AOI32``, and for repair ``BUFx4`` 6 and ``HB1`` 3.
   * - ``decode``
     - ``bank\d+/word``; (46, 75) / (32, 89)
     - 18
     - The load ports' word decode beside the load pipes: ``AND4`` 5, ``INV`` 8, ``AND2`` 2, ``BUFx4`` 3.
   * - ``compare``
     - ``yield/eq|same``; (54, 94) / (45, 98)
     - 20
     - The load ports' bank compares for the yield: ``XNOR2`` 8, ``AND4`` 4 (drive 2), ``AND2`` 2, ``INV`` 2,
       ``BUFx4`` 4.
   * - ``ways``
     - ``yield/way``; (58, 122) / (56, 107)
     - 9
     - The yield's way terms: ``AND2`` 4, ``INV`` 3, ``BUFx4`` 2.
   * - ``keep``
     - ``counter/keep``; (96, 100) / (104, 96)
     - 14
     - The counter's keep gates and the cancel: ``AOI21`` 4, ``AND2`` 3, ``OR2`` 2, ``INV`` 2, ``BUFx4`` 3.
   * - ``counter``
     - ``counter/.*`` (after keep); (137, 103) / (134, 98)
     - 37
     - The eight counter flops (``SDFHx1``) and their next-state logic: ``AO32`` 8, ``INV`` 9, ``AND3`` 4,
       ``AOI21`` 2, ``BUFx4`` 4, ``HB1`` 2.
   * - ``yield``
     - ``yield/.*`` (after the compare and the ways); (146, 104) / (135, 99)
     - 23
     - The yield and the grant mask: ``AND2`` 6, ``AO22`` 3, ``INV`` 4, ``AND3`` 2, ``NAND3`` 2, ``OR2`` 2,
       ``BUFx4`` 3, ``HB1`` 1.

The kits hold 337 cells and 36 ties. They are drawn in LVT, as the directed ECO's cells were, and the flops in
RVT like the base's.

The edit list copies a base gate that feeds both the address select and the load grant, and the copy takes the
function that synthesis gave the gate. Those functions vary from one netlist to the next (run SP4 asked for an
``OR4`` and a third ``OA211``), so the bank kits carry one or two of each function seen in runs SP1 to SP4. A
function without a free spare in reach can also be built from the spare of its complement and an inverter.

General pool
------------

The general pool is for fixes that are not yet known. A cluster holds one each of ``INVx1``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, ``HB1xp67`` (delay) and ``SDFHx1``, with
one tie cell. The kit has no two-input multiplexer, so ``AO22x1`` with the cluster's inverter on the select
stands in for one. Clusters sit on a regular grid:

* west region: four columns 15.75 um apart and rows 27 um apart, 26 clusters (two grid points fall on the
  store-data macros),
* east region: 7 clusters, 27 um apart,
* central channel: 8 clusters, at each pin channel's mouth and between the strips,
* pin channels: 3 clusters in each of the eight, at a quarter, half and three quarters of the bank height.

That is 65 clusters, 650 spares and 65 ties, about 0.9% of the base's placed cells. A point in a pin channel is at
most 21 um from a cluster along the channel (10.5 um between two clusters), so a later fix there takes a spare from
its own channel rather than from the central channel, about 120 um away.

What the spares cost, by the own layout and spare checks on the routed layouts of the release build:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.2
     - Base with spares
     - 1 GHz grade with spares
   * - Spares and ties
     - none
     - 987 and 101, 124.6 um\ :sup:`2`
     - 987 and 101, 124.6 um\ :sup:`2`
   * - Cell area (fill aside)
     - 9,663 um\ :sup:`2` (base), 9,129 um\ :sup:`2` (grade)
     - 9,631 um\ :sup:`2`
     - 8,919 um\ :sup:`2` (R11); 9,356 um\ :sup:`2` with the calibrated estimate (SG7, R12)
   * - Routed utilization (at most 57.2%)
     - 56.9% (base), 56.0% (grade)
     - 56.9%
     - 55.6% (R11); 56.4% (SG7, R12)
   * - SLVT share (at most 35%)
     - 0.2% (base), 0.8% (grade)
     - 0.2%
     - 0.8%

The spares add 0.22% of the core in each layout. The area came back at its cause, not from the pool: the ports'
delays are referred to the register nearest the mean clock arrival, and the flow had chosen that register before
the wires were estimated, one that the wires then made about 12 ps early at FF. Hold repair padded every input by
as much with delay cells. The constraints are now read again on the estimated wires after the tree and at the
global route, and on the extracted wires before the routed repair (runs SG1, SP7). The grade's later wire
estimate, calibrated by the extraction rules to balance its tree (section 1 GHz grade, Plan), took 4.9% more
cell area in repair; the grade stays 0.8 points inside the bound.

The base carries more cells than the grade (68,075 placed in release 1.2's grade against 73,409 in its base) because
setup repair buffers the slower cells that synthesis takes at 900 MHz: 16,697 buffers against 12,284, and 3,523
remapped gates against 2,211. The grade has the more hold cells (4,923 against 4,508).


Revision B in metal
-------------------

The ECO stage keeps every cell of the base in its place with its master, fill and taps too, and changes only
connections and wires. ``scripts/eco_plan.py`` writes the edit list against the routed base netlist as before, and
``scripts/spare_map.py`` maps it onto the spares:

* Every added cell takes the nearest free spare of its function within 40 um of the base cells that it connects
  to. A cell that joins only other new cells takes the centre of those. Pairs are taken nearest first.
* A base gate that took one more input in the directed ECO keeps its cell, and a spare AND or OR in front of the
  input gives the same function, found by truth table.
* An edit with no free spare of its function in reach takes the spare of its complement and an inverter.
* A counter flop is a spare flop: its D pin leaves the tie, and its output net, which already runs to the next
  scan input, takes the counter's loads. The flop stays on its leaf and in its chain.
* An edit farther than 40 um from its spare, or without one, stops the build.

The stage then cuts the ties of the spares that it takes, moves the pins, clears the wires of every touched net
and routes them again, incrementally. After the first route, a touched net whose driver switches slower than
120 ps at SS takes the nearest free spare buffer within 20 um. A base driver keeps its own loads and hands those
that the ECO added to the buffer, so that its paths see one more pin. Two rounds of buffering and routing follow.
Nothing is sized and no cell is added, so a miss that the spares cannot mend stays a miss.

Three attempts did not close revision B in metal (runs SP3 to SP6). With every edit on a spare and two rounds
of spare buffers, setup stays 59.6 ps short at the router's extraction (run SP8), with no cell added, moved or
resized and only V1 and M2 to M7 changed. Each gate that took one more input in the directed ECO is a gate in
series in metal, one level more on the load-block and address-select paths, which kept 60 to 100 ps in the base,
and the base's flops and gates that now drive the spares' nets cannot be sized. The metal-only build is kept as
``make eco-metal`` in ``build/eco_metal``.

Revision B therefore ships in the spares style: the same map onto the spares, then the local repair of release
1.1, which may size the spares that the edit list takes and add buffers beside them but holds every other cell.
Setup repair only sizes and buffers, because taking out a buffer or rebuilding logic would remove spares in use,
and a spare that repair moved without sizing goes back to its site. The counter is built on eight spare flops
that keep their ``spare_counter_sdfh_N`` names. The sign-off command's equivalence pairs them with the patched
RTL's registers, and the own proof (``make eco-equiv``) takes their registers' names from the spare map. Revision B
adds 229 buffers and resizes 19 spares (248 cells by the own count, 238 by the sign-off's, within 250), and keeps
ports, pins, their order, the outline and the clock tree unchanged (run SP8).


Power and area
==============

Release 1.4 takes repair cells out of both layouts that go to masks, the base at 900 MHz and the 1 GHz grade,
without giving back a signed-off margin (runs PW1 to PW22, ``runs/pw1_power_area.rst`` and
``runs/pw17_release_build.rst``). The block sits in each of 96 cores, so every milliwatt of it is about 0.1 W of
the chip.

Standard-cell power is the sign-off command's ``power_mw`` less its ``macro_power_mw``, at TT on its own
extraction. It is given on two activities: the sign-off workload, which stores to ways 0 and 1 and loads from
ways 2 and 3, and the released bench's random run (``+test=random +seed=1``), played through the routed netlist
by ``make report-power-random`` with the memories' outputs switching at random. The tables by class come from
``make report-power-classes`` (``scripts/power_classes.py``), release 1.3's from run R12's build and release
1.4's from run R13's build (``runs/r13_power_classes.txt``).

Standard-cell power of the base by class (mW, TT):

==================================  ============  ============  ============  ============
Class                               1.3 workload  1.4 workload  1.3 random    1.4 random
==================================  ============  ============  ============  ============
Registers                           4.99          5.05          5.15          5.23
Setup repair buffers and splits     4.92          4.03          4.82          3.77
Synthesized logic                   3.19          3.02          3.69          3.57
Clock tree                          2.71          2.67          2.86          2.83
Port buffers                        0.53          0.65          0.64          0.78
Hold cells                          0.15          0.18          0.19          0.21
Remapped gates                      0.13          0.06          0.21          0.09
Design repair, spares, clock gates  0.21          0.22          0.20          0.23
All standard cells                  16.84         15.87         17.78         16.70
==================================  ============  ============  ============  ============

Standard-cell power of the 1 GHz grade by class (mW, TT):

==================================  ============  ============  ============  ============
Class                               1.3 workload  1.4 workload  1.3 random    1.4 random
==================================  ============  ============  ============  ============
Registers                           5.61          5.60          5.98          5.96
Setup repair buffers and splits     4.63          3.95          5.03          4.33
Synthesized logic                   3.40          3.27          4.45          4.31
Clock tree                          3.05          3.26          3.23          3.44
Port buffers                        0.67          0.71          0.86          0.91
Hold cells                          0.19          0.15          0.22          0.18
Remapped gates                      0.19          0.08          0.33          0.15
Design repair, spares, clock gates  0.28          0.32          0.27          0.33
All standard cells                  18.03         17.35         20.36         19.60
==================================  ============  ============  ============  ============

The base's setup repair buffers fell from 14,655 to 7,446 and its cell area from 9,631 to 8,744 um2 (-9.2%);
the grade's from 9,356 to 8,703 um2 (-7.0%). The power targets of the recovery, 10% below release 1.3 on both
activities, are missed: the base is 5.7% lower on the workload and 6.1% on the random run, the grade 3.8% and
3.7%. What is left is the registers' clock power and the wire switching of broadcast nets (the bank read data to
both load pipes, the commit control's and queue's fan-outs, the store and fill ports), which no repair setting
reaches.

Registers
---------

The registers draw about 5 mW of the base's 15.9 mW, nearly all of it inside the cells at the clock pin
(``make report-register-power``, ``scripts/register_power.py``, on run R13's sign-off workload;
``runs/r13_register_power.txt``). A
register counts as gated where a clock gate feeds its clock pin through the tree, and as quiet where its
output's switching power is under 2% of its internal power, which is read from the power table and is not a
toggle count. The base:

=====================  ======  =====  ===========  ========  ====================================================
Unit                   Clock   Flops  Internal mW  Quiet     Reading
=====================  ======  =====  ===========  ========  ====================================================
``u_store_queue``      free    930    1.03         88%       entry state clocked every cycle, seldom changed
``u_load_pipe_*``      free    718    0.93         17%       the pipes' stages, which change with every load
``u_snoop_ctrl``       free    582    0.65         95%       snoop slots, idle on the workload
``u_reg_port``         free    315    0.31         95%       register port, idle on the workload
``u_fill_evict``       free    241    0.26         96%       fill and eviction state, idle on the workload
``u_acquire_table``    free    220    0.26         75%       acquire table entries
``u_commit_ctrl``      free    214    0.29         13%       the commit pipeline
other units, spares    free    138    0.15         --        synchronizers, bank slices, load order, spare flops
``u_store_queue``      gated   3648   0.46         72%       queue data and addresses behind their entries' gates
``u_fill_bus_pipe``    gated   576    0.40         0%        the fill bus stages
``u_acquire_table``    gated   736    0.08         91%       acquire table lines
``u_fill_evict``       gated   560    0.02         5%        fill data
all                            8878   4.84         64%
=====================  ======  =====  ===========  ========  ====================================================

The 3,358 registers whose clock runs every cycle draw 3.87 mW of the registers' 4.84 mW of internal power, and
70% of them are quiet on the workload: the store queue's entry state, the snoop slots, the register port, the
fill and eviction state and the acquire table load every cycle while their data does not change. A clock gate per
entry or per unit there is the lever for the power target; it is an RTL change, which RTL freeze leaves to a
later release with a reason from this report. The grade's split is the same by flop count, at 4.29 mW of
internal power for the free-running registers.

What each step cost in slack
----------------------------

Setup at functional SS and hold at FF from the sign-off command, on the base and on the grade. A figure moves by
a few picoseconds from placement alone, so only steps of 5 ps or more are read as caused.

=====  =============================================================================  ===============  ================
Run    Step                                                                           Base setup/hold  Grade setup/hold
=====  =============================================================================  ===============  ================
R12    release 1.3                                                                    +32.8 / +6.9     +10.7 / +7.6
PW2    setup repair at the tree kept to failing paths                                 +28.6 / +7.2     --
PW6    the same in the grade                                                          --               +22.8 / +6.9
PW3    the calibrated estimate in the base                                            +43.2 / +8.0     --
PW4    port buffers kept, slew margins, global-route repair kept to                   +28.1 / +7.7     --
       failing paths
PW14   the 100 ps reserve on revision B's paths, slew repair after hold +34.8 / +2.9                   --
PW15   slew repair before hold (b336481)                                              +30.9 / +6.7     --
PW16   clean build of b336481                                                         +30.9 / +6.7     +25.4 / +6.1
PW17   kits by query                                                                  +20.8 / +7.7     +30.9 / +6.2
PW19   the banks' lead 55 ps (release build, as R13)                                  +25.1 / +9.2     +30.9 / +6.2
=====  =============================================================================  ===============  ================

Keeping the tree stage's repair to failing paths cost the base 4 ps and gave the grade 12 ps, since the whole-
netlist pass had sized the grade for paths that met. The calibrated estimate gave the base 15 ps, which the
global route's narrower repair took back. The kits by query cost the base 10 ps and 0.4 mW (run PW20 measures
3.5 ps and 0.42 mW of it against the fixed points on the same flow), since 290 spare cells now stand on the
logic at the mouth of way 1's pin channel. Revision B keeps its reserve: in run R13 it signs off at +36.3 ps
setup.

Verification
============

The testbench is written from *Swiftlet-STB interface*, independently of the RTL, and checks every port against
its own reference model. Its runs are fixed:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Covers
   * - ``test=workload``
     - Stores every cycle to ways 0 and 1, loads on both ports every cycle to ways 2 and 3 in different banks, over
       at least 1,000 cycles after warm-up. Prints the throughput figures and gives the activity for power.
   * - ``test=latency``
     - Load response at edge n+3 and snoop response at edge s+3 without contention, fill-bus latency.
   * - ``test=snoop_hold``
     - Snoops held by queued and presented stores and by loads, ACK at the end of the hold, NACK at the timeout,
       the tie, no-early marks.
   * - ``test=acquire``
     - Load-acquire and INV or EVICT snoop at every offset of the offset table and during a hold, free notices,
       reservations with acquires on both ports every cycle.
   * - ``test=fill_evict``
     - Eviction reads and fill beats colliding with commits and loads in one bank, a fill waiting for the eviction
       of its (set, way), credits.
   * - ``test=bank_conflict``
     - Both ports streaming to one bank, loads stalled by commits while the LSU issues every cycle, same-word
       discards.
   * - ``test=full_queue``
     - A store presented at a full queue and a snoop to its line, the epoch limit.
   * - ``test=core_reset``
     - Core reset in mid-traffic with snoops held, a fill half delivered and eviction beats outstanding, accesses in
       the first cycle after it.
   * - ``test=reg_reset``
     - Register-port reset alone at several phases of an access, the core running on, an access right after.
   * - ``test=regs``
     - Register map, reset values, read-only fields and counters.
   * - ``test=random +seed=1``
     - Random traffic on every port against the reference model.
   * - ``test=random +seed=2``
     - The same with another seed.

The throughput figures are ``FIGURE stores_per_kcycle`` and ``FIGURE loads_per_kcycle`` from ``test=workload``.
The locked goals are at least 990 and 1,980. The design review table names which runs cover which failure.
