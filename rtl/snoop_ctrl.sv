// Snoop slots with compare results, hold, timeout, responses, data jobs and credits.
module snoop_ctrl #(
  parameter int SQ_DEPTH = 48,
  localparam int INDEX_BITS = $clog2(SQ_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   live,
  output logic                   link_up,

  // SNOOP REQUEST AND RESPONSE
  input  logic                   snp_valid,
  input  logic [39:6]            snp_addr,
  input  logic [1:0]             snp_way,
  input  logic [1:0]             snp_type,
  input  logic [1:0]             snp_id,
  output logic                   snp_credit,
  output logic                   rsp_valid,
  output logic [1:0]             rsp_id,
  output logic                   rsp_nack,

  // NOTICE AND COMPARE
  output logic                   inv_valid,
  output logic [39:6]            inv_addr,
  output logic                   compare_valid,
  output logic                   compare_removing,
  output logic [39:6]            compare_line,

  // STORE QUEUE
  input  logic [SQ_DEPTH-1:0]    queue_match,
  input  logic [SQ_DEPTH-1:0]    queue_blocking,
  output logic [SQ_DEPTH-1:0]    nack_mark,
  output logic                   nack_new,
  input  logic                   st_valid,
  input  logic [39:6]            st_line,
  input  logic                   store_accept,
  input  logic [INDEX_BITS-1:0]  store_index,

  // LOAD PORTS
  input  logic [1:0][2:0]        load_entry_valid,
  input  logic [1:0][2:0][39:6]  load_entry_line,
  input  logic [1:0][2:0]        load_head,
  input  logic [1:0]             load_req_valid,
  input  logic [1:0][39:6]       load_req_line,
  input  logic [1:0]             load_response,

  // ACQUIRE TABLE
  output logic [3:0]             slot_removing,
  output logic [3:0][39:6]       slot_line,

  // CONTROL
  input  logic [15:0]            timeout,

  // DATA JOBS
  output logic                   job_valid,
  output logic [1:0]             job_id,
  output logic [7:0]             job_set,
  output logic [1:0]             job_way,
  input  logic                   job_done,
  input  logic [1:0]             job_done_id,

  // EVENTS
  output logic                   snoop_event,
  output logic                   nack_event,
  output logic                   error_event,
  output logic [2:0]             busy_count
);

  localparam logic [1:0] TYPE_INV = 2'd0;
  localparam logic [1:0] TYPE_READ = 2'd1;
  localparam logic [1:0] TYPE_EVICT = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // SLOT STATE
  logic [3:0]                slot_busy;
  logic [3:0]                slot_waiting;
  logic [3:0]                slot_due;
  logic [3:0]                slot_due_nack;
  logic [3:0][1:0]           slot_type;
  logic [3:0][1:0]           slot_way;
  logic [3:0]                slot_held;
  logic [3:0]                port_held;
  logic [3:0]                nack_sent;
  logic                      new_valid;
  logic [INDEX_BITS-1:0]     new_index;
  logic [3:0][15:0]          slot_wait;
  logic [3:0][SQ_DEPTH-1:0]  slot_hits;
  logic [3:0][1:0][2:0]      slot_loads;

  // COMPARE REGISTER
  logic                      compare_q;
  logic [1:0]                compare_id;
  logic [1:0]                compare_type;
  logic                      compare_reserved;
  logic [1:0]                compare_way;
  logic [3:0]                compare_slot;
  logic [3:0]                slot_loading;
  logic                      compare_port_match;
  logic [3:0]                slot_take;
  logic                      snoop_error;
  logic                      compare_snoop;

  // RESPONSE AND CREDITS
  logic                      rsp_valid_q;
  logic                      link_q;
  logic [2:0]                credits_owed;
  logic                      credit_q;

  // DERIVED
  logic                      snoop_take;
  logic [3:0]                port_match;
  logic [3:0][SQ_DEPTH-1:0]  hits_now;
  logic [3:0]                held_now;
  logic [3:0]                held;
  logic [3:0][1:0][2:0]      loads_now;
  logic [1:0][2:0]           compare_loads;
  logic [3:0]                answer_ready;
  logic [3:0]                answer_nack;
  logic [3:0]                launch;
  logic                      launch_nack;
  logic [1:0]                launch_id;
  logic [3:0]                slot_free;
  logic [2:0]                frees;

  // SNOOP CAPTURE
  // A snoop naming a busy slot breaks the credit rule and is dropped. The east register takes every
  // snoop, and the slot copies it at the end of the compare cycle, so that the port inputs reach only
  // a few flops.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_take[slot] = snp_valid && live && (snp_id == 2'(slot)) && !slot_busy[slot];
    end
  end

  assign snoop_take = |slot_take;
  assign snoop_error = snp_valid && live && ((snp_id == 2'd0 && slot_busy[0])
                                             || (snp_id == 2'd1 && slot_busy[1])
                                             || (snp_id == 2'd2 && slot_busy[2])
                                             || (snp_id == 2'd3 && slot_busy[3])
                                             || (snp_type == TYPE_RESERVED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      error_event <= 1'b0;
    end else begin
      compare_q <= snoop_take;
      error_event <= snoop_error;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_valid) begin
      compare_line <= snp_addr;
      compare_id <= snp_id;
      compare_type <= snp_type;
      compare_way <= snp_way;
    end
  end

  // A reserved type gets no compare and no notice, and is answered NACK one cycle later.
  assign compare_reserved = (compare_type == TYPE_RESERVED);
  assign compare_snoop = compare_q && !compare_reserved;
  assign compare_valid = compare_snoop;
  assign compare_removing = (compare_type == TYPE_INV) || (compare_type == TYPE_EVICT);
  assign inv_valid = compare_snoop && live;
  assign inv_addr = compare_line;

  // RETIRE PORT COMPARE
  // A slot in its compare cycle has its line in the east register only.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      compare_slot[slot] = compare_snoop && (compare_id == 2'(slot));
      slot_loading[slot] = compare_q && (compare_id == 2'(slot));
      port_match[slot] = st_valid && (st_line == slot_line[slot]);
    end
    compare_port_match = st_valid && (st_line == compare_line);
  end

  // LOAD SET AT THE COMPARE
  // Responses of a port come in order, so a count of responses still to come covers the load set.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [2:0] line_hit;
      logic [2:0] position;
      for (int entry = 0; entry < 3; entry++) begin
        line_hit[entry] = load_entry_valid[port][entry] && (load_entry_line[port][entry] == compare_line);
      end
      compare_loads[port] = 3'd0;
      position = load_head[port];
      for (int step = 0; step < 3; step++) begin
        if (|(position & line_hit)) begin
          compare_loads[port] = 3'(step + 1);
        end
        position = {position[1:0], position[2]};
      end
      if (load_req_valid[port] && (load_req_line[port] == compare_line)) begin
        compare_loads[port] = 3'(load_entry_valid[port][0]) + 3'(load_entry_valid[port][1]) + 3'(load_entry_valid[port][2]) + 3'd1;
      end
    end
  end

  // HOLDERS
  // The retire-port compare only feeds port_held. A store accepted at the last edge gets its hit bit
  // from that register now, in place of the stale bit of the entry's previous store.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic in_compare;
      in_compare = compare_slot[slot];
      for (int index = 0; index < SQ_DEPTH; index++) begin
        if (in_compare) begin
          hits_now[slot][index] = queue_match[index];
        end else if (new_valid && (new_index == INDEX_BITS'(index))) begin
          hits_now[slot][index] = port_held[slot];
        end else begin
          hits_now[slot][index] = slot_hits[slot][index];
        end
      end
      // Loads hold only a snoop that removes the line. A READ leaves the line in place, so a load of it
      // returns the line's data whenever it reads.
      for (int port = 0; port < 2; port++) begin
        loads_now[slot][port] = in_compare ? (compare_removing ? compare_loads[port] : 3'd0) : slot_loads[slot][port];
      end
      held_now[slot] = (|(hits_now[slot] & queue_blocking))
                       || (loads_now[slot][0] != 3'd0)
                       || (loads_now[slot][1] != 3'd0);
    end
  end

  // The presented store is registered apart from the other holders, so that the line compare at
  // the retire port ends at a flop.
  assign held = slot_held | port_held;

  // ANSWER
  // The hold flag of a slot is one cycle old, and the wait counter counts the cycles it covers.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      answer_ready[slot] = slot_due[slot] || (slot_waiting[slot] && (!held[slot] || ((timeout != 16'd0) && (slot_wait[slot] >= timeout))));
      answer_nack[slot] = slot_due[slot] ? slot_due_nack[slot] : held[slot];
    end
    launch = 4'd0;
    launch_id = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (answer_ready[slot]) begin
        launch = 4'd0;
        launch[slot] = 1'b1;
        launch_id = 2'(slot);
      end
    end
    launch_nack = answer_nack[launch_id];
  end

  // DATA JOB
  assign job_valid = (|launch) && !launch_nack && ((slot_type[launch_id] == TYPE_READ) || (slot_type[launch_id] == TYPE_EVICT));
  assign job_id = launch_id;
  assign job_set = slot_line[launch_id][13:6];
  assign job_way = slot_way[launch_id];

  // NO-EARLY MARKS
  // A launching slot is never in its compare cycle, so its hits are current except for a store
  // accepted at the launch edge. That store is marked through nack_new in the next cycle, from the
  // registered compare, before the pick can see it.
  assign nack_mark = ((|launch) && launch_nack && (slot_type[launch_id] != TYPE_RESERVED)) ? hits_now[launch_id] : '0;
  assign nack_new = new_valid && (|(nack_sent & port_held));

  // SLOT RELEASE
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_free[slot] = (launch[slot] && !job_valid) || (job_done && (job_done_id == 2'(slot)));
    end
    frees = 3'(slot_free[0]) + 3'(slot_free[1]) + 3'(slot_free[2]) + 3'(slot_free[3]);
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (!rst_n) begin
        slot_busy[slot] <= 1'b0;
        slot_waiting[slot] <= 1'b0;
        slot_due[slot] <= 1'b0;
      end else begin
        // A free slot has no answer pending, so a new snoop only sets it busy.
        if (slot_take[slot]) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_free[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
        if (compare_slot[slot]) begin
          slot_waiting[slot] <= 1'b1;
        end else if (launch[slot]) begin
          slot_waiting[slot] <= 1'b0;
        end else if (answer_ready[slot]) begin
          slot_waiting[slot] <= 1'b0;
        end
        slot_due[slot] <= (answer_ready[slot] && !launch[slot]) || (compare_q && compare_reserved && (compare_id == 2'(slot)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (compare_q && (compare_id == 2'(slot))) begin
        slot_line[slot] <= compare_line;
        slot_type[slot] <= compare_type;
        slot_way[slot] <= compare_way;
        slot_due_nack[slot] <= 1'b1;
      end else if (answer_ready[slot] && !slot_due[slot]) begin
        slot_due_nack[slot] <= answer_nack[slot];
      end
      if (compare_slot[slot]) begin
        slot_wait[slot] <= 16'd0;
      end else if (slot_wait[slot] != 16'hFFFF) begin
        slot_wait[slot] <= slot_wait[slot] + 16'd1;
      end
      slot_held[slot] <= held_now[slot];
      port_held[slot] <= compare_slot[slot] ? compare_port_match : port_match[slot];
      slot_hits[slot] <= hits_now[slot];
      for (int port = 0; port < 2; port++) begin
        slot_loads[slot][port] <= loads_now[slot][port] - 3'((loads_now[slot][port] != 3'd0) && load_response[port]);
      end
    end
  end

  // A slot gets its line and type at the end of its compare cycle, and the compare covers that cycle.
  assign slot_removing = slot_busy & ~slot_loading & {(slot_type[3] == TYPE_INV) || (slot_type[3] == TYPE_EVICT),
                                      (slot_type[2] == TYPE_INV) || (slot_type[2] == TYPE_EVICT),
                                      (slot_type[1] == TYPE_INV) || (slot_type[1] == TYPE_EVICT),
                                      (slot_type[0] == TYPE_INV) || (slot_type[0] == TYPE_EVICT)};

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      nack_sent <= 4'd0;
      new_valid <= 1'b0;
    end else begin
      rsp_valid_q <= |launch;
      nack_sent <= (launch_nack && (slot_type[launch_id] != TYPE_RESERVED)) ? launch : 4'd0;
      new_valid <= store_accept;
    end
  end

  always_ff @(posedge clk) begin
    new_index <= store_index;
  end

  always_ff @(posedge clk) begin
    rsp_id <= launch_id;
    rsp_nack <= nack_event;
  end

  assign rsp_valid = rsp_valid_q && live;
  assign snoop_event = |launch;
  assign nack_event = (|launch) && launch_nack;

  // LINK AND CREDITS
  // Four credits are owed at reset and go out one per cycle once the link is up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      credits_owed <= 3'd4;
      credit_q <= 1'b0;
    end else begin
      link_q <= 1'b1;
      credit_q <= link_q && (credits_owed != 3'd0);
      credits_owed <= credits_owed - 3'(link_q && (credits_owed != 3'd0)) + frees;
    end
  end

  assign link_up = link_q;
  assign snp_credit = credit_q && live;

  // STATUS
  assign busy_count = 3'(slot_busy[0]) + 3'(slot_busy[1]) + 3'(slot_busy[2]) + 3'(slot_busy[3]);

endmodule
