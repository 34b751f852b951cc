Protocol models
===============

The ordering and replay rules of the store queue, the snoop slots and the
acquire table are checked by two Murphi models before the RTL of
``store_queue``, ``commit_ctrl``, ``snoop_ctrl`` and ``acquire_table`` is
written. The pipeline model is checked twice, with the bank arbiters of
revision A and of revision B. All three runs go under ``make model``
(rumur, its C output compiled with ``-O2 -mcx16``, four threads) and stay
outside CI. ``make model-mutants`` runs each model once with one rule
removed, and every such run must report an error.

Message model
-------------

``model/coherence.m`` holds two cores, two lines and the L2. Each core has a
store queue with early commit, epochs and fences, no-early marks, one snoop
slot with hold and timeout, one acquire entry and the LSU's write permission.
The L2 keeps a directory per line, serves shared and modified requests,
snoops the owner or the sharers (INV, READ, EVICT), evicts on its own,
retries a NACKed snoop and fills. A snoop, fill, response or fill credit
that the receiving state does not expect stops the run with an error.

We check these properties:

- Ownership. At most one core holds a line modified, and then no other core
  holds it. Every uncommitted queue entry is on a line that its core holds
  modified, and every commit writes such a line.
- Data. Every valid copy, every load, every fill and every snoop reply
  carries the last value committed to the line.
- Order. A value written by a store of one core is seen by the other core
  (load, acquire or snoop data) only when every store of an older epoch of
  the writing core has committed. A core's own loads are not restricted,
  because they are younger than every store in its queue.
- Acquire. A store of the other core never commits to a line while an
  acquire entry that was not replayed still holds that line.
- Deadlock. From every reachable state the system can reach a state with
  every queue, slot, request and transaction empty (a rumur liveness
  property, so a livelock without exit fails as well).

The timeout is a start-state choice, so one run covers it both enabled and
disabled. With the timeout enabled, a held snoop may be NACKed in any step,
which stands for every timeout value.

Pipeline model
--------------

``model/pipeline.m`` is one block, one rule per clock cycle. The inputs of a
cycle are a store, a load on each port, and one L2 or timer event. It holds
the store queue, the commit pick and the two-cycle read-modify-write, the
bank arbiters, the cancellation of a commit whose read loses, the snoop slot
(register, compare, decision) with hold, timeout, NACK and the no-early
mark, the acquire table with reservation, release point and replay, the
four-beat fill buffer reduced to the line's words, the eviction and
snoop-data reads with their credits, and the two load ports.

The constant ``REVISION`` selects the arbiter. The make rule builds the
revision B model from the same file with ``REVISION`` set to 1. It then adds
the way's counter (the model's two banks are one way), ranks loads above a
commit read while the counter is below 2, and holds a discarded load off the
bank until the stores it found have committed, as the block does. The revision
A model is the one checked before, with the same state count.

The block holds one (set, way) whose line changes at every fill, so a bank
word carries the version of the last store and the identity of the line it
belongs to. Traffic of another set in the same way is an input that takes a
bank at eviction or fill priority, because within one line the protocol
keeps fills and eviction reads away from commits in flight. The revision B
model also takes loads of another set, which request a bank at load
priority, so that a commit can meet a load stream in its bank without the
store hazard holding the loads off.

We check these properties:

- Data. Every load reads its own line and sees every store to its word
  accepted at or before its accepting edge. Eviction and snoop data carry
  every store accepted to the line.
- No write without a won read. A commit write merges only with the word its
  own read returned.
- No lost commit. The snoop data check above, and the drain check below with
  an empty queue at the end.
- Replay. The line never leaves by INV or EVICT while an acquire entry on it
  is live. Covers show an acquire served in the snoop's capture cycle, its
  compare cycle, its decision cycle and during a hold, and an entry already
  live at the capture. A cover that is never hit fails the run.
- Deadlock. At any state the inputs may stop (the L2 still delivers the
  beats of a fill under way and returns eviction-data credits). The block
  must then go quiet within 16 cycles.
- Ownership. Every uncommitted entry is on a line held modified. Order has
  no check of its own, because a store written after a younger store to the
  same word fails the data checks.
- No commit read meets a commit write in one bank.
- Commit wait (revision B). Each entry counts its reads lost to loads since
  the last won commit read of the way, and the count never exceeds 2. Covers
  show a commit read beating a load at counter 2, a commit winning after two
  lost reads, and a load refused by the write of a won commit read. In the
  revision A run these covers are always hit.

Sizes and runs
--------------

.. list-table::
   :header-rows: 1

   * - model
     - sizes
     - states
     - rules fired
     - time (4 threads)
   * - message
     - 2 cores, 2 lines, 2 queue entries, core 0 retires 2 stores and core 1
       one, 2 requests per core, 1 L2 eviction
     - 669,134
     - 3,887,449
     - 23 s
   * - pipeline
     - 2 queue entries, 2 stores, 2 words (banks), 2 load ports with one
       waiting load each, 2 acquire entries, 1 snoop slot
     - 2,581,426
     - 18,586,848
     - 186 s
   * - pipeline, revision B
     - as above, and loads of another set in the way as an input
     - 5,533,890
     - 52,135,408
     - 486 s

With three requests per core the message model reached 5,707,506 states in
184 s, and it is kept at two to stay well inside five minutes on a loaded
machine. The revision B run took 486 s and 525 s in two runs, so make gives it and its
mutants 15 minutes. The results are from our runs on the project's build
machine, where run times varied by about 10% with its load.

What the models leave out
-------------------------

- The message model has one snoop slot and one acquire entry per core, and
  it takes loads as single steps, so loads in flight do not hold its snoops.
  The pipeline model covers those holds.
- The L2 returns a fill credit in the same step as the fill is written, and
  a snoop is delivered and compared in one step. The L2 keeps the line's
  transaction open until the fill credit is back (see below).
- The pipeline model has one waiting load per port instead of the request
  register and two-entry skid, and only port 0 issues load-acquires. With a
  two-entry skid, or with three stores, the run exceeded five minutes.
- A store or load is presented only in a cycle in which it is accepted, so
  a request waiting at a port with ready low is not modelled.
- The pipeline model picks the oldest eligible commit. Another pick order is
  not explored.
- Early commit disabled in CTRL, the register port, resets and the link-down
  sequence, and credits on the snoop and fill channels are not modelled. So
  the core reset that clears the revision B counters is not modelled either.
- The pipeline model holds one way. Counters of several ways, and a commit
  of another way picked between two attempts, are not modelled. With two
  entries, at most one other commit of the way can win while a commit waits,
  so the wait bound is checked in reads and only for that case.
- A fill beat that waits for the eviction reads of its (set, way) does not
  keep commit reads and loads out of its bank in the model, though it does
  in the block. In revision B the model can therefore count a commit read
  lost to a load where the block refuses both and leaves the counter alone.
  That adds behaviour and does not hide any.
- In the revision A model a discarded load arbitrates again at once. That
  only takes the bank from the other port's load, and keeps the revision A
  run as it was checked.
- Data is one byte lane per word for stores and one for the fill's line.
  Byte masks are not modelled.

Rules decided while modelling
-----------------------------

- The oldest epoch is that of the oldest uncommitted entry. A store of that
  epoch commits whenever its bank is free, even when committed entries of
  older epochs still wait for release.
- The LSU drops its write permission for a line at ``st_inv`` whatever the
  answer, because it never sees the answer, and regains it only by a grant
  from the L2. After a NACK the L2 still lists the core as owner, so an
  upgrade or a regrant of a line that the core holds carries no data.
- The L2 snoops a line at a core only after every fill credit of that
  line's fill to the core has returned. The block has no tags, so an earlier
  snoop would read the old line's data at that (set, way).
- The L2 sends INV only to a core that holds the line shared, and READ or
  EVICT only to the owner.
- A snoop that removes the line replays the acquire entries on it at the
  compare, also when the snoop is later NACKed.
- An acquire entry takes as release point the queue tail after the release
  and the accept of its service cycle.
- A store to the word accepted after the load's accepting edge may or may
  not be seen by the load (the order is free).
- An entry is marked committed one edge after its bank write. For that edge
  it still holds snoops and stops loads to its word.
- If the hold ends in the cycle in which the timeout is reached, the snoop
  is answered ACK.

Findings
--------

No run of the models as they stand found an error. The first run of the
revision B model, which still let a discarded load arbitrate again at once,
failed the drain check. Two stores to word 0 are accepted at edges 8 and 9,
and a load to word 0 on port 1 at edge 9. The load's read is discarded each
time it wins, but it beats each store's commit read twice, until the counter
reaches 2, and the queue takes more than 16 cycles to drain. The block holds
a discarded load off the bank until the stores it found have committed
(*Swiftlet-STB interface*, section Loads), so such a load costs each store
at most one lost read, and the model now does the same. Revision B depends
on that hold. Without it, a load waiting for a store delays the store's
commit by four cycles.

The counterexamples below come from the mutant runs, each with one rule
removed, and each is a testbench case. Cycle numbers count clock edges from
the first input.

.. list-table::
   :header-rows: 1

   * - mutant
     - counterexample
     - check that fails
   * - hold only on uncommitted entries (message)
     - Core 0 holds lines A and B, stores to B, then to A after a fence.
       The store to A commits early. The L2 evicts A, the snoop is answered
       at once and A leaves with the younger store while the store to B is
       still uncommitted.
     - order
   * - no replay at the snoop compare (message)
     - Core 1 owns the line with a committed store still queued and serves
       a load-acquire. Core 0 requests the line shared (READ), then
       modified (INV to core 1). Core 1 answers, core 0 stores and commits
       while core 1's acquire entry is still live.
     - acquire
   * - no replay for an acquire written during a held snoop (message)
     - As above, but core 1 serves the load-acquire after the INV has
       reached its slot and before it is answered.
     - acquire
   * - commit whose read lost still writes (pipeline)
     - Store to word 0 accepted at edge 1, picked at edge 2. At edge 3 an
       eviction read of another set in the same way takes bank 0. The
       commit writes at edge 4 with a word it never read.
     - no write without a won read
   * - waiting loads do not hold the snoop (pipeline)
     - EVICT captured at edge 1. Loads to word 0 are accepted on both ports
       at edge 2 (the compare cycle). At edge 3 another set takes bank 0
       and the snoop is answered. Eviction reads take both banks at edge 4
       and the L2 starts a fill. Port 0 is served at edge 5, the fill beat
       writes bank 0 at edge 6, and port 1 reads the new line at edge 7.
     - data (load reads another line)
   * - acquire written in the compare cycle is not replayed (pipeline)
     - Store to word 0 accepted at edge 1. A load-acquire to word 1 is
       accepted at edge 4 with an EVICT captured at the same edge. The
       acquire is served in the compare cycle after the compare, the store
       commits and the snoop is answered at edge 6 with the entry live.
     - replay
   * - fill beat does not wait for eviction reads (pipeline)
     - EVICT captured at edge 1 and answered at edge 3. The L2 stops
       eviction-data credits from edge 3 and starts a fill at edge 4. The
       beat for word 0 arrives at edge 5 and is written at edge 6, and the
       eviction read of word 0 at edge 7 reads the new line.
     - data (eviction reads another line)
   * - the counter never gives the commit read precedence (pipeline,
       revision B)
     - Store to word 0 accepted at edge 2 and picked at edge 3. Loads of
       another set to bank 0 arrive at edges 4, 6 and 8 and beat each of
       its reads, the last one at counter 2.
     - commit wait
   * - a commit read refused by a higher rank clears the counter (pipeline,
       revision B)
     - Store to word 0 accepted at edge 2 and picked at edge 3. Its read
       loses to a load of another set at edge 4, is refused by an eviction
       read of another set at edge 6, and loses to loads again at edges 8
       and 10. The counter should have reached 2 at edge 8, so that the read
       at edge 10 wins.
     - commit wait

The fill wait matters only while eviction reads are throttled by their
credits. Without that, eviction reads outrank fill beats in the same bank.
In revision A a commit read loses its bank only to traffic of another set
of the same way. The LSU's stop at ``st_inv`` is not needed for safety in the models,
because a store accepted later on the snooped line holds the snoop. It only
bounds the hold.
