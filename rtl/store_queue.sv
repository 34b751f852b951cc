// Store queue entries with allocation, commit pick, in-order release and the snoop and load compares.
module store_queue #(
  parameter int SQ_DEPTH = 48,
  localparam int INDEX_BITS = $clog2(SQ_DEPTH),
  localparam int POINTER_BITS = INDEX_BITS + 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         live,
  input  logic                         scan_en,

  // RETIRE PORT
  input  logic                         st_valid,
  output logic                         st_ready,
  input  logic [39:4]                  st_addr,
  input  logic [1:0]                   st_way,
  input  logic [15:0]                  st_mask,
  input  logic                         st_fence,
  output logic                         store_accept,
  output logic [INDEX_BITS-1:0]        store_index,
  input  logic                         early_commit,

  // COMMIT
  output logic                         pick_valid,
  output logic [INDEX_BITS-1:0]        pick_index,
  output logic [3:0]                   pick_bank,
  output logic [7:0]                   pick_set,
  output logic [15:0]                  pick_mask,
  output logic [2:0]                   pick_epoch,
  input  logic                         cancel_valid,
  input  logic [INDEX_BITS-1:0]        cancel_index,
  input  logic                         complete_valid,
  input  logic [INDEX_BITS-1:0]        complete_index,
  input  logic [2:0]                   complete_epoch,

  // LOAD HAZARD
  input  logic [1:0][39:4]             hazard_addr,
  input  logic [1:0][POINTER_BITS-1:0] hazard_horizon,
  input  logic [1:0]                   hazard_check,
  output logic [1:0]                   hazard_hit,

  // POINTERS
  output logic [POINTER_BITS-1:0]      head,
  output logic [POINTER_BITS-1:0]      tail_next,
  output logic                         not_empty_next,
  output logic [INDEX_BITS-1:0]        youngest_next,
  output logic [6:0]                   count,
  output logic                         release_valid,
  output logic [INDEX_BITS-1:0]        release_index,

  // SNOOP
  input  logic [39:6]                  snoop_line,
  output logic [SQ_DEPTH-1:0]          snoop_match,
  output logic [SQ_DEPTH-1:0]          blocking,
  input  logic [SQ_DEPTH-1:0]          nack_mark,
  input  logic                         nack_new
);

  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(SQ_DEPTH - 1);

  // ENTRY STATE
  logic [SQ_DEPTH-1:0]                 entry_valid;
  logic [SQ_DEPTH-1:0]                 entry_committed;
  logic [SQ_DEPTH-1:0]                 entry_picked;
  logic [SQ_DEPTH-1:0]                 entry_no_early;
  logic [SQ_DEPTH-1:0]                 entry_successor;
  logic [SQ_DEPTH-1:0]                 entry_depends;
  logic [SQ_DEPTH-1:0][INDEX_BITS-1:0] entry_predecessor;
  logic [SQ_DEPTH-1:0][39:4]           entry_addr;
  logic [SQ_DEPTH-1:0][1:0]            entry_way;
  logic [SQ_DEPTH-1:0][15:0]           entry_mask;
  logic [SQ_DEPTH-1:0][2:0]            entry_epoch;
  logic [SQ_DEPTH-1:0]                 entry_write;

  // QUEUE STATE
  logic [POINTER_BITS-1:0]             tail;
  logic                                ready_q;
  logic                                release_q;
  logic [2:0]                          last_epoch;
  logic [2:0]                          head_epoch;
  logic [7:0][6:0]                     uncommitted;
  logic [7:0]                          older_busy;
  logic                                last_pick_valid;
  logic [3:0]                          last_pick_bank;

  // STORE ACCEPTED AT THE LAST EDGE
  logic                                new_valid;
  logic [INDEX_BITS-1:0]               new_index;
  logic [39:4]                         new_addr;
  logic [1:0]                          new_way;
  logic [15:0]                         new_mask;
  logic [2:0]                          new_epoch;
  logic                                new_no_early;

  // DERIVED
  logic                                accept;
  logic [2:0]                          accept_epoch;
  logic [2:0]                          fence_epoch;
  logic [INDEX_BITS-1:0]               head_index;
  logic [INDEX_BITS-1:0]               tail_index;
  logic [POINTER_BITS-1:0]             head_plus_one;
  logic [POINTER_BITS-1:0]             tail_plus_one;
  logic [6:0]                          count_kept;
  logic [6:0]                          count_grown;
  logic [6:0]                          count_next;
  logic [2:0]                          kept_head_epoch;
  logic [2:0]                          head_epoch_next;
  logic [2:0]                          last_epoch_next;
  logic                                epochs_full;
  logic                                epochs_full_fenced;
  logic                                ready_idle;
  logic                                ready_plain;
  logic                                ready_fenced;
  logic [SQ_DEPTH-1:0]                 head_onehot;
  logic [SQ_DEPTH-1:0]                 head_next_onehot;
  logic [SQ_DEPTH-1:0]                 new_onehot;
  logic [2:0]                          next_head_epoch;
  logic [SQ_DEPTH-1:0]                 completing;
  logic [SQ_DEPTH-1:0]                 uncommitted_next;
  logic [SQ_DEPTH-1:0]                 committed_next;
  logic [7:0][6:0]                     epoch_count_next;
  logic [7:0]                          epoch_busy_next;
  logic [7:0]                          older_busy_next;
  logic [SQ_DEPTH-1:0]                 older_epoch_busy;
  logic [SQ_DEPTH-1:0]                 at_or_after_head;
  logic [SQ_DEPTH-1:0]                 new_word_match;
  logic [SQ_DEPTH-1:0]                 chain_tail;
  logic                                new_blocked;
  logic                                new_eligible;
  logic [INDEX_BITS-1:0]               chain_tail_index;
  logic [SQ_DEPTH-1:0]                 eligible;
  logic [SQ_DEPTH-1:0]                 eligible_from_head;
  logic                                older_any;
  logic [SQ_DEPTH-1:0]                 older_pick;
  logic [SQ_DEPTH-1:0]                 pick_onehot;

  // POINTER ARITHMETIC
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer[INDEX_BITS-1:0] == LAST_INDEX) begin
      advance = {~pointer[POINTER_BITS-1], {INDEX_BITS{1'b0}}};
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [SQ_DEPTH-1:0] onehot);
    encode = '0;
    for (int index = 0; index < SQ_DEPTH; index++) begin
      if (onehot[index]) begin
        encode = encode | INDEX_BITS'(index);
      end
    end
  endfunction

  function automatic logic [SQ_DEPTH-1:0] lowest(input logic [SQ_DEPTH-1:0] vector);
    lowest = vector & (~vector + 1'b1);
  endfunction

  assign new_no_early = nack_new;
  assign head_index = head[INDEX_BITS-1:0];
  assign tail_index = tail[INDEX_BITS-1:0];
  assign head_plus_one = advance(head);
  assign tail_plus_one = advance(tail);

  // ACCEPT AND RELEASE
  assign accept = st_valid && st_ready;
  assign accept_epoch = last_epoch + 3'(st_fence);
  assign fence_epoch = last_epoch + 3'd1;
  assign last_epoch_next = accept ? accept_epoch : last_epoch;
  assign store_accept = accept;
  assign store_index = tail_index;
  assign st_ready = ready_q && live;

  // The release of the head entry is decided one edge ahead and comes from a flop.
  assign release_valid = release_q;
  assign release_index = head_index;

  assign count_kept = count - 7'(release_valid);
  assign count_grown = count_kept + 7'd1;
  assign count_next = accept ? count_grown : count_kept;
  assign tail_next = accept ? tail_plus_one : tail;
  assign not_empty_next = (count_kept != 7'd0) || accept;
  assign youngest_next = accept ? tail_index : ((tail_index == '0) ? LAST_INDEX : tail_index - 1'b1);

  // HEAD EPOCH
  always_comb begin
    next_head_epoch = 3'd0;
    for (int index = 0; index < SQ_DEPTH; index++) begin
      head_onehot[index] = (head_index == INDEX_BITS'(index));
      head_next_onehot[index] = release_valid ? (head_plus_one[INDEX_BITS-1:0] == INDEX_BITS'(index)) : head_onehot[index];
      new_onehot[index] = new_valid && (new_index == INDEX_BITS'(index));
      if (head_plus_one[INDEX_BITS-1:0] == INDEX_BITS'(index)) begin
        next_head_epoch = next_head_epoch | entry_epoch[index];
      end
    end
  end

  assign kept_head_epoch = release_valid ? next_head_epoch : head_epoch;
  assign head_epoch_next = (count_kept == 7'd0) ? accept_epoch : kept_head_epoch;

  // READY
  // A ninth epoch in the queue would reuse an epoch number, so the port stops at eight. The three
  // outcomes of the retire port are prepared from flops, and st_valid and st_fence pick one last.
  assign epochs_full = (count_kept != 7'd0) && (last_epoch - kept_head_epoch == 3'd7);
  assign epochs_full_fenced = (count_kept != 7'd0) && (fence_epoch - kept_head_epoch == 3'd7);
  assign ready_idle = (count_kept != 7'(SQ_DEPTH)) && !epochs_full;
  assign ready_plain = (count_grown != 7'(SQ_DEPTH)) && !epochs_full;
  assign ready_fenced = (count_grown != 7'(SQ_DEPTH)) && !epochs_full_fenced;

  // NEXT RELEASE
  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      committed_next[index] = entry_valid[index] && (entry_committed[index] || completing[index]);
    end
  end

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 7'd0;
      ready_q <= 1'b1;
      release_q <= 1'b0;
      last_epoch <= 3'd0;
      head_epoch <= 3'd0;
      new_valid <= 1'b0;
      last_pick_valid <= 1'b0;
    end else begin
      if (release_valid) begin
        head <= head_plus_one;
      end
      if (accept) begin
        tail <= tail_plus_one;
      end
      last_epoch <= last_epoch_next;
      count <= count_next;
      head_epoch <= head_epoch_next;
      if (!accept) begin
        ready_q <= ready_idle;
      end else if (st_fence) begin
        ready_q <= ready_fenced;
      end else begin
        ready_q <= ready_plain;
      end
      release_q <= |(committed_next & head_next_onehot);
      new_valid <= accept;
      last_pick_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_index <= tail_index;
    new_addr <= st_addr;
    new_way <= st_way;
    new_mask <= st_mask;
    new_epoch <= accept_epoch;
    last_pick_bank <= pick_bank;
  end

  // UNCOMMITTED STORES PER EPOCH
  // A store is counted one edge after its accept. No younger epoch is queued by then, so the late
  // count changes no decision, and the counters stay off the retire port inputs.
  always_comb begin
    for (int epoch = 0; epoch < 8; epoch++) begin
      epoch_count_next[epoch] = uncommitted[epoch] + 7'(new_valid && (new_epoch == 3'(epoch))) - 7'(complete_valid && (complete_epoch == 3'(epoch)));
      epoch_busy_next[epoch] = (epoch_count_next[epoch] != 7'd0);
    end
  end

  // OLDER EPOCHS STILL UNCOMMITTED
  // older_busy[e] is set when an epoch between the head's and e has an uncommitted store. It is
  // registered from the head epoch before this edge's accept, which differs from the real one only
  // when the queue empties, and every count is zero then.
  always_comb begin
    for (int epoch = 0; epoch < 8; epoch++) begin
      older_busy_next[epoch] = 1'b0;
      for (int step = 0; step < 8; step++) begin
        if (3'(step) < 3'(3'(epoch) - kept_head_epoch)) begin
          older_busy_next[epoch] = older_busy_next[epoch] | epoch_busy_next[3'(kept_head_epoch + 3'(step))];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncommitted <= '0;
      older_busy <= 8'd0;
    end else begin
      uncommitted <= epoch_count_next;
      older_busy <= older_busy_next;
    end
  end

  // ENTRY VIEWS
  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      completing[index] = complete_valid && (complete_index == INDEX_BITS'(index));
      uncommitted_next[index] = entry_valid[index] && !entry_committed[index] && !completing[index];
      older_epoch_busy[index] = older_busy[entry_epoch[index]];
      blocking[index] = entry_valid[index] && (!entry_committed[index] || older_epoch_busy[index]);
      snoop_match[index] = entry_valid[index] && (entry_addr[index][39:6] == snoop_line);
      at_or_after_head[index] = (INDEX_BITS'(index) >= head_index);
    end
  end

  // SAME-WORD ORDER
  // A new entry waits on the youngest older store to its word, found one cycle after its accept.
  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      new_word_match[index] = entry_valid[index] && !entry_committed[index] && (entry_addr[index] == new_addr) && !new_onehot[index];
      chain_tail[index] = new_word_match[index] && !entry_successor[index] && !completing[index];
    end
    new_blocked = new_valid && (|new_word_match);
    chain_tail_index = encode(chain_tail);
  end

  // COMMIT PICK
  // The store accepted at the last edge is the youngest, so it is picked only when no other entry is
  // eligible. Its same-word compare then chooses between two finished picks instead of feeding the
  // priority tree.
  always_comb begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      eligible[index] = entry_valid[index]
                        && !entry_committed[index]
                        && !entry_picked[index]
                        && !entry_depends[index]
                        && !new_onehot[index]
                        && !(last_pick_valid && ({entry_way[index], entry_addr[index][5:4]} == last_pick_bank))
                        && (!older_epoch_busy[index] || (early_commit && !entry_no_early[index]));
    end
    new_eligible = new_valid
                   && !new_blocked
                   && !(last_pick_valid && ({new_way, new_addr[5:4]} == last_pick_bank))
                   && (!older_busy[new_epoch] || (early_commit && !new_no_early));
    eligible_from_head = eligible & at_or_after_head;
    older_any = |eligible;
    if (|eligible_from_head) begin
      older_pick = lowest(eligible_from_head);
    end else begin
      older_pick = lowest(eligible);
    end
    pick_onehot = older_any ? older_pick : (new_onehot & {SQ_DEPTH{new_eligible}});
  end

  assign pick_valid = older_any || new_eligible;

  always_comb begin
    pick_bank = 4'd0;
    pick_set = 8'd0;
    pick_mask = 16'd0;
    pick_epoch = 3'd0;
    pick_index = '0;
    for (int index = 0; index < SQ_DEPTH; index++) begin
      if (older_pick[index]) begin
        pick_bank = pick_bank | {entry_way[index], entry_addr[index][5:4]};
        pick_set = pick_set | entry_addr[index][13:6];
        pick_mask = pick_mask | entry_mask[index];
        pick_epoch = pick_epoch | entry_epoch[index];
        pick_index = pick_index | INDEX_BITS'(index);
      end
    end
    if (!older_any) begin
      pick_bank = {new_way, new_addr[5:4]};
      pick_set = new_addr[13:6];
      pick_mask = new_mask;
      pick_epoch = new_epoch;
      pick_index = new_index;
    end
  end

  // LOAD HAZARD
  // A load checks the stores accepted up to its own accepting edge, from the head to its horizon.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [INDEX_BITS-1:0] horizon_index;
      logic                  wrapped;
      logic [SQ_DEPTH-1:0]   in_range;
      horizon_index = hazard_horizon[port][INDEX_BITS-1:0];
      wrapped = hazard_horizon[port][POINTER_BITS-1] != head[POINTER_BITS-1];
      for (int index = 0; index < SQ_DEPTH; index++) begin
        if (horizon_index > head_index) begin
          in_range[index] = at_or_after_head[index] && (INDEX_BITS'(index) < horizon_index);
        end else if (horizon_index < head_index) begin
          in_range[index] = at_or_after_head[index] || (INDEX_BITS'(index) < horizon_index);
        end else begin
          in_range[index] = wrapped;
        end
      end
      hazard_hit[port] = 1'b0;
      for (int index = 0; index < SQ_DEPTH; index++) begin
        if (uncommitted_next[index] && in_range[index] && (entry_addr[index] == hazard_addr[port])) begin
          hazard_hit[port] = hazard_check[port];
        end
      end
    end
  end

  // ENTRY STATE UPDATE
  always_ff @(posedge clk) begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      if (!rst_n) begin
        entry_valid[index] <= 1'b0;
      end else if (accept && (tail_index == INDEX_BITS'(index))) begin
        entry_valid[index] <= 1'b1;
      end else if (release_valid && (head_index == INDEX_BITS'(index))) begin
        entry_valid[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SQ_DEPTH; index++) begin
      if (accept && (tail_index == INDEX_BITS'(index))) begin
        entry_committed[index] <= 1'b0;
        entry_picked[index] <= 1'b0;
        entry_no_early[index] <= 1'b0;
        entry_successor[index] <= 1'b0;
        entry_depends[index] <= 1'b0;
      end else begin
        if (completing[index]) begin
          entry_committed[index] <= 1'b1;
        end
        if (pick_onehot[index]) begin
          entry_picked[index] <= 1'b1;
        end else if (cancel_valid && (cancel_index == INDEX_BITS'(index))) begin
          entry_picked[index] <= 1'b0;
        end
        if (nack_mark[index] || (new_onehot[index] && new_no_early)) begin
          entry_no_early[index] <= 1'b1;
        end
        if (new_valid && chain_tail[index]) begin
          entry_successor[index] <= 1'b1;
        end
        if (new_onehot[index]) begin
          entry_depends[index] <= |chain_tail;
          entry_predecessor[index] <= chain_tail_index;
        end else if (complete_valid && (entry_predecessor[index] == complete_index)) begin
          entry_depends[index] <= 1'b0;
        end
      end
    end
  end

  // ENTRY PAYLOAD
  // Each entry's payload sits behind its own clock gate, opened only by its allocation.
  for (genvar index = 0; index < SQ_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [39:4] addr_q;
    logic [1:0]  way_q;
    logic [15:0] mask_q;
    logic [2:0]  epoch_q;

    assign entry_write[index] = accept && (tail_index == INDEX_BITS'(index));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= st_addr;
      way_q <= st_way;
      mask_q <= st_mask;
      epoch_q <= accept_epoch;
    end

    assign entry_addr[index] = addr_q;
    assign entry_way[index] = way_q;
    assign entry_mask[index] = mask_q;
    assign entry_epoch[index] = epoch_q;
  end

endmodule
