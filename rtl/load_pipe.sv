// Load port with its request buffer, bank request, store-hazard check and response register.
module load_pipe #(
  parameter int POINTER_BITS = 7
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    live,

  // REQUEST
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [39:4]             req_addr,
  input  logic [1:0]              req_way,
  input  logic                    req_acq,
  input  logic [5:0]              req_id,

  // RESPONSE
  output logic                    rsp_valid,
  output logic [5:0]              rsp_id,
  output logic                    rsp_acq,
  output logic [127:0]            rsp_data,

  // BANK REQUEST
  output logic                    bank_valid,
  output logic [3:0]              bank_index,
  output logic [7:0]              bank_set,
  input  logic                    bank_grant,
  input  logic [127:0]            read_data,

  // STORE HAZARD
  input  logic [POINTER_BITS-1:0] queue_head,
  input  logic [POINTER_BITS-1:0] queue_tail_next,
  input  logic                    queue_not_empty_next,
  output logic [39:4]             hazard_addr,
  output logic [POINTER_BITS-1:0] hazard_horizon,
  output logic                    hazard_check,
  input  logic                    hazard_hit,

  // ACQUIRE
  input  logic                    acquire_allowed,
  output logic                    acquire_reserved,
  output logic                    acquire_serve,
  output logic [39:6]             acquire_line,
  output logic [5:0]              acquire_id,

  // ORDER AND SNOOP VIEW
  output logic [2:0]              entry_valid,
  output logic [2:0][39:6]        entry_line,
  output logic [2:0]              head,
  output logic [2:0]              tail,
  output logic [2:0]              candidate,
  output logic                    accept,
  output logic                    response_launch
);

  // Buffer positions are one-hot, head and tail rotating through three entries.
  logic [2:0][39:4]             entry_addr;
  logic [2:0][1:0]              entry_way;
  logic [2:0]                   entry_acq;
  logic [2:0][5:0]              entry_id;
  logic [2:0][POINTER_BITS-1:0] entry_horizon;
  logic [2:0]                   entry_done;
  logic                         head_in_read;
  logic [2:0]                   head_next_slot;
  logic                         blocked;
  logic                         ready_q;
  logic                         rsp_valid_q;
  logic                         win;
  logic                         keep;
  logic                         candidate_valid;
  logic                         candidate_acq;
  logic [39:4]                  candidate_addr;
  logic [1:0]                   candidate_way;
  logic [POINTER_BITS-1:0]      candidate_horizon;
  logic                         candidate_done;
  logic                         head_acq;
  logic [5:0]                   head_id;
  logic [2:0]                   valid_next;
  logic [2:0]                   kept;
  logic [1:0]                   waiting_kept;
  logic                         ready_if_idle;
  logic                         ready_if_accept;
  logic [2:0]                   candidate_next;
  logic [2:0][39:4]             addr_next;
  logic [2:0][1:0]              way_next;
  logic [2:0]                   acq_next;
  logic [2:0][POINTER_BITS-1:0] horizon_next;
  logic [2:0]                   done_next;

  // CANDIDATE
  // Only the oldest waiting load arbitrates, which is the head unless the head is being read. The
  // candidate and its fields are registered from their next values, so that the bank request
  // starts at flops.
  assign head_next_slot = {head[1:0], head[2]};
  assign accept = req_valid && req_ready;

  always_comb begin
    head_acq = 1'b0;
    head_id = 6'd0;
    for (int index = 0; index < 3; index++) begin
      if (head[index]) begin
        head_acq = head_acq | entry_acq[index];
        head_id = head_id | entry_id[index];
      end
    end
  end

  always_comb begin
    candidate_next = keep ? {candidate[1:0], candidate[2]} : candidate;
    for (int index = 0; index < 3; index++) begin
      if (accept && tail[index]) begin
        addr_next[index] = req_addr;
        way_next[index] = req_way;
        acq_next[index] = req_acq;
        horizon_next[index] = queue_tail_next;
        done_next[index] = 1'b0;
      end else begin
        addr_next[index] = entry_addr[index];
        way_next[index] = entry_way[index];
        acq_next[index] = entry_acq[index];
        horizon_next[index] = entry_horizon[index];
        done_next[index] = entry_done[index] || (queue_head == entry_horizon[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate <= 3'b001;
      candidate_valid <= 1'b0;
    end else begin
      candidate <= candidate_next;
      candidate_valid <= |(candidate_next & valid_next);
    end
  end

  always_ff @(posedge clk) begin
    candidate_acq <= 1'b0;
    candidate_addr <= '0;
    candidate_way <= 2'd0;
    candidate_horizon <= '0;
    candidate_done <= 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (candidate_next[index]) begin
        candidate_acq <= acq_next[index];
        candidate_addr <= addr_next[index];
        candidate_way <= way_next[index];
        candidate_horizon <= horizon_next[index];
        candidate_done <= done_next[index];
      end
    end
  end

  // BANK REQUEST
  assign bank_valid = candidate_valid && !blocked && (!candidate_acq || acquire_allowed);
  assign bank_index = {candidate_way, candidate_addr[5:4]};
  assign bank_set = candidate_addr[13:6];
  assign win = bank_valid && bank_grant;

  // STORE HAZARD
  // The compare runs beside the arbitration and decides at the winning edge whether the read is kept.
  assign hazard_addr = candidate_addr;
  assign hazard_horizon = candidate_horizon;
  assign hazard_check = candidate_valid && !candidate_done;
  assign keep = win && !hazard_hit;

  // ACQUIRE
  assign acquire_serve = head_in_read && head_acq && queue_not_empty_next;
  assign acquire_id = head_id;
  assign response_launch = head_in_read;

  always_comb begin
    acquire_line = '0;
    for (int index = 0; index < 3; index++) begin
      if (head[index]) begin
        acquire_line = acquire_line | entry_addr[index][39:6];
      end
    end
  end

  // READY
  always_comb begin
    valid_next = entry_valid;
    if (head_in_read) begin
      valid_next = valid_next & ~head;
    end
    if (accept) begin
      valid_next = valid_next | tail;
    end
    kept = entry_valid & ~(head & {3{head_in_read}});
    waiting_kept = 2'(kept[0]) + 2'(kept[1]) + 2'(kept[2]) - 2'(keep);
  end

  // A new load adds one waiting load, so the port input only picks one of two prepared answers.
  assign ready_if_idle = (waiting_kept <= 2'd1);
  assign ready_if_accept = (waiting_kept == 2'd0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 3'b000;
      head <= 3'b001;
      tail <= 3'b001;
      head_in_read <= 1'b0;
      blocked <= 1'b0;
      ready_q <= 1'b1;
      rsp_valid_q <= 1'b0;
      rsp_acq <= 1'b0;
      acquire_reserved <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (head_in_read) begin
        head <= head_next_slot;
      end
      if (accept) begin
        tail <= {tail[1:0], tail[2]};
      end
      head_in_read <= keep;
      blocked <= blocked ? hazard_hit : (win && hazard_hit);
      ready_q <= accept ? ready_if_accept : ready_if_idle;
      rsp_valid_q <= head_in_read;
      rsp_acq <= acquire_serve;
      acquire_reserved <= win && candidate_acq;
    end
  end

  assign req_ready = ready_q && live;
  assign rsp_valid = rsp_valid_q && live;

  // ENTRY PAYLOAD
  always_ff @(posedge clk) begin
    entry_addr <= addr_next;
    entry_way <= way_next;
    entry_acq <= acq_next;
    entry_horizon <= horizon_next;
    entry_done <= done_next;
    for (int index = 0; index < 3; index++) begin
      if (accept && tail[index]) begin
        entry_id[index] <= req_id;
      end
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    rsp_id <= head_id;
    rsp_data <= read_data;
  end

  // SNOOP VIEW
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      entry_line[index] = entry_addr[index][39:6];
    end
  end

endmodule
