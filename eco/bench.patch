--- a/tb/stb_ref_model.sv
+++ b/tb/stb_ref_model.sv
@@ -44,6 +44,7 @@
   localparam int EPOCH_LIMIT      = 8;
   localparam int COMMIT_TO_CLEAR  = 4;   // accept edge to the edge after which a lone store is committed
   localparam int SAME_WORD_STEP   = 4;   // pick spacing of stores to one word
+  localparam int COMMIT_LOSSES    = 2;   // counted losses to loads after which a commit read takes its bank
 
   // LINE STATES
   typedef enum int {
@@ -304,4 +305,27 @@
     endfunction
   endclass
 
+  // COMMIT HOLDS UNDER A LOAD STREAM
+  // Edges of the missing responses that each commit's two-cycle hold leaves in a load stream that
+  // keeps one bank busy, for stores to that bank alone. A commit reads one cycle after its pick,
+  // loses COMMIT_LOSSES reads to the loads, one every other cycle, and takes the bank with the next.
+  // A pick to a bank is never followed by another one to it at the next edge, so the next commit
+  // reads first two cycles after the last won read.
+  class stb_hold_timing;
+    int unsigned won_read;
+
+    function new();
+      won_read = 0;
+    endfunction
+
+    function int unsigned add(int unsigned accept_edge);
+      int unsigned first_read;
+      first_read = accept_edge + 1;
+      if (won_read != 0 && won_read + 2 > first_read)
+        first_read = won_read + 2;
+      won_read = first_read + 2 * COMMIT_LOSSES;
+      return won_read + LOAD_LATENCY;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/swiftlet_stb_tb.sv
+++ b/tb/swiftlet_stb_tb.sv
@@ -337,6 +337,7 @@
     int unsigned response_edge;
     bit          acq;
     logic [39:4] addr;
+    logic [1:0]  way;
   } load_event_t;
   load_event_t load_log [$];
   bit          load_log_on;
@@ -909,6 +910,7 @@
         event_entry.response_edge = now;
         event_entry.acq = ld_rsp_acq[p];
         event_entry.addr = record.request.addr;
+        event_entry.way = record.request.way;
         load_log.push_back(event_entry);
       end
       for (int i = 0; i < 4; i++)
@@ -3626,6 +3628,666 @@
   endtask
 
   // ------------------------------------------------------------------
+  // COMMIT PRIORITY
+  // ------------------------------------------------------------------
+
+  // GAPS IN A LOAD STREAM
+  // A bank serves one load a cycle while a port has one waiting for it, so every bank cycle that a load
+  // stream did not get shows as a gap in the stream's responses, LOAD_LATENCY edges later.
+  int unsigned gap_start [$];
+  int unsigned gap_length [$];
+  int unsigned stream_first;
+
+  function automatic void find_gaps(logic [3:0] bank);
+    int unsigned last;
+    bit served [int unsigned];
+    gap_start.delete();
+    gap_length.delete();
+    stream_first = 0;
+    last = 0;
+    foreach (load_log[i])
+      if ({load_log[i].way, load_log[i].addr[5:4]} == bank) begin
+        served[load_log[i].response_edge] = 1;
+        if (stream_first == 0 || load_log[i].response_edge < stream_first)
+          stream_first = load_log[i].response_edge;
+        if (load_log[i].response_edge > last)
+          last = load_log[i].response_edge;
+      end
+    for (int unsigned e = stream_first; e <= last; e++)
+      if (!served.exists(e)) begin
+        if (gap_length.size() > 0 && gap_start[$] + gap_length[$] == e)
+          gap_length[$]++;
+        else begin
+          gap_start.push_back(e);
+          gap_length.push_back(1);
+        end
+      end
+  endfunction
+
+  // Load stream on one bank
+  function automatic void stream_loads(int port, logic [3:0] bank, int count, int first_set, int unsigned earliest);
+    for (int i = 0; i < count; i++)
+      load_at(port, first_set + (i + 7 * port) % 16, bank[3:2], bank[1:0], 0, earliest);
+  endfunction
+
+  // Commit holds against their timing and bound
+  function automatic void check_holds(logic [3:0] bank, int unsigned accepts [$], string what);
+    stb_hold_timing timing;
+    timing = new();
+    find_gaps(bank);
+    if (gap_start.size() != accepts.size())
+      fail($sformatf("%s: %0d holds in the load stream of bank %0d, expected one for each of %0d stores", what,
+                     gap_start.size(), bank, accepts.size()));
+    foreach (accepts[i]) begin
+      int unsigned expected;
+      int unsigned bound;
+      expected = timing.add(accepts[i]);
+      bound = accepts[0] + COMMIT_TO_CLEAR + 2 * COMMIT_LOSSES + 2 * (COMMIT_LOSSES + 1) * i;
+      if (i >= gap_start.size())
+        break;
+      if (gap_start[i] != expected || gap_length[i] != 2)
+        fail($sformatf("%s: commit %0d accepted at %0d left bank %0d to the loads' responses from %0d for %0d edges, expected from %0d for 2",
+                       what, i, accepts[i], bank, gap_start[i], gap_length[i], expected));
+      if (gap_start[i] > bound)
+        fail($sformatf("%s: commit %0d accepted at %0d committed at %0d, after the bound %0d", what, i, accepts[i],
+                       gap_start[i], bound));
+    end
+  endfunction
+
+  // The block keeps the eviction-data credits that it holds, so the L2 stops granting and two snoop reads
+  // use them up.
+  task automatic take_evd_credits();
+    while (evd_outstanding < EVD_CREDIT_LIMIT)
+      @(posedge clk);
+    evd_credit_budget = 0;
+    snoop_at(4, 0, SNOOP_READ);
+    snoop_at(5, 0, SNOOP_READ);
+    wait_idle();
+  endtask
+
+  // ONE BANK UNDER A LOAD STREAM
+  // A commit wins its third read, 2 * COMMIT_LOSSES cycles after its first, so a lone commit is done
+  // COMMIT_TO_CLEAR + 4 edges after its accept. Reads to one bank come every other cycle, so each further
+  // queued store to it takes 6 cycles more, and no commit waits longer than that.
+  task automatic test_commit_stream();
+    int unsigned start;
+
+    // Both ports on bank 6, sixteen stores waiting
+    fill_sets(0, 32, 4'b0010);
+    load_log.delete();
+    load_log_on = 1;
+    store_accept_log.delete();
+    store_log_on = 1;
+    start = now + 4;
+    stream_loads(0, 4'd6, 150, 16, start);
+    stream_loads(1, 4'd6, 150, 16, start);
+    for (int i = 0; i < 16; i++)
+      store_at(i, 1, 2, 0, start + 30);
+    wait_idle();
+    load_log_on = 0;
+    store_log_on = 0;
+    check_holds(4'd6, store_accept_log, "one bank");
+    if (gap_start.size() > 0)
+      note($sformatf("sixteen commits under a load stream on their bank, the last one committed %0d edges after the first accept",
+                     gap_start[$] - store_accept_log[0]));
+
+    // Stored words read back
+    for (int i = 0; i < 16; i++)
+      load_at(i % 2, i, 1, 2);
+    wait_idle();
+    drain();
+    check_counters();
+  endtask
+
+  // TWO WAYS AT ONCE
+  // Each port keeps a bank of another way busy and the stores alternate between them, so both counts
+  // run at once and each way's commits must keep the timing of a way alone.
+  task automatic stream_two_ways(logic [1:0] way_a, logic [1:0] way_b, int stores, int first_set, int unsigned start,
+                                 string what);
+    int unsigned accepts [2][$];
+
+    load_log.delete();
+    load_log_on = 1;
+    store_accept_log.delete();
+    store_log_on = 1;
+    stream_loads(0, {way_a, 2'd1}, 6 * stores + 40, 16, start);
+    stream_loads(1, {way_b, 2'd1}, 6 * stores + 40, 16, start);
+    for (int i = 0; i < stores; i++) begin
+      store_at(first_set + i, way_a, 1, 0, start + 20);
+      store_at(first_set + i, way_b, 1, 0, start + 20);
+    end
+    wait_idle();
+    load_log_on = 0;
+    store_log_on = 0;
+    foreach (store_accept_log[i])
+      accepts[i % 2].push_back(store_accept_log[i]);
+    check_holds({way_a, 2'd1}, accepts[0], $sformatf("way %0d beside way %0d%s", way_a, way_b, what));
+    check_holds({way_b, 2'd1}, accepts[1], $sformatf("way %0d beside way %0d%s", way_b, way_a, what));
+  endtask
+
+  task automatic test_commit_ways();
+    fill_sets(0, 32, 4'b1111);
+    stream_two_ways(0, 3, 12, 0, now + 4, "");
+    stream_two_ways(1, 2, 12, 0, now + 4, "");
+
+    // Stored words read back
+    for (int i = 0; i < 12; i++)
+      for (int way = 0; way < 4; way++)
+        load_at(way % 2, i, way, 1);
+    wait_idle();
+    drain();
+    check_counters();
+  endtask
+
+  // TWO-CYCLE BANK HOLD
+  // Single loads against single commits on one bank, each on an idle port, so that its latency shows which
+  // cycle of the commit it met.
+  function automatic void expect_latency(int index, int unsigned accept_edge, int unsigned latency, string what);
+    if (index >= load_log.size())
+      fail($sformatf("%s: load not answered", what));
+    else if (load_log[index].accept_edge != accept_edge || load_log[index].response_edge != accept_edge + latency)
+      fail($sformatf("%s: load accepted at %0d answered at %0d, expected accepted at %0d and answered at %0d", what,
+                     load_log[index].accept_edge, load_log[index].response_edge, accept_edge, accept_edge + latency));
+  endfunction
+
+  task automatic test_commit_hold();
+    int unsigned start;
+
+    fill_sets(0, 8, 4'b0100);
+    load_log_on = 1;
+    store_accept_log.delete();
+    store_log_on = 1;
+
+    // A load that reaches the bank in the write cycle of a won read waits one cycle
+    load_log.delete();
+    start = now + 4;
+    store_at(0, 2, 3, 0, start);
+    load_at(0, 4, 2, 3, 0, start + 2);
+    wait_idle();
+    expect_latency(0, start + 2, LOAD_LATENCY + 1, "load in the write cycle");
+
+    // Loads in the read cycles of one commit. The first two win and the third waits through the commit's
+    // read and write, and each won read starts the count from zero again.
+    for (int round = 0; round < 2; round++) begin
+      load_log.delete();
+      start = now + 4;
+      store_at(1 + round, 2, 3, 0, start);
+      load_at(0, 5, 2, 3, 0, start + 1);
+      load_at(0, 6, 2, 3, 0, start + 3);
+      load_at(0, 7, 2, 3, 0, start + 5);
+      wait_idle();
+      expect_latency(0, start + 1, LOAD_LATENCY, "load against the first read");
+      expect_latency(1, start + 3, LOAD_LATENCY, "load against the second read");
+      expect_latency(2, start + 5, LOAD_LATENCY + 2, "load against the third read");
+    end
+    load_log_on = 0;
+    store_log_on = 0;
+    if (store_accept_log.size() != 3 || store_accept_log[2] != start)
+      fail("stores of the hold test not accepted at their edges");
+
+    // Stored words read back
+    for (int i = 0; i < 3; i++)
+      load_at(i % 2, i, 2, 3);
+    wait_idle();
+    drain();
+    check_counters();
+  endtask
+
+  // CORE RESET IN MID-COUNT
+  // The reset falls one, two or four edges after the accept of a store to the first of two ways, and the
+  // second way's store follows one edge later. The reset then finds one loss counted in the first way alone,
+  // one in each or two in each. The first commits after the reset must lose COMMIT_LOSSES reads again.
+  task automatic test_commit_reset();
+    int unsigned start;
+    int phases [3] = '{1, 2, 4};
+
+    fill_sets(0, 32, 4'b1111);
+    for (int pair = 0; pair < 2; pair++)
+      foreach (phases[i]) begin
+        int phase;
+        phase = phases[i];
+        store_accept_log.delete();
+        store_log_on = 1;
+        start = now + 4;
+        stream_loads(0, {2'(2 * pair), 2'd1}, 40, 16, start);
+        stream_loads(1, {2'(2 * pair + 1), 2'd1}, 40, 16, start);
+        store_at(phase, 2 * pair, 1, 0, start + 20);
+        store_at(phase, 2 * pair + 1, 1, 0, start + 20);
+        while (now < start + 19 + phase)
+          @(posedge clk);
+        if (store_accept_log.size() == 0 || store_accept_log[0] != start + 20)
+          fail($sformatf("store before the core reset not accepted at %0d", start + 20));
+        reset_assert_request = 1;
+        cycles(50);
+        reset_release_request = 1;
+        while (reset_q <= reset_r)
+          @(posedge clk);
+        while (!link_up)
+          @(posedge clk);
+        wait_idle();
+        stream_two_ways(2 * pair, 2 * pair + 1, 1, 4 + phase, now + 4,
+                        $sformatf(" after a core reset at accept + %0d", phase));
+      end
+    drain();
+    check_counters();
+  endtask
+
+  // FILLS, EVICTION AND SNOOP-DATA READS
+  // Commit reads refused by a pending fill, an eviction read or a snoop-data read are not counted. After
+  // each refusal the commit must still lose COMMIT_LOSSES reads to the loads before it takes its bank.
+  task automatic test_commit_fill();
+    int unsigned start;
+    fill_group group;
+    int served;
+    string what [2] = '{"snoop-data read", "eviction read"};
+
+    fill_sets(0, 32, 4'b0101);
+    banks_may_block = 1;
+
+    // A fill held behind the eviction of its line, with every bank of way 2 pending for many cycles
+    take_evd_credits();
+    snoop_at(30, 2, SNOOP_EVICT);
+    cycles(20);
+    group = fill_line(30, 2, make_tag(30, 2, 9));
+    for (int i = 0; i < 4; i++)
+      if (slot[i] != null && slot[i].request.addr == line_address(30, 2))
+        group.evict_snoop = slot[i];
+    cycles(12);
+    load_log.delete();
+    load_log_on = 1;
+    start = now + 2;
+    stream_loads(0, 4'd9, 40, 8, start);
+    stream_loads(1, 4'd9, 40, 8, start);
+    store_at(3, 2, 1, 0, start);
+    cycles(40);
+    evd_credit_budget = EVD_CREDIT_LIMIT;
+    wait_idle();
+    load_log_on = 0;
+    find_gaps(4'd9);
+    if (gap_start.size() != 1 || gap_length[0] != 2)
+      fail($sformatf("pending fill: %0d gaps in the load stream after the fill, expected one two-cycle hold",
+                     gap_start.size()));
+    else begin
+      served = gap_start[0] - stream_first;
+      if (served != 2 * COMMIT_LOSSES && served != 2 * COMMIT_LOSSES + 1)
+        fail($sformatf("pending fill: %0d loads ahead of the commit once the fill was written, expected %0d or %0d",
+                       served, 2 * COMMIT_LOSSES, 2 * COMMIT_LOSSES + 1));
+    end
+
+    // One eviction-data credit, granted so that the read of word 0 meets the commit's first read. The
+    // hold then comes one read later than under loads alone.
+    for (int kind = 0; kind < 2; kind++) begin
+      take_evd_credits();
+      snoop_at(28 + kind, 2, kind == 0 ? SNOOP_READ : SNOOP_EVICT);
+      cycles(20);
+      load_log.delete();
+      load_log_on = 1;
+      store_accept_log.delete();
+      store_log_on = 1;
+      start = now + 4;
+      stream_loads(0, 4'd8, 40, 8, start);
+      stream_loads(1, 4'd8, 40, 8, start);
+      store_at(4 + kind, 2, 0, 0, start + 20);
+      while (now < start + 20)
+        @(posedge clk);
+      evd_credit_budget = 1;
+      cycles(8);
+      evd_credit_budget = EVD_CREDIT_LIMIT;
+      wait_idle();
+      load_log_on = 0;
+      store_log_on = 0;
+      find_gaps(4'd8);
+      if (store_accept_log.size() != 1 || store_accept_log[0] != start + 20)
+        fail($sformatf("%s: store not accepted at %0d", what[kind], start + 20));
+      else if (gap_start.size() != 2 || gap_start[0] != start + 21 + LOAD_LATENCY || gap_length[0] != 1)
+        fail($sformatf("%s: the read of word 0 does not meet the commit's first read at %0d", what[kind], start + 21));
+      else if (gap_start[1] != start + 21 + 2 + 2 * COMMIT_LOSSES + LOAD_LATENCY || gap_length[1] != 2)
+        fail($sformatf("%s: commit accepted at %0d held the bank from response edge %0d for %0d edges, expected from %0d for 2",
+                       what[kind], start + 20, gap_start[1], gap_length[1], start + 21 + 2 + 2 * COMMIT_LOSSES + LOAD_LATENCY));
+    end
+    banks_may_block = 0;
+    drain();
+    check_counters();
+  endtask
+
+  // LONGEST COMMIT WAIT
+  // A commit to a bank that loads keep busy loses two reads, and then a younger store of its way to another
+  // bank wins its read and clears the count, so the commit loses two more. A store accepted every fourth
+  // edge repeats this until the queue is full, and the commit wins only after the last of them. The
+  // commit's wait must come out at 4N + 5 edges for N such wins and stay within 4N + 5 for the greatest N,
+  // 2 x (SQ_DEPTH - 1).
+  task automatic test_commit_wait();
+    int unsigned start;
+    int unsigned others;
+    int unsigned expected;
+    int unsigned wait_edges;
+    int unsigned bound;
+
+    fill_sets(0, 32, 4'b0001);
+    others = sq_depth - 1;
+    load_log.delete();
+    load_log_on = 1;
+    store_accept_log.delete();
+    store_log_on = 1;
+    start = now + 4;
+    stream_loads(0, 4'd0, 2 * others + 60, 16, start);
+    stream_loads(1, 4'd0, 2 * others + 60, 16, start);
+    store_at(0, 0, 0, 0, start + 20);
+    for (int i = 0; i < others; i++)
+      store_at(i % 16, 0, 1, 0, start + 23 + 4 * i);
+    wait_idle();
+    load_log_on = 0;
+    store_log_on = 0;
+
+    // Each store at its edge, or the pattern is lost
+    if (store_accept_log.size() != others + 1) begin
+      fail($sformatf("longest wait: %0d stores accepted, expected %0d", store_accept_log.size(), others + 1));
+      return;
+    end
+    foreach (store_accept_log[i])
+      if (store_accept_log[i] != (i == 0 ? start + 20 : start + 23 + 4 * (i - 1)))
+        fail($sformatf("longest wait: store %0d accepted at %0d, expected %0d", i, store_accept_log[i],
+                       i == 0 ? start + 20 : start + 23 + 4 * (i - 1)));
+
+    // One hold in the load stream, the commit's
+    find_gaps(4'd0);
+    expected = 4 * others + 5;
+    bound = 4 * 2 * (sq_depth - 1) + 5;
+    if (gap_start.size() != 1 || gap_length[0] != 2) begin
+      fail($sformatf("longest wait: %0d holds in the load stream of bank 0, expected one of two edges", gap_start.size()));
+      return;
+    end
+    // The pick follows the accept at the next edge, and the hold shows LOAD_LATENCY - 1 edges after the won read
+    wait_edges = gap_start[0] - LOAD_LATENCY - store_accept_log[0];
+    if (wait_edges != expected)
+      fail($sformatf("longest wait: the commit won its read %0d edges after its pick, expected %0d for %0d wins of its way",
+                     wait_edges, expected, others));
+    if (wait_edges > bound)
+      fail($sformatf("longest wait: %0d edges from pick to won read, above the bound of %0d", wait_edges, bound));
+    $display("FIGURE commit_wait_edges %0d", wait_edges);
+
+    // Stored words read back
+    load_at(0, 0, 0, 0);
+    for (int i = 0; i < 16; i++)
+      load_at(1, i, 0, 1);
+    wait_idle();
+    drain();
+    check_counters();
+  endtask
+
+  // LOAD HELD BY ITS OLDER STORE
+  // A load to the word of an older queued store beats the store's first or second commit read. The hazard
+  // compare discards its read and holds it, and the held load must leave the bank to the commit, which
+  // then wins its next read. The load returns the stored data once the store has committed.
+  task automatic test_commit_hazard();
+    int unsigned start;
+    int index;
+    int unsigned held;
+
+    // The commit wins two edges after the load, writes, completes, and the load reads again one edge later
+    held = 5;
+
+    fill_sets(0, 32, 4'b0001);
+    for (int losses = 0; losses < 2; losses++) begin
+      load_log.delete();
+      load_log_on = 1;
+      store_accept_log.delete();
+      store_log_on = 1;
+      start = now + 4;
+      store_at(8 + losses, 0, 3, 0, start);
+      if (losses == 1)
+        load_at(1, 20, 0, 3, 0, start + 1);
+      load_at(0, 8 + losses, 0, 3, 0, start + 1 + 2 * losses);
+      wait_idle();
+      load_log_on = 0;
+      store_log_on = 0;
+      if (store_accept_log.size() != 1 || store_accept_log[0] != start)
+        fail($sformatf("held load after %0d losses: store not accepted at %0d", losses, start));
+      index = -1;
+      foreach (load_log[i])
+        if (load_log[i].port == 0)
+          index = i;
+      if (index < 0)
+        fail($sformatf("held load after %0d losses: not answered", losses));
+      else
+        expect_latency(index, start + 1 + 2 * losses, LOAD_LATENCY + held,
+                       $sformatf("held load after %0d losses", losses));
+    end
+    drain();
+    check_counters();
+  endtask
+
+  // REGISTER-PORT RESET AT A COUNT OF TWO
+  // A commit loses two reads to a load stream, and a fill held behind the eviction of its line then keeps
+  // the bank pending, so the count stays at two. A register-port reset and a register read come and go
+  // meanwhile. Once the fill is written, the commit's next read must beat the loads.
+  task automatic test_commit_reg_reset();
+    int unsigned start;
+    int unsigned pending_end;
+    int unsigned served;
+    fill_group group;
+    logic [31:0] value;
+
+    fill_sets(8, 24, 4'b0100);
+    banks_may_block = 1;
+    take_evd_credits();
+    snoop_at(30, 2, SNOOP_EVICT);
+    cycles(20);
+    load_log.delete();
+    load_log_on = 1;
+    store_accept_log.delete();
+    store_log_on = 1;
+    start = now + 4;
+    stream_loads(0, 4'd8, 40, 8, start);
+    stream_loads(1, 4'd8, 40, 8, start);
+    store_at(3, 2, 0, 0, start + 20);
+    // The first beat lands at the commit's second loss, so the bank is pending from its third read on
+    group = fill_line(30, 2, make_tag(30, 2, 5), start + 25);
+    for (int i = 0; i < 4; i++)
+      if (slot[i] != null && slot[i].request.addr == line_address(30, 2))
+        group.evict_snoop = slot[i];
+    while (now < start + 40)
+      @(posedge clk);
+
+    // Register-port reset during a read, then the first access after it
+    reg_reset_phase = 1;
+    reg_reset_length = 3;
+    reg_read(REG_ID, value);
+    while (reg_state != REG_IDLE || reg_reset_driven)
+      @(posedge reg_clk);
+    reg_expect(REG_ID, {ID_UPPER_VALUE[31:8], sq_depth[7:0]});
+    evd_credit_budget = EVD_CREDIT_LIMIT;
+    wait_idle();
+    load_log_on = 0;
+    store_log_on = 0;
+
+    // Two loads ahead of the pending fill, none or one after it
+    find_gaps(4'd8);
+    if (store_accept_log.size() != 1 || store_accept_log[0] != start + 20)
+      fail($sformatf("register-port reset: store not accepted at %0d", start + 20));
+    else if (gap_start.size() == 0 || gap_start[0] <= start + 20 + LOAD_LATENCY + 2 * COMMIT_LOSSES)
+      fail("register-port reset: the commit did not lose two reads before the fill");
+    else begin
+      pending_end = gap_start[0] + gap_length[0];
+      served = gap_start.size() > 1 ? gap_start[1] - pending_end : 0;
+      if (gap_start.size() > 2 || (gap_start.size() == 2 && (served > 1 || gap_length[1] != 2)) ||
+          (gap_start.size() == 1 && gap_length[0] < 2))
+        fail($sformatf("register-port reset: %0d loads ahead of the commit after the fill, expected none or one",
+                       gap_start.size() > 1 ? served : 0));
+    end
+    banks_may_block = 0;
+    drain();
+    check_counters();
+  endtask
+
+  // FIRST CYCLE AFTER A CORE RESET AT A COUNT OF TWO
+  // The reset clears the count that a commit has built against a load stream, and a store and loads to its
+  // bank in the first cycle after the reset must find the count at zero.
+  task automatic test_commit_reset_first();
+    int unsigned start;
+    int unsigned first_edge;
+    int unsigned accepts [$];
+
+    fill_sets(0, 32, 4'b0010);
+    store_accept_log.delete();
+    store_log_on = 1;
+    start = now + 4;
+    stream_loads(0, 4'd5, 40, 16, start);
+    stream_loads(1, 4'd5, 40, 16, start);
+    store_at(1, 1, 1, 0, start + 20);
+    // The reset clears the flops after the commit's second loss and before its third read
+    while (now < start + 22)
+      @(posedge clk);
+    if (store_accept_log.size() == 0 || store_accept_log[0] != start + 20)
+      fail($sformatf("store before the core reset not accepted at %0d", start + 20));
+    reset_assert_request = 1;
+    cycles(50);
+    reset_release_request = 1;
+    while (reset_q <= reset_r)
+      @(posedge clk);
+
+    first_edge = reset_q + 2;
+    load_log.delete();
+    load_log_on = 1;
+    store_accept_log.delete();
+    stream_loads(0, 4'd5, 40, 16, first_edge);
+    stream_loads(1, 4'd5, 40, 16, first_edge);
+    store_at(2, 1, 1, 0, first_edge);
+    while (!link_up)
+      @(posedge clk);
+    wait_idle();
+    load_log_on = 0;
+    store_log_on = 0;
+    if (store_accept_log.size() != 1 || store_accept_log[0] != first_edge)
+      fail($sformatf("no store accepted in the first cycle after the reset (edge %0d)", first_edge));
+    else begin
+      accepts.push_back(first_edge);
+      check_holds(4'd5, accepts, "first cycle after a core reset");
+    end
+    drain();
+    check_counters();
+  endtask
+
+  // LOAD SHARE OF CONTESTED BANKS
+  // The LSU offers a store to one way at every edge, so the queue fills and a commit to each stored bank of
+  // the way is picked at every chance, and each load port offers a load at every edge to a bank of that way.
+  // A bank serves one load a cycle while a load waits for it, so the cycles that a contested bank gave the
+  // loads in a window are the edges of their responses there, and every other cycle of the window went to a
+  // commit read or write. Everything is measured at the ports, from the load responses and the bench's own
+  // offers, with no probe into the RTL. The plan's Wait bound leaves the loads at least one cycle in three of
+  // each contested bank, and four in six with no other commit of the way losing to loads.
+  localparam int SHARE_WARMUP = 200;    // edges from the first offer to the window; the queue fills meanwhile
+  localparam int SHARE_WINDOW = 600;    // a multiple of 3, 4 and 6, so each figure of the plan comes out whole
+
+  // One stream. The stores walk store_words in turn over sets 0 to 15 and the loads read sets 16 to 31, so no
+  // load meets a queued store to its word. Returns the loads' cycles in each bank of the way in the window.
+  task automatic share_stream(logic [1:0] way, logic [1:0] store_words [$], logic [1:0] load_words [2], string what,
+                              output int unsigned served [4]);
+    int unsigned start;
+    int unsigned window_start;
+    int unsigned window_end;
+    int unsigned store_index;
+    int unsigned load_index;
+    int unsigned offer_gaps;
+    int unsigned full_edge;
+    bit          seen [4][int unsigned];
+
+    load_log.delete();
+    load_log_on = 1;
+    store_index = 0;
+    load_index = 0;
+    offer_gaps = 0;
+    full_edge = 0;
+    start = now + 2;
+    window_start = start + SHARE_WARMUP;
+    window_end = window_start + SHARE_WINDOW;
+    while (now < window_end) begin
+      while (store_plan.size() < 4) begin
+        store_at((store_index / store_words.size()) % 16, way, store_words[store_index % store_words.size()], 0,
+                 start);
+        store_index++;
+      end
+      for (int p = 0; p < 2; p++)
+        while (load_plan[p].size() < 4) begin
+          load_at(p, 16 + (load_index + 7 * p) % 16, way, load_words[p], 0, start);
+          load_index++;
+        end
+      // Both streams stand at every edge, and the stores back up into a full queue before the window
+      if (now > start + 4) begin
+        if (st_valid !== 1'b1 || ld_req_valid !== 2'b11)
+          offer_gaps++;
+        if (st_valid === 1'b1 && st_ready !== 1'b1 && full_edge == 0)
+          full_edge = now;
+      end
+      @(posedge clk);
+    end
+    wait_idle();
+    load_log_on = 0;
+    if (offer_gaps != 0)
+      fail($sformatf("%s: the LSU missed a store or load offer at %0d edges of the stream", what, offer_gaps));
+    if (full_edge == 0 || full_edge >= window_start)
+      fail($sformatf("%s: the stores did not fill the queue before the window at edge %0d, so a commit may not have waited at every chance",
+                     what, window_start));
+
+    foreach (load_log[i])
+      if (load_log[i].way == way && load_log[i].response_edge >= window_start &&
+          load_log[i].response_edge < window_end)
+        seen[load_log[i].addr[5:4]][load_log[i].response_edge] = 1;
+    for (int word = 0; word < 4; word++)
+      served[word] = seen[word].num();
+    note($sformatf("%s: stores to way %0d from edge %0d, queue full at %0d, window of %0d edges from %0d", what, way,
+                   start, full_edge, SHARE_WINDOW, window_start));
+  endtask
+
+  // Three streams, each on a way of its own. One bank: the stores and both ports on bank 5, so no other commit
+  // of the way loses to loads, the plan's case of four cycles in six. Two banks: stores to banks 8 and 9 in
+  // turn and one port on each, so commits to the other bank lose to loads between a commit's attempts, and
+  // win there too. Four banks: stores to banks 12 to 15 in turn and the ports on banks 12 and 13, so the
+  // commits to the two banks without loads win between the attempts as well.
+  task automatic test_load_share();
+    int unsigned served [4];
+    bit          contested [4];
+    string       cases [3] = '{"one bank", "two banks", "four banks"};
+    logic [1:0]  ways [3] = '{2'd1, 2'd2, 2'd3};
+    logic [1:0]  store_words [3][$];
+    logic [1:0]  load_words [3][2];
+
+    store_words[0] = '{2'd1};
+    store_words[1] = '{2'd0, 2'd1};
+    store_words[2] = '{2'd0, 2'd1, 2'd2, 2'd3};
+    load_words[0] = '{2'd1, 2'd1};
+    load_words[1] = '{2'd0, 2'd1};
+    load_words[2] = '{2'd0, 2'd1};
+
+    fill_sets(0, 32, 4'b1110);
+    foreach (cases[c]) begin
+      share_stream(ways[c], store_words[c], load_words[c], cases[c], served);
+      contested = '{default: 0};
+      contested[load_words[c][0]] = 1;
+      contested[load_words[c][1]] = 1;
+      for (int word = 0; word < 4; word++) begin
+        int unsigned bank;
+        int unsigned permille;
+        string       figure;
+        if (!contested[word])
+          continue;
+        bank = 4 * ways[c] + word;
+        figure = "";
+        if (c == 0)
+          figure = 6 * served[word] >= 4 * SHARE_WINDOW ? ", reaches 4 of 6" : ", short of 4 of 6";
+        permille = (1000 * served[word] + SHARE_WINDOW / 2) / SHARE_WINDOW;
+        $display("LOAD SHARE bank %0d: %0d of %0d (%s, %0d.%0d%%%s)", bank, served[word], SHARE_WINDOW, cases[c],
+                 permille / 10, permille % 10, figure);
+        if (3 * served[word] < SHARE_WINDOW)
+          fail($sformatf("%s: bank %0d served loads in %0d of %0d cycles, below the bound of one in three (%0d)",
+                         cases[c], bank, served[word], SHARE_WINDOW, SHARE_WINDOW / 3));
+      end
+      drain();
+    end
+    check_counters();
+  endtask
+
+  // ------------------------------------------------------------------
   // MAIN
   // ------------------------------------------------------------------
 
@@ -3651,18 +4313,44 @@
         test_read_retry();
       end
       "acquire":       test_acquire();
-      "fill_evict":    test_fill_evict();
-      "bank_conflict": test_bank_conflict();
+      "fill_evict": begin
+        test_fill_evict();
+        test_commit_fill();
+      end
+      "bank_conflict": begin
+        test_bank_conflict();
+        test_commit_stream();
+        test_commit_ways();
+        test_commit_hold();
+        test_commit_wait();
+        test_commit_hazard();
+        test_load_share();
+      end
       "full_queue":    test_full_queue();
       "core_reset": begin
         test_core_reset();
         test_reg_core_reset();
+        test_commit_reset();
+        test_commit_reset_first();
+      end
+      "reg_reset": begin
+        test_reg_reset();
+        test_commit_reg_reset();
       end
-      "reg_reset":     test_reg_reset();
       "regs":          test_regs();
       "reg_core_reset": test_reg_core_reset();
       "read_retry":    test_read_retry();
       "random":        test_random();
+      "commit_stream": test_commit_stream();
+      "commit_ways":   test_commit_ways();
+      "commit_hold":   test_commit_hold();
+      "commit_reset":  test_commit_reset();
+      "commit_fill":   test_commit_fill();
+      "commit_wait":   test_commit_wait();
+      "commit_hazard": test_commit_hazard();
+      "commit_reg_reset": test_commit_reg_reset();
+      "commit_reset_first": test_commit_reset_first();
+      "load_share":    test_load_share();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
