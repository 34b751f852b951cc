// Register port front end on reg_clk and the control and status registers on clk.
module reg_port #(
  parameter int SQ_DEPTH = 48
) (
  // REGISTER CLOCK DOMAIN
  input  logic        reg_clk,
  input  logic        front_rst_n,
  input  logic        front_active,
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [5:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        early_commit,
  output logic [15:0] timeout,

  // STATUS
  input  logic [6:0]  queue_count,
  input  logic [4:0]  acquire_count,
  input  logic [2:0]  snoop_count,

  // EVENTS
  input  logic        store_event,
  input  logic [1:0]  load_events,
  input  logic        snoop_event,
  input  logic        nack_event,
  input  logic        replay_event,
  input  logic        commit_event,
  input  logic [1:0]  error_events
);

  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(SQ_DEPTH)};

  logic        request_q;
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        request_sync;
  logic        ack_core;
  logic [31:0] read_data_core;
  logic        access;
  logic [31:0] read_value;
  logic        store_seen;
  logic [1:0]  errors_seen;
  logic [31:0] stores;
  logic [31:0] loads;
  logic [31:0] snoops;
  logic [31:0] nacks;
  logic [31:0] replays;
  logic [31:0] commits;
  logic [31:0] errors;

  // FRONT END
  // A new access starts only after the acknowledge of the previous one has fallen inside the crossing.
  always_ff @(posedge reg_clk) begin
    if (!front_rst_n) begin
      request_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      request_q <= rp_req && (request_q || (!ack_sync && front_active));
      ack_q <= ack_sync && (request_q || ack_q);
      if (!(ack_sync && (request_q || ack_q))) begin
        rdata_q <= 32'd0;
      end else if (!ack_q) begin
        rdata_q <= read_data_core;
      end
    end
  end

  assign rp_ack = ack_q && front_active;
  assign rp_rdata = rdata_q & {32{front_active}};

  // CROSSINGS
  sync_2ff u_request_sync (
    .clk(clk),
    .d  (request_q),
    .q  (request_sync)
  );

  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .d  (ack_core),
    .q  (ack_sync)
  );

  // CORE ACCESS
  // Address, write flag and data are held by the requester while the request is high.
  assign access = request_sync && !ack_core;

  always_comb begin
    case (rp_addr)
      6'd0: read_value = ID_VALUE;
      6'd1: read_value = {31'd0, early_commit};
      6'd2: read_value = {16'd0, timeout};
      6'd3: read_value = {13'd0, snoop_count, 3'd0, acquire_count, 1'b0, queue_count};
      6'd4: read_value = stores;
      6'd5: read_value = loads;
      6'd6: read_value = snoops;
      6'd7: read_value = nacks;
      6'd8: read_value = replays;
      6'd9: read_value = commits;
      6'd10: read_value = errors;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_core <= 1'b0;
      early_commit <= 1'b1;
      timeout <= 16'h0400;
    end else begin
      if (access) begin
        ack_core <= 1'b1;
      end else if (!request_sync) begin
        ack_core <= 1'b0;
      end
      if (access && rp_write && (rp_addr == 6'd1)) begin
        early_commit <= rp_wdata[0];
      end
      if (access && rp_write && (rp_addr == 6'd2)) begin
        timeout <= rp_wdata[15:0];
      end
    end
  end

  // The word is loaded at the access and kept until the next access, also through a core reset, which
  // clears the acknowledge while the request is still high but performs no access.
  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      read_data_core <= rp_write ? 32'd0 : read_value;
    end
  end

  // EVENT COUNTERS
  // Events from the ports only enable or select an increment prepared from the counter flops, so
  // that no input reaches a carry chain. Events decided at the port inputs are counted one edge late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_seen <= 1'b0;
      errors_seen <= 2'b00;
    end else begin
      store_seen <= store_event;
      errors_seen <= error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stores <= 32'd0;
      loads <= 32'd0;
      snoops <= 32'd0;
      nacks <= 32'd0;
      replays <= 32'd0;
      commits <= 32'd0;
      errors <= 32'd0;
    end else begin
      if (store_seen) begin
        stores <= stores + 32'd1;
      end
      if (load_events[0] && load_events[1]) begin
        loads <= loads + 32'd2;
      end else if (load_events[0] || load_events[1]) begin
        loads <= loads + 32'd1;
      end
      if (snoop_event) begin
        snoops <= snoops + 32'd1;
      end
      if (nack_event) begin
        nacks <= nacks + 32'd1;
      end
      if (replay_event) begin
        replays <= replays + 32'd1;
      end
      if (commit_event) begin
        commits <= commits + 32'd1;
      end
      if (errors_seen[0] && errors_seen[1]) begin
        errors <= errors + 32'd2;
      end else if (errors_seen[0] || errors_seen[1]) begin
        errors <= errors + 32'd1;
      end
    end
  end

endmodule
