// Fill beat buffer, eviction and snoop data reads, and the fill and data credits.
module fill_evict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         live,
  input  logic         link_up,

  // FILL BEATS
  input  logic         fill_in_valid,
  input  logic [7:0]   fill_in_set,
  input  logic [1:0]   fill_in_way,
  input  logic [1:0]   fill_in_word,
  input  logic [127:0] fill_in_data,
  output logic         fill_credit,
  output logic         fill_overflow,

  // FILL WRITE
  output logic         fill_valid,
  output logic [3:0]   fill_bank,
  output logic [7:0]   fill_set,
  output logic [127:0] fill_data,
  input  logic         fill_grant,
  output logic [15:0]  fill_pending,

  // DATA JOBS
  input  logic         job_valid,
  input  logic [1:0]   job_id,
  input  logic [7:0]   job_set,
  input  logic [1:0]   job_way,
  output logic         job_done,
  output logic [1:0]   job_done_id,

  // EVICTION READ
  output logic         evict_valid,
  output logic [3:0]   evict_bank,
  output logic [7:0]   evict_set,
  input  logic         evict_grant,
  input  logic [127:0] evict_read_data,

  // DATA BEATS
  output logic         data_valid,
  output logic [1:0]   data_id,
  output logic [1:0]   data_word,
  output logic [127:0] data_out,
  input  logic         data_credit
);

  logic [3:0]          slot_valid;
  logic [3:0][7:0]     slot_set;
  logic [3:0][1:0]     slot_way;
  logic [3:0][1:0]     slot_word;
  logic [3:0][127:0]   slot_data;
  logic [3:0]          slot_clk;
  logic [3:0]          slot_write;
  logic [1:0]          fill_head;
  logic [1:0]          fill_tail;
  logic                fill_accept;
  logic                fill_pop;
  logic                head_blocked;
  logic [2:0]          fill_owed;
  logic                fill_credit_q;
  logic [3:0]          slot_valid_next;
  logic [15:0]         pending_next;
  logic [1:0]          fill_head_next;
  logic                head_valid;
  logic [7:0]          head_set;
  logic [1:0]          head_way;
  logic [1:0]          head_word;

  logic [3:0]          job_present;
  logic [3:0][1:0]     job_slot_id;
  logic [3:0][7:0]     job_slot_set;
  logic [3:0][1:0]     job_slot_way;
  logic [1:0]          job_head;
  logic [1:0]          job_tail;
  logic [1:0]          read_word;
  logic [3:0]          data_credits;
  logic                read_issue;
  logic                last_read;
  logic                beat_in_flight;
  logic [1:0]          beat_id;
  logic [1:0]          beat_word;
  logic                data_valid_q;

  // FILL BUFFER WRITE
  // A beat that finds the buffer full breaks the credit rule and is dropped.
  assign fill_accept = fill_in_valid && live && !slot_valid[fill_tail];
  assign fill_overflow = fill_in_valid && live && slot_valid[fill_tail];

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_write[slot] = fill_accept && (fill_tail == 2'(slot));
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    clock_gate u_slot_gate (
      .clk        (clk),
      .enable     (slot_write[slot]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[slot])
    );

    logic [7:0]   set_q;
    logic [1:0]   way_q;
    logic [1:0]   word_q;
    logic [127:0] data_q;

    always_ff @(posedge slot_clk[slot]) begin
      set_q <= fill_in_set;
      way_q <= fill_in_way;
      word_q <= fill_in_word;
      data_q <= fill_in_data;
    end

    assign slot_set[slot] = set_q;
    assign slot_way[slot] = way_q;
    assign slot_word[slot] = word_q;
    assign slot_data[slot] = data_q;
  end

  // HEAD BEAT
  // The head beat's valid, set, way and word are registered from their next values, so that the
  // bank requests start at flops. The data stays behind the head pointer.
  assign fill_head_next = fill_pop ? fill_head + 2'd1 : fill_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= slot_valid_next[fill_head_next];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write[fill_head_next]) begin
      head_set <= fill_in_set;
      head_way <= fill_in_way;
      head_word <= fill_in_word;
    end else begin
      head_set <= slot_set[fill_head_next];
      head_way <= slot_way[fill_head_next];
      head_word <= slot_word[fill_head_next];
    end
  end

  // EVICTION ORDER CHECK
  // A fill beat waits while its set and way still have eviction reads to issue.
  always_comb begin
    head_blocked = 1'b0;
    for (int job = 0; job < 4; job++) begin
      if (job_present[job] && (job_slot_set[job] == head_set) && (job_slot_way[job] == head_way)) begin
        head_blocked = 1'b1;
      end
    end
  end

  // FILL WRITE REQUEST
  assign fill_valid = head_valid && !head_blocked;
  assign fill_bank = {head_way, head_word};
  assign fill_set = head_set;
  assign fill_data = slot_data[fill_head];
  assign fill_pop = fill_valid && fill_grant;

  // PENDING BANKS
  always_comb begin
    slot_valid_next = slot_valid | slot_write;
    if (fill_pop) begin
      slot_valid_next[fill_head] = 1'b0;
    end
    pending_next = 16'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_write[slot]) begin
        pending_next[{fill_in_way, fill_in_word}] = 1'b1;
      end else if (slot_valid_next[slot]) begin
        pending_next[{slot_way[slot], slot_word[slot]}] = 1'b1;
      end
    end
  end

  // FILL CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      fill_head <= 2'd0;
      fill_tail <= 2'd0;
      fill_pending <= 16'd0;
      fill_owed <= 3'd4;
      fill_credit_q <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      fill_pending <= pending_next;
      if (fill_accept) begin
        fill_tail <= fill_tail + 2'd1;
      end
      if (fill_pop) begin
        fill_head <= fill_head + 2'd1;
      end
      fill_credit_q <= link_up && (fill_owed != 3'd0);
      fill_owed <= fill_owed - 3'(link_up && (fill_owed != 3'd0)) + 3'(fill_pop);
    end
  end

  assign fill_credit = fill_credit_q && live;

  // DATA JOB QUEUE
  assign read_issue = evict_valid && evict_grant;
  assign last_read = read_issue && (read_word == 2'd3);

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job_slot_id[job_tail] <= job_id;
      job_slot_set[job_tail] <= job_set;
      job_slot_way[job_tail] <= job_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_present <= 4'd0;
      job_head <= 2'd0;
      job_tail <= 2'd0;
      read_word <= 2'd0;
      data_credits <= 4'd0;
      beat_in_flight <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      if (job_valid) begin
        job_present[job_tail] <= 1'b1;
        job_tail <= job_tail + 2'd1;
      end
      if (last_read) begin
        job_present[job_head] <= 1'b0;
        job_head <= job_head + 2'd1;
      end
      if (read_issue) begin
        read_word <= read_word + 2'd1;
      end
      data_credits <= data_credits + 4'(data_credit) - 4'(read_issue);
      beat_in_flight <= read_issue;
      data_valid_q <= beat_in_flight;
    end
  end

  // EVICTION READ REQUEST
  assign evict_valid = job_present[job_head] && (data_credits != 4'd0);
  assign evict_bank = {job_slot_way[job_head], read_word};
  assign evict_set = job_slot_set[job_head];

  // DATA BEATS
  always_ff @(posedge clk) begin
    beat_id <= job_slot_id[job_head];
    beat_word <= read_word;
    data_id <= beat_id;
    data_word <= beat_word;
    data_out <= evict_read_data;
  end

  assign data_valid = data_valid_q && live;

  assign job_done = beat_in_flight && (beat_word == 2'd3);
  assign job_done_id = beat_id;

endmodule
