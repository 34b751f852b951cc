========================
Swiftlet-STB interface
========================

Swiftlet-STB takes retired stores and load requests from the LSU on its west edge, snoops, fills and eviction
credits from the L2 on its east edge, and register accesses on the east edge in their own clock domain. The fetch
fill bus passes through it from north to south. This document states what is seen at every port, cycle by cycle,
and is the reference for the RTL and the testbench.


Conventions
===========

Every port is sampled and driven on the rising edge of its clock. The ``rp_`` ports use ``reg_clk``, every other
port uses ``clk``. Edges are numbered in their own clock.

* A transfer with valid and ready is *accepted at edge n* when both were high as sampled at edge n.
* An output *launched at edge n* changes just after edge n and is sampled by the neighbour at edge n+1. Every
  output comes from a flop, gated only by the reset synchronizer (see Resets).
* A presented store or load (valid high and not yet accepted) stays valid with all its fields unchanged until it
  is accepted. A store or load is *newly presented* at edge n when it is sampled at edge n and was not presented
  at edge n-1.
* Addresses are physical. The line address is ``addr[39:6]``, the set is ``addr[13:6]``, the word is
  ``addr[5:4]``. Bank (w, k) holds word k of every set of way w. The block takes the way from the LSU and the L2
  and compares lines by line address alone.
* A response or notice is one cycle high per event. Data and id fields are defined only while their valid is high.
* An event given at the earliest at an edge happens at that edge unless an earlier event of its kind takes the
  output or the bank, and events queued for one output go one per cycle without gaps.


Ports
=====

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - west, middle
     - 
     - Core clock, 900 MHz, or 1 GHz in the fast grade. Must run during reset.
   * - ``rst_n``
     - 1
     - in
     - west, middle
     - async
     - Core reset, active low. Low for at least 40 ``clk`` periods.
   * - ``reg_clk``
     - 1
     - in
     - east
     - 
     - Register port clock, 100 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - 1
     - in
     - east
     - async
     - Register port reset, active low. Low for at least two ``reg_clk`` periods.
   * - ``scan_en``
     - 1
     - in
     - east
     - 
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - 17
     - in
     - east
     - 
     - Scan chain inputs. Chains 0 to 15 are on ``clk``, chain 16 on ``reg_clk``.
   * - ``scan_out``
     - 17
     - out
     - east
     - 
     - Scan chain outputs. Tied low in the RTL and connected when the chains are stitched.

Store retire and snoop notice
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``st_valid``
     - 1
     - in
     - west
     - ``clk``
     - A retired store is presented.
   * - ``st_ready``
     - 1
     - out
     - west
     - ``clk``
     - The queue takes the presented store at this edge.
   * - ``st_addr``
     - 36
     - in
     - west
     - ``clk``
     - Word address ``[39:4]``.
   * - ``st_way``
     - 2
     - in
     - west
     - ``clk``
     - Way that holds the line.
   * - ``st_mask``
     - 16
     - in
     - west
     - ``clk``
     - Byte enables, bit i for byte i of the word.
   * - ``st_data``
     - 128
     - in
     - west
     - ``clk``
     - Store data, byte i in bits ``[8i+7:8i]``.
   * - ``st_fence``
     - 1
     - in
     - west
     - ``clk``
     - This store starts a new epoch.
   * - ``st_inv_valid``
     - 1
     - out
     - west
     - ``clk``
     - A snoop is in its compare cycle.
   * - ``st_inv_addr``
     - 34
     - out
     - west
     - ``clk``
     - Line address ``[39:6]`` of that snoop.

Load ports
----------

Both ports are identical. P stands for 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``ldP_req_valid``
     - 1
     - in
     - west
     - ``clk``
     - A load is presented.
   * - ``ldP_req_ready``
     - 1
     - out
     - west
     - ``clk``
     - The port takes the presented load at this edge.
   * - ``ldP_req_addr``
     - 36
     - in
     - west
     - ``clk``
     - Word address ``[39:4]``.
   * - ``ldP_req_way``
     - 2
     - in
     - west
     - ``clk``
     - Way that holds the line.
   * - ``ldP_req_acq``
     - 1
     - in
     - west
     - ``clk``
     - The load is a load-acquire.
   * - ``ldP_req_id``
     - 6
     - in
     - west
     - ``clk``
     - Load id, returned with the response.
   * - ``ldP_rsp_valid``
     - 1
     - out
     - west
     - ``clk``
     - Load response.
   * - ``ldP_rsp_id``
     - 6
     - out
     - west
     - ``clk``
     - Id of the answered load.
   * - ``ldP_rsp_acq``
     - 1
     - out
     - west
     - ``clk``
     - The load-acquire took an acquire entry. The LSU waits for its free notice.
   * - ``ldP_rsp_data``
     - 128
     - out
     - west
     - ``clk``
     - The 16-byte word.
   * - ``ld_replay_valid``
     - 1
     - out
     - west
     - ``clk``
     - A load-acquire must be replayed.
   * - ``ld_replay_id``
     - 6
     - out
     - west
     - ``clk``
     - Id of that load-acquire.
   * - ``ld_acq_free_valid``
     - 1
     - out
     - west
     - ``clk``
     - An acquire entry has freed. The load-acquire may retire.
   * - ``ld_acq_free_id``
     - 6
     - out
     - west
     - ``clk``
     - Id of that load-acquire.

The replay and free notices carry no port number. The LSU keeps load ids unique across both ports among loads not
yet answered and load-acquires whose entry has neither freed nor replayed.

L2 channel
----------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``l2_link_up``
     - 1
     - out
     - east
     - ``clk``
     - The core domain is out of reset and the channel is usable.
   * - ``l2_snp_valid``
     - 1
     - in
     - east
     - ``clk``
     - A snoop is sent. Needs one snoop credit.
   * - ``l2_snp_addr``
     - 34
     - in
     - east
     - ``clk``
     - Line address ``[39:6]``.
   * - ``l2_snp_way``
     - 2
     - in
     - east
     - ``clk``
     - Way that holds the line, used for the data reads.
   * - ``l2_snp_type``
     - 2
     - in
     - east
     - ``clk``
     - 0 INV, 1 READ, 2 EVICT, 3 reserved.
   * - ``l2_snp_id``
     - 2
     - in
     - east
     - ``clk``
     - Snoop slot, 0 to 3.
   * - ``l2_snp_credit``
     - 1
     - out
     - east
     - ``clk``
     - One snoop credit returned per cycle high.
   * - ``l2_rsp_valid``
     - 1
     - out
     - east
     - ``clk``
     - Snoop response.
   * - ``l2_rsp_id``
     - 2
     - out
     - east
     - ``clk``
     - Slot of the answered snoop.
   * - ``l2_rsp_nack``
     - 1
     - out
     - east
     - ``clk``
     - 1 NACK, 0 ACK.
   * - ``l2_fill_valid``
     - 1
     - in
     - east
     - ``clk``
     - A fill beat is sent. Needs one fill credit.
   * - ``l2_fill_set``
     - 8
     - in
     - east
     - ``clk``
     - Set of the filled line.
   * - ``l2_fill_way``
     - 2
     - in
     - east
     - ``clk``
     - Way of the filled line.
   * - ``l2_fill_word``
     - 2
     - in
     - east
     - ``clk``
     - Word of this beat.
   * - ``l2_fill_data``
     - 128
     - in
     - east
     - ``clk``
     - Beat data.
   * - ``l2_fill_credit``
     - 1
     - out
     - east
     - ``clk``
     - One fill credit returned per cycle high.
   * - ``l2_evd_valid``
     - 1
     - out
     - east
     - ``clk``
     - An eviction or snoop data beat.
   * - ``l2_evd_id``
     - 2
     - out
     - east
     - ``clk``
     - Slot of the snoop that the beat belongs to.
   * - ``l2_evd_word``
     - 2
     - out
     - east
     - ``clk``
     - Word of this beat.
   * - ``l2_evd_data``
     - 128
     - out
     - east
     - ``clk``
     - Beat data.
   * - ``l2_evd_credit``
     - 1
     - in
     - east
     - ``clk``
     - One eviction-data credit granted per cycle high.

Fetch fill bus and register port
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 10 48

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``fb_in_valid``
     - 1
     - in
     - north
     - ``clk``
     - Fill bus transfer from the L2.
   * - ``fb_in_data``
     - 288
     - in
     - north
     - ``clk``
     - Fill bus data, opaque to the block.
   * - ``fb_out_valid``
     - 1
     - out
     - south
     - ``clk``
     - Fill bus transfer to fetch.
   * - ``fb_out_data``
     - 288
     - out
     - south
     - ``clk``
     - Fill bus data. Defined only while ``fb_out_valid`` is high.
   * - ``rp_req``
     - 1
     - in
     - east
     - ``reg_clk``
     - Register access request (four-phase).
   * - ``rp_ack``
     - 1
     - out
     - east
     - ``reg_clk``
     - Register access acknowledge.
   * - ``rp_write``
     - 1
     - in
     - east
     - ``reg_clk``
     - 1 write, 0 read.
   * - ``rp_addr``
     - 6
     - in
     - east
     - ``reg_clk``
     - Register word address.
   * - ``rp_wdata``
     - 32
     - in
     - east
     - ``reg_clk``
     - Write data.
   * - ``rp_rdata``
     - 32
     - out
     - east
     - ``reg_clk``
     - Read data while ``rp_ack`` is high after a read. Zero at every other time.

Port timing
-----------

The block is built in two speed grades with the same ports and pins. Each budget is the time that the neighbour
outside the block takes, from the ``clk`` edge at the block's mean register arrival for an input and up to it for
an output. Minimum delays are 0 ps for every port.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - 900 MHz grade
     - 1 GHz grade
   * - ``clk`` period
     - 1.111 ns
     - 1.000 ns
   * - ``st_*``, ``ld0_req_*``, ``ld1_req_*``, ``ld_replay_*``, ``ld_acq_free_*`` (in and out)
     - 445 ps
     - 401 ps
   * - ``ld0_rsp_*``, ``ld1_rsp_*``
     - 555 ps
     - 500 ps
   * - ``l2_*`` (in and out)
     - 500 ps
     - 500 ps
   * - ``fb_*`` (in and out)
     - 610 ps
     - 610 ps
   * - ``rp_*`` on ``reg_clk`` (10 ns)
     - 4,000 ps
     - 4,000 ps

The LSU is closed with the core, so its budgets scale with the period. The L2 channel and the fill bus cross the
chip on wires that do not get faster, so theirs stay.


Store retire
============

``st_ready`` comes from a flop. It is high in the cycle after edge n exactly when, after edge n, the queue has at
least one free entry and holds stores of fewer than 8 distinct epochs. A store's data goes to the store-data macros
at its accepting edge. There are ``SQ_DEPTH`` entries (64 in this build, see the ID register).

Each store carries a 3-bit epoch number. A store with ``st_fence`` high starts a new epoch, every other store joins
the epoch of the store before it. The epoch limit of 8 keeps two epochs in the queue from sharing a number.

Commit
------

One commit starts per cycle. At edge p the commit unit picks the oldest entry that meets all of these:

* it is uncommitted and not already picked,
* no commit picked at edge p-1 uses its bank,
* no older store to the same word is uncommitted,
* its epoch is that of the oldest uncommitted entry, or ``CTRL.EARLY_COMMIT`` is 1 and the entry is not marked
  no-early.

A store accepted at edge n can be picked at edge n+1. The picked commit reads its bank at edge p+1 if it wins the
bank (see Bank arbitration), writes the merged word at edge p+2 and is committed after edge p+3. A commit whose
read loses is cancelled, and its entry can be picked again at edge p+2. A write follows only a read that won.

A committed store is *unordered* while a store of an older epoch is still uncommitted. The head entry is released
at an edge when it was committed after the previous edge, one release per cycle. Stores of one word reach the array
in the order they were accepted. Stores of different words may reach it in any order that the rules above allow.


Loads
=====

Each port holds its loads in a request register and a two-entry skid, in the order they were accepted. A load is
*waiting* from its accepting edge until the edge at which it wins its bank with a read that is kept.
``ldP_req_ready`` comes from a flop and is high in the cycle after edge n exactly when, after edge n, at most one
load of that port is waiting (the skid is empty). A port never holds more than two waiting loads.

Only the oldest waiting load of a port arbitrates, which keeps the responses of one port in the order the loads
were accepted. A load that wins its bank at edge m is read at edge m. Its response is launched at edge m+1 unless
the read is discarded, and the LSU samples it at edge m+2.

.. list-table:: Load timing
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event for a load accepted at edge n without contention
   * - n
     - Request register captures the load.
   * - n+1
     - Load wins its bank and the bank samples the read address.
   * - n+2
     - Response register loads the selected word (unless discarded), response launched.
   * - n+3
     - LSU samples ``ldP_rsp_valid``, ``ldP_rsp_id``, ``ldP_rsp_acq`` and ``ldP_rsp_data``.

The read at edge m is discarded, and no response is launched, when an older store to the same word is uncommitted
after edge m. Older means accepted at or before the load's accepting edge. The load stays waiting and does not
arbitrate until every store it found has committed, and the port's younger loads wait behind it. A discarded load
wins its bank again at the earliest at the edge after the last store it found is committed.

A load returns the contents of the word at its read. These contain every store to the word accepted at or before
the load's accepting edge and every fill beat to the word accepted at or before that edge. Whether stores accepted
later are included is free, but because one word commits in order, the data is always one of the word's successive
values.

Two loads that want one bank in one cycle are served one after the other. The one accepted earlier goes first,
port 0 on a tie.

Load-acquire
------------

A load with ``ldP_req_acq`` high is a load-acquire. The acquire table has 16 entries. A load-acquire may win a
bank only while at least two entries are free, counting reserved entries as used. Winning a bank reserves one
entry. If the read is discarded, the reservation returns.

At the edge that launches the response (the *service edge*), if the queue holds at least one store after that edge,
the reserved entry becomes used. A load-acquire takes the lowest free entry, and port 0 the lower one when both
ports are served at one edge. The entry records the line and the youngest store in the queue after that edge as its
release point, and ``ldP_rsp_acq`` is high. If the queue is empty, the reservation returns and ``ldP_rsp_acq`` is
low. The LSU retires a load-acquire after its response if ``ldP_rsp_acq`` is low, and otherwise after its free
notice.

An entry frees at the edge that releases its release-point store. Free notices are launched one per cycle, in the
order the entries freed and the lower entry index first on a tie. The notice of an entry freed at edge f is sampled
at edge f+2 at the earliest. An entry counts as used until its notice is launched.

Replay
------

An entry is *marked for replay* in two cases:

* A snoop of type INV or EVICT accepted at edge s matches the entry's line in its compare cycle. The entry is
  marked at edge s+1. Entries that have freed and wait for their free notice are not compared.
* The entry becomes used at service edge a while a busy snoop slot holds an INV or EVICT snoop to its line. The
  entry is marked at edge a+1.

Replays are launched one per cycle, the lowest entry index first. The replay of an entry marked at edge p is sampled
at edge p+2 at the earliest. The entry is freed when its replay is launched and gets no free notice, even if its
release-point store is released meanwhile. Every used entry thus gives exactly one free notice or one replay. A
replay is raised whether the snoop is later ACKed or NACKed.


Snoops
======

The block has four snoop slots, one per value of ``l2_snp_id``. After the link comes up it grants four snoop
credits (see Resets). The L2 sends a snoop only while it holds a credit and uses an id whose previous snoop has
completed: its response was received and, for an ACKed READ or EVICT, its four data beats as well. A snoop needs no
ready and is taken at every edge at which ``l2_snp_valid`` is high.

.. list-table:: Snoop types
   :header-rows: 1
   :widths: 14 86

   * - Type
     - Meaning
   * - 0 INV
     - The line leaves the core. Response only.
   * - 1 READ
     - The L2 takes the data. The line stays, without write permission. Response and four data beats on ACK.
   * - 2 EVICT
     - The L2 takes the data and the line leaves. Response and four data beats on ACK.
   * - 3
     - Reserved. NACKed at edge s+2 with no notice, compare or replay, and counted in ``PROTOCOL_ERRORS``.

Compare cycle and notice
------------------------

A snoop accepted at edge s occupies its slot from edge s. In the cycle after edge s (the compare cycle) the block
drives ``st_inv_valid`` high with ``st_inv_addr`` set to the snoop's line, for types 0, 1 and 2. The LSU samples it
at edge s+1. From edge s+2 on, the LSU newly presents no store to that line until it regains write permission, and,
for INV and EVICT, no load to that line until the line is filled again. A store or load presented earlier stays
presented under the usual rule.

Hold
----

The snoop is *held* in the cycle after edge k while any of these holders exists on its line:

* a queue entry that is uncommitted, or committed and unordered,
* the store presented at the retire port in that cycle, whether it is accepted at edge k+1 or not,
* for an INV or EVICT, a load of the snoop's load set whose response has not been launched by edge k. The load
  set is every load of either port accepted at or before edge s with its response not launched by edge s, and the
  load presented at each port in the cycle after edge s.

Loads first presented after the compare cycle never hold the snoop. Queue entries accepted after edge s join the
first kind as they arrive.

A READ is held only by queue entries and the presented store. The load holders keep a waiting load from returning
the data of the next line filled into its way. A READ leaves the line in place, so a load of it returns the line's
data whenever it reads.

Response
--------

Let k0 be the first edge at or after s after which the snoop is not held. The answer is decided as follows, where
T is the ``TIMEOUT`` register:

* If T is 0 or k0 - s is at most T, the response is ACK, launched at edge k0+2 and sampled at edge k0+3.
* Otherwise the response is NACK, launched at edge s+T+2 and sampled at edge s+T+3.

An unheld snoop is therefore answered at edge s+3 (k0 = s). If the hold ends in the cycle that the timeout is
reached (k0 - s = T) the answer is ACK. T is read in each cycle of the wait, so a write to ``TIMEOUT`` acts on
snoops already held from the cycle after the write takes effect in the core. If the wait has already passed a newly
written T, the NACK is launched at the edge after the write takes effect.

One response goes out per edge, that of the lowest id among those due, and a response that waits keeps its answer.

A NACK marks every queue entry on the snoop's line at its launch edge, a store accepted at that edge included, as
no-early. Such an entry commits only when its epoch is the oldest. The mark leaves with the entry.

Data beats and slot release
---------------------------

After an ACK to a READ or EVICT launched at edge e, the block reads the four words of the line from bank (way, 0)
to bank (way, 3) at the set ``l2_snp_addr[13:6]``, one read per cycle, for the data beats. Each read takes one
eviction-data credit when it wins its bank, and waits while the block holds none. The first read wins its bank at
edge e+1 at the earliest. A read at edge r gives a beat launched at edge r+1 (sampled at r+2) with ``l2_evd_id``
set to the slot and ``l2_evd_word`` to the word. Reads of different snoops go in the order of their ACKs. Without
contention the beats are sampled at edges e+3 to e+6. The beats contain every store to the line accepted by the
block.

A slot frees at the edge that launches its response (INV, or any NACK) or its fourth data beat (ACKed READ and
EVICT). A freed slot returns one credit on ``l2_snp_credit``. Credits are launched one per cycle, the first at the
edge after the slot freed. The L2 keeps at most 8 eviction-data credits granted and not yet used.


Fills
=====

Fill beats arrive on ``l2_fill_*`` into a four-beat buffer. After the link comes up the block grants four fill
credits, and the L2 sends a beat only while it holds one. Beats are written in the order they arrived, one per
cycle. The oldest beat in the buffer arbitrates for bank (``l2_fill_way``, ``l2_fill_word``) from the cycle after
its accepting edge. It waits while an eviction read of an ACKed snoop to the same (set, way) has not yet been
performed. A beat written at edge w returns one credit on ``l2_fill_credit`` launched at edge w+1.

While the buffer holds a beat for a bank, no load and no commit read wins that bank. A commit that read the word
before the beat arrived writes first, and the beat then replaces the whole word. The L2 never fills a (set, way)
before the EVICT of its previous line is ACKed and its beats are received, and the LSU holds no write permission
for a line being filled, so that case does not arise in normal operation.


Bank arbitration
================

Each bank serves one access per cycle. Its arbiter ranks the requests for the next edge as below. A fill beat
buffered for the bank also keeps commit reads and loads out of it (see Fills).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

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
     - Fill beat
     - Fill beat
   * - 4
     - Commit read
     - Commit read, while the way's counter is 2
   * - 5
     - Load, older first, port 0 on a tie
     - Load, older first, port 0 on a tie
   * - 6
     - 
     - Commit read, while the way's counter is 0 or 1

In revision B each way has a counter with the values 0, 1 and 2, which is 0 after a core reset. At each edge:

* A commit read to a bank of the way that wins its bank sets the counter to 0.
* A commit read to a bank of the way that is refused only because a load took the bank adds one, up to 2.
* A commit read refused by a commit write, eviction read or fill beat, or by a buffered fill beat, leaves the
  counter as it is, and so does every edge without a commit read to the way.

A refused commit is cancelled as under Commit, and its next read counts like any other. The counter is not
visible at any port or register.

With the counter at 0 or 1, a load that meets a commit read in its bank wins at that edge, and its response
follows as if the commit were absent. With the counter at 2, the load waits for the commit's read and write and
wins two edges later at the earliest, as in revision A. A load that meets a commit write waits one edge in both
revisions. Commits delayed by loads stay in the queue longer, so ``st_ready`` can fall earlier under a load stream
to the banks being committed, and a snoop held by such stores is answered later, within the same timeout. A commit
picked at edge p with loads to its bank at every edge is committed after edge p+7 at the latest, provided it stays
the oldest entry that may be picked, its bank sees no eviction read or fill beat, and no other commit read of its
way wins meanwhile. Both revisions follow the same rules for the order in which stores of one word reach the array,
the data that a load returns, the responses, notices and credits, and every other port. Only their cycles differ
where a load meets a commit read.


Fetch fill bus
==============

A transfer sampled on ``fb_in_valid`` and ``fb_in_data`` at edge n is launched on ``fb_out_valid`` and
``fb_out_data`` at edge n+1 and sampled by fetch at edge n+2. The data stages load only on a valid transfer. The
block never stalls or reorders the bus.


Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``reg_clk``. The requester raises ``rp_req`` with ``rp_write``,
``rp_addr`` and ``rp_wdata`` set and keeps all four stable until it samples ``rp_ack`` high. It then drops
``rp_req``, and the block drops ``rp_ack`` after it. The requester raises ``rp_req`` again only after it has
sampled ``rp_ack`` low.

The access starts at the edge that samples ``rp_req`` high while the front end is idle (call it edge 0). The
request crosses into ``clk`` through two flops, the access is performed at one ``clk`` edge, and the acknowledge
crosses back through two flops. At the nominal clocks ``rp_ack`` and ``rp_rdata`` are launched at ``reg_clk`` edge
3 and sampled at edge 4. When ``rp_req`` is sampled low at edge f, ``rp_ack`` is sampled low at edge f+4. A write
takes effect at its ``clk`` edge. A read returns the register's value at that edge. No register clears on read.

Register map
------------

All registers are 32 bits and live in the core domain. Writes to read-only registers and to unused bits are ignored
and still acknowledged. Unused bits and addresses 11 to 63 read as zero. Counters count up by one per event, wrap at
2\ :sup:`32` and return to zero only on a core reset. ``STORES``, ``LOADS`` and ``REPLAYS`` count an event one
``clk`` edge after it, and ``PROTOCOL_ERRORS`` counts a snoop error two edges and a fill beat at a full buffer one
edge after it, so a read performed at the edge right after such an event does not include it yet. Counting
registered events keeps the retire and L2 inputs off the 32-bit incrementers.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``ID``
     - RO
     - 0x53540140
     - [31:16] 0x5354, [15:8] interface version 0x01, [7:0] ``SQ_DEPTH`` (0x40 for the built depth of 64)
   * - 1
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``EARLY_COMMIT``, 1 lets younger epochs commit early
   * - 2
     - ``TIMEOUT``
     - RW
     - 0x00000400
     - [15:0] snoop hold limit in ``clk`` cycles, 0 for none
   * - 3
     - ``STATUS``
     - RO
     - 0x00000000
     - [6:0] queue entries in use, [12:8] acquire entries used or reserved, [18:16] busy snoop slots
   * - 4
     - ``STORES``
     - RO
     - 0
     - Stores accepted
   * - 5
     - ``LOADS``
     - RO
     - 0
     - Load responses launched, both ports
   * - 6
     - ``SNOOPS``
     - RO
     - 0
     - Snoop responses launched, ACK and NACK
   * - 7
     - ``NACKS``
     - RO
     - 0
     - NACK responses launched
   * - 8
     - ``REPLAYS``
     - RO
     - 0
     - Replays launched
   * - 9
     - ``COMMITS``
     - RO
     - 0
     - Commit writes
   * - 10
     - ``PROTOCOL_ERRORS``
     - RO
     - 0
     - Snoops of type 3, snoops naming a busy slot, fill beats arriving at a full buffer

A snoop naming a busy slot and a fill beat arriving at a full buffer are dropped. Both are L2 errors.


Resets
======

Each domain has its own two-flop reset synchronizer, and both assertion and release are synchronous to the domain's
clock. The synchronized reset acts as a synchronous reset on every flop but the synchronizers.

Core reset
----------

Let R be the first ``clk`` edge that samples ``rst_n`` low and Q the first that samples it high again.

* Every ready, valid and credit output of the ``clk`` domain (``st_ready``, ``st_inv_valid``,
  ``ldP_req_ready``, ``ldP_rsp_valid``, ``ld_replay_valid``, ``ld_acq_free_valid``, ``l2_link_up``,
  ``l2_snp_credit``, ``l2_rsp_valid``, ``l2_fill_credit``, ``l2_evd_valid``, ``fb_out_valid``) is sampled low at
  edges R+2 to Q+1. No transfer is accepted at those edges. The outputs are gated with the second synchronizer
  stage only, because a first stage can be metastable.
* The logic runs normally at edge R+1 and takes its reset state at edges R+2 to Q+1. Commit writes up to edge R+1
  reach the array, and every other store, load, snoop and beat in the block is dropped, a transfer accepted at edge
  R+1 too. Fill bus transfers sampled at edges R to Q+1 are dropped. The store queue, load ports, acquire table, snoop slots, fill buffer, eviction reads, credit
  counters and fill bus stages empty. ``CTRL``, ``TIMEOUT`` and the counters return to their reset values.
* The data array keeps its contents.
* ``st_ready`` and both ``ldP_req_ready`` are sampled high at edge Q+2, and a store and two loads can be accepted
  there.
* ``l2_link_up`` is launched at edge Q+2 and sampled high from edge U = Q+3. The block launches four pulses on
  ``l2_snp_credit`` and four on ``l2_fill_credit``, sampled at edges U+1 to U+4. The L2 may grant eviction-data
  credits sampled from edge U+1.

The L2 treats the link going down as follows. From the first edge that samples ``l2_link_up`` low it sends nothing,
clears its credit counts and takes every snoop without a complete answer (no response, or an ACK missing data beats)
as NACKed, to be sent again after the link comes up. It sends again every fill whose four fill credits had not all
returned. Beats of such a fill that were already written are simply written again.

Register port reset
-------------------

Let R' be the first ``reg_clk`` edge that samples ``reg_rst_n`` low and Q' the first that samples it high again.

* ``rp_ack`` and ``rp_rdata`` are sampled low at ``reg_clk`` edges R'+2 to Q'+1.
* An access started at or before edge R'+1 reaches the core and is performed there. Its acknowledge is lost if it
  would have been sampled after R'+1.
* The front end forgets its request and is idle at edge Q'+2. A request sampled high then starts a new access at
  edge Q'+2 at the earliest, and at the nominal clocks at edge Q'+2 or R'+5, whichever is later, at the latest.
* The core domain is not affected.

Core reset seen at the register port
------------------------------------

``rst_n`` is also synchronized into ``reg_clk``. Let R'' be the first ``reg_clk`` edge that samples ``rst_n`` low
and Q'' the first that samples it high again. ``rp_ack`` and ``rp_rdata`` are sampled low at ``reg_clk`` edges
R''+2 to Q''+1, the front end forgets its request, and no access starts. An access in progress when ``rst_n`` falls
is either performed before the core reset, which then sets the register back, or not performed at all. It is never
acknowledged unless ``rp_ack`` was sampled high at or before R''+1. A read acknowledged at or before R''+1 returns
the register's value at the ``clk`` edge of its access. A request still high after Q''+1 starts a new access.


Requests meeting on one address or resource
===========================================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Load and commit read in one bank, one cycle
     - Revision A, and revision B with the way's counter at 2: the commit reads and the load waits. Revision B with
       the counter at 0 or 1: the load reads and the commit is cancelled.
   * - Load and commit write in one bank, one cycle
     - The write goes first and the load waits, in both revisions.
   * - Load and older store to one word
     - The load's read is discarded until the store has committed. The load then returns data that include it.
   * - Load and younger store to one word
     - Order free. The load returns one of the word's successive values.
   * - Two loads to one bank
     - The one accepted earlier first, port 0 on a tie. The other reads at least one edge later.
   * - Snoop and queued store to one line
     - Held until every entry on the line is committed and not unordered, or NACKed at the timeout.
   * - Snoop and store presented at the retire port (accepted or not, also at a full queue)
     - Held while the store is presented and, once accepted, until its entry is committed and ordered, subject to
       the timeout.
   * - Snoop and store newly presented at s+1
     - Accepted if ready, and holds the snoop as above.
   * - Snoop and load in flight to one line
     - An INV or EVICT is held until the load's response is launched. A READ is not held by the load. The load
       returns the line's data in both cases.
   * - Snoop and load presented at the compare cycle (accepted or not)
     - For an INV or EVICT, part of the load set and held until its response is launched. A READ is not held by
       the load.
   * - Snoop and load-acquire
     - See the table below.
   * - Snoop and acquire entry on one line, NACK
     - Replay raised all the same.
   * - Release of a release point and replay of one entry
     - Replay only, no free notice.
   * - Two acquires served in one cycle
     - Each reserved its entry when it won its bank, so both find one. An acquire waits at its port while fewer
       than two entries are free.
   * - Fill beat and commit to one bank
     - Commit reads wait while the beat is buffered. A commit write already due goes first and the beat then
       replaces the word.
   * - Fill beat and load to one bank
     - Loads wait while the beat is buffered. A load accepted at or after the beat's edge returns the filled word.
   * - Fill beat and eviction read to one (set, way)
     - The beat waits until the four eviction reads are performed.
   * - Eviction read and commit write in one bank
     - The commit write first. The eviction read follows one edge later.
   * - Hold ending in the cycle the timeout is reached
     - ACK.
   * - Responses due at one edge
     - One per edge, the lowest slot id among those due first, each with its answer.
   * - Store accept and head release at one edge
     - Both happen. ``st_ready`` counts the free entry.
   * - ``TIMEOUT`` written during a hold
     - The new value applies from the cycle after the write.
   * - Register access and register port reset
     - As under Register port reset.
   * - Register access and core reset
     - As under Core reset seen at the register port.
   * - Core reset with snoops held, a fill half delivered and eviction beats outstanding
     - No response, beat, credit or ready after edge R. The L2 takes the snoops as NACKed and resends them, and
       resends the whole fill, after ``l2_link_up`` and the credit pulses. The retried snoops find an empty queue and
       are ACKed at once.

Load-acquire and snoop offsets
------------------------------

The table gives the edges sampled by the neighbours for an INV or EVICT snoop accepted at edge s and a load-acquire
to the same line accepted at edge a, with a store on another line in the queue, no other traffic and no timeout.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Offset
     - Acquire response (acq high)
     - Replay sampled
     - Snoop ACK sampled
   * - snoop one cycle before (a = s+1)
     - s+4
     - s+6
     - s+6
   * - same edge (a = s)
     - s+3
     - s+5
     - s+5
   * - one after (a = s-1)
     - s+2
     - s+4
     - s+4
   * - two after (a = s-2)
     - s+1
     - s+3
     - s+3
   * - three after (a = s-3)
     - s
     - s+3
     - s+3
   * - during a hold
     - when served
     - two edges after the entry is marked
     - when the hold ends

In the first three rows the acquire is in the snoop's load set and holds it, and its entry is written while the
slot is busy. In the last two the entry exists at the compare cycle. During a hold by a store, an acquire of the
load set served before the hold ends takes its entry while the slot is busy and is replayed the same way.
