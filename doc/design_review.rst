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
     - About 150 free sites per way in the way's two pin channels near a register-tree leaf, held by a blockage
       that the ECO script removes.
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
