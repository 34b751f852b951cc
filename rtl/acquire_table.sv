// Acquire entries with reservation, release point, snoop compare, free notices and replays.
module acquire_table #(
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  live,
  input  logic                  scan_en,

  // LOAD PORTS
  input  logic [1:0]            reserved,
  input  logic [1:0]            serve,
  input  logic [1:0][39:6]      serve_line,
  input  logic [1:0][5:0]       serve_id,
  output logic                  allowed,

  // STORE QUEUE
  input  logic [INDEX_BITS-1:0] youngest_index,
  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  // SNOOPS
  input  logic                  compare_valid,
  input  logic                  compare_removing,
  input  logic [39:6]           compare_line,
  input  logic [3:0]            slot_removing,
  input  logic [3:0][39:6]      slot_line,

  // NOTICES
  output logic                  replay_valid,
  output logic [5:0]            replay_id,
  output logic                  free_valid,
  output logic [5:0]            free_id,
  output logic [4:0]            count
);

  // ENTRY STATE
  logic [15:0]                  entry_live;
  logic [15:0]                  entry_pending;
  logic [15:0]                  entry_marked;
  logic [15:0][3:0]             entry_stamp;
  logic [15:0][39:6]            entry_line;
  logic [15:0][5:0]             entry_id;
  logic [15:0][INDEX_BITS-1:0]  entry_point;
  logic [15:0]                  entry_write;

  // TABLE STATE
  logic [4:0]                   used;
  logic [2:0]                   room;
  logic [3:0]                   write_stamp;
  logic [3:0]                   serve_stamp;
  logic [1:0]                   new_valid;
  logic [1:0][3:0]              new_index;
  logic [1:0][39:6]             new_line;
  logic                         replay_q;
  logic                         free_q;

  // DERIVED
  logic [15:0]                  entry_free;
  logic [15:0]                  first_free;
  logic [15:0]                  second_free;
  logic [1:0][15:0]             allocate;
  logic [15:0]                  compare_hit;
  logic [15:0]                  slot_hit;
  logic [15:0]                  mark_now;
  logic [15:0]                  release_hit;
  logic [15:0]                  batch;
  logic [15:0]                  replay_pick;
  logic [15:0]                  free_pick;
  logic                         batch_last;
  logic [4:0]                   used_next;
  logic [4:0]                   used_left;
  logic [2:0][2:0]              room_after;

  function automatic logic [15:0] lowest(input logic [15:0] vector);
    lowest = vector & (~vector + 16'd1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    encode = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (onehot[index]) begin
        encode = encode | 4'(index);
      end
    end
  endfunction

  // ALLOCATION
  // Each serving port has reserved its entry, so two free entries always exist here. Both free
  // entries are found from flops, and the serve flags only select them.
  always_comb begin
    entry_free = ~(entry_live | entry_pending | entry_marked);
    first_free = lowest(entry_free);
    second_free = lowest(entry_free & ~first_free);
    allocate[0] = serve[0] ? first_free : 16'd0;
    allocate[1] = serve[1] ? (serve[0] ? second_free : first_free) : 16'd0;
    entry_write = allocate[0] | allocate[1];
  end

  // REPLAY MARKS
  // A removing snoop marks live entries on its line in its compare cycle, and a slot that
  // already holds one marks an entry on its line in the cycle after the entry is written.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      compare_hit[index] = compare_valid && compare_removing && (entry_line[index] == compare_line);
      slot_hit[index] = 1'b0;
      for (int port = 0; port < 2; port++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (new_valid[port] && (new_index[port] == 4'(index)) && slot_removing[slot] && (new_line[port] == slot_line[slot])) begin
            slot_hit[index] = 1'b1;
          end
        end
      end
    end
    mark_now = entry_live & (compare_hit | slot_hit);
    release_hit = 16'd0;
    for (int index = 0; index < 16; index++) begin
      release_hit[index] = entry_live[index] && !mark_now[index] && release_valid && (entry_point[index] == release_index);
    end
  end

  // NOTICE PICKS
  // Free notices follow the order of release, which the stamps record, and the lower index first.
  always_comb begin
    replay_pick = lowest(entry_marked);
    for (int index = 0; index < 16; index++) begin
      batch[index] = entry_pending[index] && (entry_stamp[index] == serve_stamp);
    end
    free_pick = lowest(batch);
    batch_last = (batch == free_pick);
  end

  // ENTRY STATE UPDATE
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (!rst_n) begin
        entry_live[index] <= 1'b0;
        entry_pending[index] <= 1'b0;
        entry_marked[index] <= 1'b0;
      end else begin
        if (entry_write[index]) begin
          entry_live[index] <= 1'b1;
        end else if (mark_now[index] || release_hit[index]) begin
          entry_live[index] <= 1'b0;
        end
        if (release_hit[index]) begin
          entry_pending[index] <= 1'b1;
        end else if (free_pick[index]) begin
          entry_pending[index] <= 1'b0;
        end
        if (mark_now[index]) begin
          entry_marked[index] <= 1'b1;
        end else if (replay_pick[index]) begin
          entry_marked[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (release_hit[index]) begin
        entry_stamp[index] <= write_stamp;
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic                  entry_clk;
    logic [39:6]           line_q;
    logic [5:0]            id_q;
    logic [INDEX_BITS-1:0] point_q;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= allocate[0][index] ? serve_line[0] : serve_line[1];
      id_q <= allocate[0][index] ? serve_id[0] : serve_id[1];
      point_q <= youngest_index;
    end

    assign entry_line[index] = line_q;
    assign entry_id[index] = id_q;
    assign entry_point[index] = point_q;
  end

  // NEW ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 2'b00;
    end else begin
      new_valid <= serve;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      new_index[port] <= (port == 1 && serve[0]) ? encode(second_free) : encode(first_free);
      new_line[port] <= serve_line[port];
    end
  end

  // COUNTS AND STAMPS
  // The serve flags depend on the retire port through the queue, so they only pick among prepared
  // counts and room flags.
  assign used_left = used - 5'(|replay_pick) - 5'(|free_pick);
  assign used_next = used_left + 5'(serve[0]) + 5'(serve[1]);

  always_comb begin
    for (int served = 0; served < 3; served++) begin
      room_after[served] = {used_left + 5'(served) <= 5'd12, used_left + 5'(served) <= 5'd13, used_left + 5'(served) <= 5'd14};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= 5'd0;
      room <= 3'b111;
      write_stamp <= 4'd0;
      serve_stamp <= 4'd0;
      replay_q <= 1'b0;
      free_q <= 1'b0;
    end else begin
      used <= used_next;
      if (serve[0] && serve[1]) begin
        room <= room_after[2];
      end else if (serve[0] || serve[1]) begin
        room <= room_after[1];
      end else begin
        room <= room_after[0];
      end
      if (|release_hit) begin
        write_stamp <= write_stamp + 4'd1;
      end
      if ((|free_pick) && batch_last) begin
        serve_stamp <= serve_stamp + 4'd1;
      end
      replay_q <= |replay_pick;
      free_q <= |free_pick;
    end
  end

  always_ff @(posedge clk) begin
    replay_id <= entry_id[encode(replay_pick)];
    free_id <= entry_id[encode(free_pick)];
  end

  // A load-acquire may win a bank only while two entries stay free beside those reserved.
  always_comb begin
    case (reserved)
      2'b00: allowed = room[0];
      2'b11: allowed = room[2];
      default: allowed = room[1];
    endcase
  end

  assign replay_valid = replay_q && live;
  assign free_valid = free_q && live;
  assign count = used + 5'(reserved[0]) + 5'(reserved[1]);

endmodule
