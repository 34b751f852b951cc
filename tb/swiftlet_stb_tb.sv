`timescale 1ns/100fs

module swiftlet_stb_tb;
  import stb_ref_pkg::*;

  // DESIGN PORTS
  logic              clk = 1'b0;
  logic              rst_n;
  logic              reg_clk = 1'b0;
  logic              reg_rst_n;

  logic              st_valid;
  logic              st_ready;
  logic [39:4]       st_addr;
  logic [1:0]        st_way;
  logic [15:0]       st_mask;
  logic [127:0]      st_data;
  logic              st_fence;
  logic              st_inv_valid;
  logic [39:6]       st_inv_addr;

  logic [1:0]        ld_req_valid;
  logic [1:0]        ld_req_ready;
  logic [1:0][39:4]  ld_req_addr;
  logic [1:0][1:0]   ld_req_way;
  logic [1:0]        ld_req_acq;
  logic [1:0][5:0]   ld_req_id;
  logic [1:0]        ld_rsp_valid;
  logic [1:0][5:0]   ld_rsp_id;
  logic [1:0]        ld_rsp_acq;
  logic [1:0][127:0] ld_rsp_data;
  logic              ld_replay_valid;
  logic [5:0]        ld_replay_id;
  logic              ld_acq_free_valid;
  logic [5:0]        ld_acq_free_id;

  logic              l2_link_up;
  logic              l2_snp_valid;
  logic [39:6]       l2_snp_addr;
  logic [1:0]        l2_snp_way;
  logic [1:0]        l2_snp_type;
  logic [1:0]        l2_snp_id;
  logic              l2_snp_credit;
  logic              l2_rsp_valid;
  logic [1:0]        l2_rsp_id;
  logic              l2_rsp_nack;
  logic              l2_fill_valid;
  logic [7:0]        l2_fill_set;
  logic [1:0]        l2_fill_way;
  logic [1:0]        l2_fill_word;
  logic [127:0]      l2_fill_data;
  logic              l2_fill_credit;
  logic              l2_evd_valid;
  logic [1:0]        l2_evd_id;
  logic [1:0]        l2_evd_word;
  logic [127:0]      l2_evd_data;
  logic              l2_evd_credit;

  logic              fb_in_valid;
  logic [287:0]      fb_in_data;
  logic              fb_out_valid;
  logic [287:0]      fb_out_data;

  logic              rp_req;
  logic              rp_ack;
  logic              rp_write;
  logic [5:0]        rp_addr;
  logic [31:0]       rp_wdata;
  logic [31:0]       rp_rdata;

  logic              scan_en;
  logic [16:0]       scan_in;
  logic [16:0]       scan_out;

  // DESIGN
  swiftlet_stb dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .st_valid          (st_valid),
    .st_ready          (st_ready),
    .st_addr           (st_addr),
    .st_way            (st_way),
    .st_mask           (st_mask),
    .st_data           (st_data),
    .st_fence          (st_fence),
    .st_inv_valid      (st_inv_valid),
    .st_inv_addr       (st_inv_addr),
    .ld0_req_valid     (ld_req_valid[0]),
    .ld0_req_ready     (ld_req_ready[0]),
    .ld0_req_addr      (ld_req_addr[0]),
    .ld0_req_way       (ld_req_way[0]),
    .ld0_req_acq       (ld_req_acq[0]),
    .ld0_req_id        (ld_req_id[0]),
    .ld0_rsp_valid     (ld_rsp_valid[0]),
    .ld0_rsp_id        (ld_rsp_id[0]),
    .ld0_rsp_acq       (ld_rsp_acq[0]),
    .ld0_rsp_data      (ld_rsp_data[0]),
    .ld1_req_valid     (ld_req_valid[1]),
    .ld1_req_ready     (ld_req_ready[1]),
    .ld1_req_addr      (ld_req_addr[1]),
    .ld1_req_way       (ld_req_way[1]),
    .ld1_req_acq       (ld_req_acq[1]),
    .ld1_req_id        (ld_req_id[1]),
    .ld1_rsp_valid     (ld_rsp_valid[1]),
    .ld1_rsp_id        (ld_rsp_id[1]),
    .ld1_rsp_acq       (ld_rsp_acq[1]),
    .ld1_rsp_data      (ld_rsp_data[1]),
    .ld_replay_valid   (ld_replay_valid),
    .ld_replay_id      (ld_replay_id),
    .ld_acq_free_valid (ld_acq_free_valid),
    .ld_acq_free_id    (ld_acq_free_id),
    .l2_link_up        (l2_link_up),
    .l2_snp_valid      (l2_snp_valid),
    .l2_snp_addr       (l2_snp_addr),
    .l2_snp_way        (l2_snp_way),
    .l2_snp_type       (l2_snp_type),
    .l2_snp_id         (l2_snp_id),
    .l2_snp_credit     (l2_snp_credit),
    .l2_rsp_valid      (l2_rsp_valid),
    .l2_rsp_id         (l2_rsp_id),
    .l2_rsp_nack       (l2_rsp_nack),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_set       (l2_fill_set),
    .l2_fill_way       (l2_fill_way),
    .l2_fill_word      (l2_fill_word),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_credit    (l2_fill_credit),
    .l2_evd_valid      (l2_evd_valid),
    .l2_evd_id         (l2_evd_id),
    .l2_evd_word       (l2_evd_word),
    .l2_evd_data       (l2_evd_data),
    .l2_evd_credit     (l2_evd_credit),
    .fb_in_valid       (fb_in_valid),
    .fb_in_data        (fb_in_data),
    .fb_out_valid      (fb_out_valid),
    .fb_out_data       (fb_out_data),
    .rp_req            (rp_req),
    .rp_ack            (rp_ack),
    .rp_write          (rp_write),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_rdata          (rp_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN STATE
  string         test_name;
  int unsigned   seed;
  int            errors;
  int unsigned   now;                 // clk edge whose inputs are being driven
  int unsigned   reg_now;             // reg_clk edge whose inputs are being driven
  int unsigned   reg_sampled;         // reg_clk edges seen
  int unsigned   run_limit;
  bit            core_judge;
  bit            reg_judge;
  bit            finishing;
  bit            started = 1'b0;
  stb_random     rng;
  stb_ref_model  model;
  int unsigned   sq_depth;

  // TRACE
  // +trace_from=N +trace_to=M prints every port event at the core edges in between.
  int unsigned trace_from;
  int unsigned trace_to;

  function automatic void trace_edge();
    string line;
    if (now < trace_from || now > trace_to)
      return;
    line = "";
    if (st_valid === 1'b1)
      line = {line, $sformatf(" st%s %h w%0d m%h f%0d", st_ready === 1'b1 ? "+" : "-", {st_addr, 4'h0}, st_way,
                               st_mask, st_fence)};
    for (int p = 0; p < 2; p++) begin
      if (ld_req_valid[p] === 1'b1)
        line = {line, $sformatf(" ld%0d%s %h w%0d a%0d id%0d", p, ld_req_ready[p] === 1'b1 ? "+" : "-",
                                 {ld_req_addr[p], 4'h0}, ld_req_way[p], ld_req_acq[p], ld_req_id[p])};
      if (ld_rsp_valid[p] === 1'b1)
        line = {line, $sformatf(" rsp%0d id%0d acq%0d", p, ld_rsp_id[p], ld_rsp_acq[p])};
    end
    if (l2_snp_valid === 1'b1)
      line = {line, $sformatf(" snp %h w%0d t%0d id%0d", {l2_snp_addr, 6'h0}, l2_snp_way, l2_snp_type, l2_snp_id)};
    if (st_inv_valid === 1'b1)
      line = {line, $sformatf(" inv %h", {st_inv_addr, 6'h0})};
    if (l2_rsp_valid === 1'b1)
      line = {line, $sformatf(" l2rsp id%0d nack%0d", l2_rsp_id, l2_rsp_nack)};
    if (l2_evd_valid === 1'b1)
      line = {line, $sformatf(" evd id%0d word%0d", l2_evd_id, l2_evd_word)};
    if (l2_fill_valid === 1'b1)
      line = {line, $sformatf(" fill s%0d w%0d word%0d", l2_fill_set, l2_fill_way, l2_fill_word)};
    if (l2_snp_credit === 1'b1)
      line = {line, " snpcr"};
    if (l2_fill_credit === 1'b1)
      line = {line, " fillcr"};
    if (l2_evd_credit === 1'b1)
      line = {line, " evdcr"};
    if (ld_replay_valid === 1'b1)
      line = {line, $sformatf(" replay id%0d", ld_replay_id)};
    if (ld_acq_free_valid === 1'b1)
      line = {line, $sformatf(" free id%0d", ld_acq_free_id)};
    if (line != "")
      $display("trace %0d:%s", now, line);
  endfunction

  // CLOCKS
  realtime clk_high;
  realtime clk_low;

  initial begin
    real period_ns;
    int  period_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk_high = (period_ps / 2) * 1ps;
    clk_low = (period_ps - period_ps / 2) * 1ps;
    clk = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The register clock is offset by a fraction of a picosecond, so that its edges never meet a core clock edge.
  initial begin
    reg_clk = 1'b0;
    #(3.2175ns);
    forever begin
      #(5ns) reg_clk = 1'b1;
      #(5ns) reg_clk = 1'b0;
    end
  end

  // FAILURES
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL [%s] edge %0d: %s", test_name, now, message);
  endfunction

  function automatic void note(string message);
    $display("[%s] edge %0d: %s", test_name, now, message);
  endfunction

  // ID POOL
  // Load ids are unique over both ports among open loads and live acquire entries.
  bit          id_busy [64];
  int unsigned id_next;

  function automatic int take_id();
    for (int i = 0; i < 64; i++) begin
      int candidate;
      candidate = (id_next + i) % 64;
      if (!id_busy[candidate]) begin
        id_busy[candidate] = 1;
        id_next = candidate + 1;
        return candidate;
      end
    end
    return -1;
  endfunction

  // RUN TOTALS
  int unsigned total_stores;
  int unsigned total_loads;
  int unsigned total_loads_judged;
  int unsigned total_snoops;
  int unsigned total_nacks;
  int unsigned total_beats;
  int unsigned total_fill_beats;
  int unsigned total_replays;
  int unsigned total_frees;
  int unsigned total_acquires;
  int unsigned total_registers;

  // COUNTER MODEL
  int unsigned count_stores;
  int unsigned count_loads;
  int unsigned count_snoops;
  int unsigned count_nacks;
  int unsigned count_replays;
  int unsigned count_protocol;

  // CORE RESET
  bit          reset_assert_request;
  bit          reset_release_request;
  bit          core_reset_driven;
  int unsigned reset_r;               // first edge sampling rst_n low
  int unsigned reset_q;               // first edge sampling it high again
  int unsigned link_up_edge;
  bit          link_up;
  int unsigned core_resets;

  function automatic bit in_reset_window(int unsigned edge_number);
    if (reset_r == 0 || edge_number < reset_r + 2)
      return 0;
    return reset_q == 0 || reset_q < reset_r || edge_number <= reset_q + 1;
  endfunction

  // STORE AGENT
  store_t      store_plan [$];
  bit          store_shown;
  store_t      store_current;
  int unsigned store_serial;          // stores accepted
  int unsigned last_store_edge;
  int unsigned store_window_count;
  int unsigned quiet_store_edges;     // a queue with no store for this long is empty
  bit          banks_may_block;
  int unsigned line_clear_bound [logic [39:6]];   // edge after which its stores can at best be committed
  bit          line_dirty [logic [39:6]];         // stores since the line was last proved clear
  int unsigned word_pick_bound [logic [39:4]];
  int          store_block [logic [39:6]];        // LSU has no write permission
  bit          load_block [logic [39:6]];         // line is leaving or has left
  int unsigned store_accept_log [$];
  bit          store_log_on;

  // LOAD AGENTS
  load_t       load_plan [2][$];
  bit          load_shown [2];
  load_t       load_current [2];
  int          load_current_id [2];
  int unsigned load_current_serial [2];
  int unsigned load_serial;
  load_record  load_open [2][$];
  bit          load_exact_mode;
  int unsigned load_window_count;

  typedef struct {
    int          port;
    int unsigned id;
    int unsigned accept_edge;
    int unsigned response_edge;
    bit          acq;
    logic [39:4] addr;
  } load_event_t;
  load_event_t load_log [$];
  bit          load_log_on;

  // ACQUIRE TABLE VIEW
  acquire_record acquire_live [64];
  int unsigned   acquire_used;
  int unsigned   last_free_release;

  typedef struct {
    int unsigned id;
    int unsigned edge_number;
    bit          replay;
  } notice_event_t;
  notice_event_t notice_log [$];

  // SNOOP AGENT
  snoop_t       snoop_plan [$];
  snoop_record  slot [4];
  snoop_record  removing_snoops [$];
  snoop_record  evd_order [$];
  int           snoop_credits;
  bit           snoop_credit_fresh;   // credits are used from the edge after they arrive
  int           snoop_returns_due;
  int unsigned  expect_inv_edge;
  logic [39:6]  expect_inv_line;
  bit           inv_pending;
  logic [39:6]  inv_line;
  bit           inv_removes;
  bit           inv_retry;
  int unsigned  evd_grant_edges [$];
  int           evd_outstanding;
  int unsigned  evd_credit_percent;
  int unsigned  evd_credit_budget;    // 0 withholds credits
  int unsigned  snoop_retry_delay;
  bit           snoop_retry_on;
  int unsigned  timeout_value;
  bit           timeout_changing;
  bit           early_commit;

  typedef struct {
    int unsigned id;
    int unsigned sent_edge;
    int unsigned answer_edge;
    bit          nack;
    logic [39:6] line;
    logic [1:0]  kind;
  } snoop_event_t;
  snoop_event_t snoop_log [$];

  // FILL AGENT
  fill_beat     fill_plan [$];
  fill_beat     fill_inflight [$];
  fill_group    fill_groups [$];
  int           fill_credits;
  bit           fill_credit_fresh;
  bit           evd_exact_mode;
  bit           queue_known_empty;
  bit           fill_exact_mode;

  // FILL BUS
  bit           fb_traffic;
  logic         fb_sent_valid [4];
  logic [287:0] fb_sent_data [4];

  // REGISTER AGENT
  typedef struct {
    bit          write;
    logic [5:0]  addr;
    logic [31:0] wdata;
  } reg_request_t;

  localparam int REG_IDLE = 0;
  localparam int REG_WAIT_ACK = 1;
  localparam int REG_DROP = 2;
  localparam int REG_WAIT_FALL = 3;
  localparam int REG_IN_RESET = 4;

  reg_request_t reg_plan [$];
  reg_request_t reg_current;
  int           reg_state;
  int unsigned  reg_start_edge;
  int unsigned  reg_drop_edge;
  int unsigned  reg_ack_edge;
  logic [31:0]  reg_captured;
  int unsigned  reg_done_count;
  logic [31:0]  reg_result;
  bit           reg_result_acked;
  int unsigned  reg_wait_edges;
  int unsigned  reg_reset_r;          // R'
  int unsigned  reg_reset_q;          // Q'
  bit           reg_reset_driven;
  int unsigned  reg_core_r;           // R''
  int unsigned  reg_core_q;           // Q''
  int           reg_reset_phase;      // when to drop reg_rst_n during the next access
  int unsigned  reg_reset_length;
  int unsigned  reg_reset_count;
  int unsigned  reg_last_q;
  int unsigned  reg_event_edge;       // latest reset edge seen at the register port

  // REGISTER RESET VIEW
  // Samples the resets at reg_clk edges; the offset clock keeps this free of races.
  logic reg_saw_rst_n;

  always @(posedge reg_clk) begin
    if (started) begin
      reg_sampled++;
      if (rst_n === 1'b0 && reg_saw_rst_n !== 1'b0) begin
        reg_core_r = reg_sampled;
        reg_core_q = 0;
        reg_event_edge = reg_sampled;
      end
      if (rst_n === 1'b1 && reg_saw_rst_n === 1'b0) begin
        reg_core_q = reg_sampled;
        reg_event_edge = reg_sampled;
      end
      reg_saw_rst_n = rst_n;
    end
  end

  // ------------------------------------------------------------------
  // INITIAL STATE
  // ------------------------------------------------------------------

  task automatic bench_init();
    rng = new(64'd1);
    model = new();
    errors = 0;
    now = 0;
    reg_now = 0;
    reg_sampled = 0;
    core_judge = 0;
    core_quiet = 0;
    reg_judge = 0;
    finishing = 0;
    sq_depth = 48;
    run_limit = 200000;

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    st_valid = 1'b0;
    st_addr = '0;
    st_way = '0;
    st_mask = '0;
    st_data = '0;
    st_fence = 1'b0;
    ld_req_valid = '0;
    ld_req_addr = '0;
    ld_req_way = '0;
    ld_req_acq = '0;
    ld_req_id = '0;
    l2_snp_valid = 1'b0;
    l2_snp_addr = '0;
    l2_snp_way = '0;
    l2_snp_type = '0;
    l2_snp_id = '0;
    l2_fill_valid = 1'b0;
    l2_fill_set = '0;
    l2_fill_way = '0;
    l2_fill_word = '0;
    l2_fill_data = '0;
    l2_evd_credit = 1'b0;
    fb_in_valid = 1'b0;
    fb_in_data = '0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int i = 0; i < 64; i++) begin
      id_busy[i] = 0;
      acquire_live[i] = null;
    end
    id_next = 0;
    count_stores = 0;
    count_loads = 0;
    count_snoops = 0;
    count_nacks = 0;
    count_replays = 0;
    count_protocol = 0;
    total_stores = 0;
    total_loads = 0;
    total_loads_judged = 0;
    total_snoops = 0;
    total_nacks = 0;
    total_beats = 0;
    total_fill_beats = 0;
    total_replays = 0;
    total_frees = 0;
    total_acquires = 0;
    total_registers = 0;

    reset_assert_request = 0;
    reset_release_request = 0;
    core_reset_driven = 1;
    reset_r = 1;
    reset_q = 0;
    link_up_edge = 0;
    link_up = 0;
    core_resets = 0;

    store_shown = 0;
    store_serial = 0;
    last_store_edge = 0;
    store_window_count = 0;
    quiet_store_edges = 800;
    banks_may_block = 0;
    store_log_on = 0;

    for (int p = 0; p < 2; p++) begin
      load_shown[p] = 0;
      load_current_id[p] = -1;
      load_current_serial[p] = 0;
    end
    load_serial = 0;
    load_exact_mode = 0;
    load_window_count = 0;
    load_log_on = 0;
    acquire_used = 0;
    last_free_release = 0;

    for (int i = 0; i < 4; i++)
      slot[i] = null;
    snoop_credits = 0;
    snoop_returns_due = 0;
    expect_inv_edge = 0;
    expect_inv_line = '0;
    inv_pending = 0;
    inv_line = '0;
    inv_removes = 0;
    inv_retry = 0;
    evd_outstanding = 0;
    evd_credit_percent = 100;
    evd_credit_budget = EVD_CREDIT_LIMIT;
    snoop_retry_delay = 12;
    snoop_retry_on = 1;
    timeout_value = TIMEOUT_RESET;
    timeout_changing = 0;
    early_commit = 1;

    fill_credits = 0;
    fill_exact_mode = 0;
    fill_credit_fresh = 0;
    snoop_credit_fresh = 0;
    evd_exact_mode = 0;
    queue_known_empty = 0;
    fb_traffic = 0;
    for (int i = 0; i < 4; i++) begin
      fb_sent_valid[i] = 1'b0;
      fb_sent_data[i] = '0;
    end

    reg_state = REG_IDLE;
    reg_start_edge = 0;
    reg_drop_edge = 0;
    reg_ack_edge = 0;
    reg_captured = '0;
    reg_done_count = 0;
    reg_result = '0;
    reg_result_acked = 0;
    reg_wait_edges = 0;
    reg_reset_r = 1;
    reg_reset_q = 0;
    reg_reset_driven = 1;
    reg_core_r = 0;
    reg_core_q = 0;
    reg_reset_phase = 0;
    reg_reset_length = 3;
    reg_reset_count = 0;
    reg_last_q = 0;
    reg_event_edge = 0;
    reg_saw_rst_n = 1'bx;
    started = 1;
  endtask

  // ------------------------------------------------------------------
  // CORE CYCLE
  // ------------------------------------------------------------------

  always @(negedge clk) begin
    if (started && !finishing)
      core_step();
  end

  task automatic core_step();
    now++;
    snoop_credit_fresh = 0;
    fill_credit_fresh = 0;
    if (now >= reset_r + 2)
      core_judge = 1;
    core_quiet = core_judge && !core_reset_driven && reset_q > reset_r && now >= reset_q + 2;
    if (core_judge) begin
      check_core_outputs();
      monitor_link();
      monitor_credits();
      monitor_loads();
      monitor_notices();
      monitor_snoop_responses();
      monitor_evd();
      monitor_fill_bus();
      monitor_st_inv();
      check_deadlines();
    end
    drive_fills();
    drive_store();
    drive_loads();
    take_load_sets();
    drive_snoops();
    drive_evd_credits();
    drive_fill_bus();
    apply_st_inv();
    apply_core_reset();
    trace_edge();
    if (now > run_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", run_limit));
      finish_run();
    end
    if (errors > 40)
      finish_run();
  endtask

  // OUTPUT CHECKS
  function automatic void check_core_outputs();
    logic [13:0] controls;
    controls = {st_ready, st_inv_valid, ld_req_ready, ld_rsp_valid, ld_replay_valid, ld_acq_free_valid,
                l2_link_up, l2_snp_credit, l2_rsp_valid, l2_fill_credit, l2_evd_valid, fb_out_valid};
    if ($isunknown(controls))
      fail($sformatf("unknown control output %b (st_ready st_inv ld_ready[1:0] ld_rsp[1:0] replay free link snp_credit rsp fill_credit evd fb)", controls));
    if (in_reset_window(now) && controls !== '0)
      fail($sformatf("control output high during core reset, R=%0d Q=%0d: %b", reset_r, reset_q, controls));
    if (reset_q > reset_r && now == reset_q + 2) begin
      if (st_ready !== 1'b1 || ld_req_ready !== 2'b11)
        fail("st_ready and both load readies must be high at edge Q+2 after a core reset");
      if (l2_link_up !== 1'b0)
        fail("l2_link_up high at edge Q+2, expected from Q+3");
    end
    if (reset_q > reset_r && now >= reset_q + 3 && !in_reset_window(now) && l2_link_up !== 1'b1)
      fail("l2_link_up low after the core reset ended");
    if (reset_q > reset_r && now >= reset_q + 4 && now <= reset_q + 7) begin
      if (l2_snp_credit !== 1'b1)
        fail($sformatf("no snoop credit at U+%0d after link up", now - reset_q - 3));
      if (l2_fill_credit !== 1'b1)
        fail($sformatf("no fill credit at U+%0d after link up", now - reset_q - 3));
    end
    if (st_inv_valid === 1'b1 && $isunknown(st_inv_addr))
      fail("st_inv_addr unknown while st_inv_valid");
    for (int p = 0; p < 2; p++)
      if (ld_rsp_valid[p] === 1'b1 && $isunknown({ld_rsp_id[p], ld_rsp_acq[p]}))
        fail($sformatf("port %0d response id or acq unknown", p));
    if (ld_replay_valid === 1'b1 && $isunknown(ld_replay_id))
      fail("ld_replay_id unknown");
    if (ld_acq_free_valid === 1'b1 && $isunknown(ld_acq_free_id))
      fail("ld_acq_free_id unknown");
    if (l2_rsp_valid === 1'b1 && $isunknown({l2_rsp_id, l2_rsp_nack}))
      fail("l2_rsp id or nack unknown");
    if (l2_evd_valid === 1'b1 && $isunknown({l2_evd_id, l2_evd_word}))
      fail("l2_evd id or word unknown");
  endfunction

  // LINK AND RESET BOOKKEEPING
  function automatic void monitor_link();
    if (l2_link_up === 1'b1 && !link_up) begin
      link_up = 1;
      link_up_edge = now;
      if (reset_q > reset_r && now != reset_q + 3)
        fail($sformatf("l2_link_up rose at edge %0d, expected Q+3 = %0d", now, reset_q + 3));
    end else if (l2_link_up !== 1'b1 && link_up) begin
      link_up = 0;
      link_lost();
    end
  endfunction

  // The core and the L2 both drop what the block held: the LSU starts afresh and the L2 resends.
  function automatic void link_lost();
    int forgotten;

    store_plan.delete();
    store_shown = 0;
    for (int p = 0; p < 2; p++) begin
      load_plan[p].delete();
      load_shown[p] = 0;
      load_open[p].delete();
    end
    for (int i = 0; i < 64; i++) begin
      id_busy[i] = 0;
      acquire_live[i] = null;
    end
    acquire_used = 0;
    last_free_release = 0;

    forgotten = model.forget_stored_since(reset_r > 3000 ? reset_r - 3000 : 1);
    line_dirty.delete();
    store_block.delete();
    line_clear_bound.delete();
    word_pick_bound.delete();
    last_store_edge = 0;
    note($sformatf("link down: %0d stored words no longer judged", forgotten));

    for (int i = 3; i >= 0; i--)
      if (slot[i] != null) begin
        if (!slot[i].complete) begin
          snoop_t again;
          again = slot[i].request;
          again.earliest = 0;
          again.expect_set = 0;
          again.expect_edge = 0;
          again.expect_beats_from = 0;
          again.retry = 0;
          snoop_plan.push_front(again);
        end
        if (slot[i].free_edge == 0)
          slot[i].free_edge = now;
        slot[i] = null;
      end
    evd_order.delete();
    evd_grant_edges.delete();
    evd_outstanding = 0;
    snoop_credits = 0;
    snoop_returns_due = 0;
    inv_pending = 0;
    expect_inv_edge = 0;

    for (int g = fill_groups.size() - 1; g >= 0; g--) begin
      fill_group group;
      group = fill_groups[g];
      if (group.sent > 0 && group.credited < 4) begin
        model.forget_line(group.set, group.way);
        for (int b = fill_plan.size() - 1; b >= 0; b--)
          if (fill_plan[b].group == group)
            fill_plan.delete(b);
        group.sent = 0;
        group.credited = 0;
        for (int w = 3; w >= 0; w--) begin
          fill_beat beat;
          beat = new();
          beat.group = group;
          beat.word = w;
          beat.earliest = 0;
          fill_plan.push_front(beat);
        end
      end
    end
    fill_inflight.delete();
    fill_credits = 0;

    count_stores = 0;
    count_loads = 0;
    count_snoops = 0;
    count_nacks = 0;
    count_replays = 0;
    count_protocol = 0;
    timeout_value = TIMEOUT_RESET;
    early_commit = 1;
  endfunction

  function automatic void apply_core_reset();
    if (reset_assert_request && !core_reset_driven) begin
      rst_n = 1'b0;
      core_reset_driven = 1;
      reset_assert_request = 0;
      reset_r = now;
      reset_q = 0;
      core_resets++;
      note("core reset asserted");
    end else if (reset_release_request && core_reset_driven) begin
      if (now < reset_r + 40)
        return;
      rst_n = 1'b1;
      core_reset_driven = 0;
      reset_release_request = 0;
      reset_q = now;
      note("core reset released");
    end
  endfunction

  // CREDITS
  function automatic void monitor_credits();
    bool_check_snoop_credit();
    bool_check_fill_credit();
  endfunction

  function automatic void bool_check_snoop_credit();
    int busy;
    if (l2_snp_credit !== 1'b1)
      return;
    snoop_credit_fresh = 1;
    if (reset_q > reset_r && now >= reset_q + 4 && now <= reset_q + 7) begin
      snoop_credits++;
    end else if (snoop_returns_due > 0) begin
      snoop_returns_due--;
      snoop_credits++;
    end else
      fail("snoop credit returned with no freed slot");
    busy = 0;
    for (int i = 0; i < 4; i++)
      if (slot[i] != null && !slot[i].complete)
        busy++;
    if (snoop_credits + busy > SNOOP_SLOTS)
      fail($sformatf("snoop credits overrun: %0d held by the L2 and %0d slots busy", snoop_credits, busy));
  endfunction

  function automatic void bool_check_fill_credit();
    fill_beat beat;
    if (l2_fill_credit !== 1'b1)
      return;
    fill_credit_fresh = 1;
    if (reset_q > reset_r && now >= reset_q + 4 && now <= reset_q + 7) begin
      fill_credits++;
    end else if (fill_inflight.size() > 0) begin
      beat = fill_inflight.pop_front();
      fill_credits++;
      beat.group.credited++;
      if (now < beat.sent_edge + 3)
        fail($sformatf("fill credit at %0d for a beat accepted at %0d, before it could be written", now, beat.sent_edge));
      if (fill_exact_mode && now != beat.sent_edge + 3)
        fail($sformatf("fill credit at %0d for a beat accepted at %0d without contention, expected %0d",
                       now, beat.sent_edge, beat.sent_edge + 3));
      if (beat.group.evict_snoop != null &&
          (beat.group.evict_snoop.beats < 4 || now < beat.group.evict_snoop.last_beat_edge + 1))
        fail($sformatf("fill beat of set %0d way %0d written before the eviction reads of its (set, way)",
                       beat.group.set, beat.group.way));
    end else
      fail("fill credit with no beat in the buffer");
    if (fill_credits + fill_inflight.size() > FILL_CREDITS)
      fail($sformatf("fill credits overrun: %0d held and %0d beats buffered", fill_credits, fill_inflight.size()));
  endfunction

  // LOAD RESPONSES
  function automatic void monitor_loads();
    for (int p = 0; p < 2; p++) begin
      load_record record;
      bit matched;
      if (ld_rsp_valid[p] !== 1'b1)
        continue;
      count_loads++;
      total_loads++;
      load_window_count++;
      if (load_open[p].size() == 0) begin
        fail($sformatf("port %0d response id %0d with no open load", p, ld_rsp_id[p]));
        continue;
      end
      record = load_open[p].pop_front();
      if (ld_rsp_id[p] !== record.id)
        fail($sformatf("port %0d response id %0d, expected %0d (accepted at %0d), responses out of order or lost",
                       p, ld_rsp_id[p], record.id, record.accept_edge));
      if (now < record.accept_edge + LOAD_LATENCY)
        fail($sformatf("port %0d load %0d answered at %0d, accepted at %0d", p, record.id, now, record.accept_edge));
      if (record.exact && now != record.accept_edge + LOAD_LATENCY)
        fail($sformatf("port %0d load %0d accepted at %0d without contention answered at %0d, expected %0d",
                       p, record.id, record.accept_edge, now, record.accept_edge + LOAD_LATENCY));
      if (record.known) begin
        total_loads_judged++;
        matched = 0;
        foreach (record.values[i])
          if (ld_rsp_data[p] === record.values[i])
            matched = 1;
        if (!matched)
          fail($sformatf("port %0d load %0d addr %h way %0d data %h, expected %h (%0d later values allowed)",
                         p, record.id, {record.request.addr, 4'h0}, record.request.way, ld_rsp_data[p],
                         record.values[0], record.values.size() - 1));
      end
      check_acquire_response(p, record);
      if (load_log_on) begin
        load_event_t event_entry;
        event_entry.port = p;
        event_entry.id = record.id;
        event_entry.accept_edge = record.accept_edge;
        event_entry.response_edge = now;
        event_entry.acq = ld_rsp_acq[p];
        event_entry.addr = record.request.addr;
        load_log.push_back(event_entry);
      end
      for (int i = 0; i < 4; i++)
        if (slot[i] != null)
          for (int j = 0; j < slot[i].holding_loads.size(); j++)
            if (slot[i].holding_loads[j] == record.serial) begin
              slot[i].holding_loads.delete(j);
              if (slot[i].min_ack_edge < now + 2)
                slot[i].min_ack_edge = now + 2;
              break;
            end
    end
  endfunction

  function automatic void check_acquire_response(int p, load_record record);
    int unsigned service;
    acquire_record entry;
    service = now - 1;
    if (ld_rsp_acq[p] !== 1'b1) begin
      if (record.request.acq && last_store_edge != 0 && last_store_edge <= service && last_store_edge + 4 >= service)
        fail($sformatf("load-acquire %0d served at %0d with acq low while the store accepted at %0d is queued",
                       record.id, service, last_store_edge));
      id_busy[record.id] = 0;
      return;
    end
    if (!record.request.acq) begin
      fail($sformatf("port %0d plain load %0d answered with acq high", p, record.id));
      id_busy[record.id] = 0;
      return;
    end
    if (store_serial == 0 || queue_known_empty || last_store_edge == 0 ||
        (!banks_may_block && last_store_edge + quiet_store_edges < service))
      fail($sformatf("load-acquire %0d took an entry at %0d, but no store was accepted since %0d", record.id,
                     service, last_store_edge));
    entry = new();
    entry.id = record.id;
    entry.line = record.request.addr[39:6];
    entry.service_edge = service;
    entry.release_serial = store_serial;
    entry.release_edge = last_store_edge;
    total_acquires++;
    acquire_live[record.id] = entry;
    acquire_used++;
    if (acquire_used > ACQUIRE_ENTRIES)
      fail($sformatf("acquire table overrun: %0d entries used", acquire_used));
  endfunction

  // FREE AND REPLAY NOTICES
  // A removing snoop must replay an entry when the entry was used at its compare, or was written while the
  // snoop's slot was busy.
  function automatic bit replay_required(acquire_record entry);
    foreach (removing_snoops[i]) begin
      snoop_record snoop;
      snoop = removing_snoops[i];
      if (snoop.request.addr != entry.line)
        continue;
      if (snoop.sent_edge >= entry.service_edge && snoop.sent_edge <= entry.release_edge + 4)
        return 1;
      if (snoop.sent_edge < entry.service_edge && (snoop.free_edge == 0 || snoop.free_edge > entry.service_edge + 1))
        return 1;
    end
    return 0;
  endfunction

  function automatic bit replay_allowed(acquire_record entry);
    foreach (removing_snoops[i]) begin
      snoop_record snoop;
      snoop = removing_snoops[i];
      if (snoop.request.addr != entry.line)
        continue;
      if (snoop.sent_edge >= entry.service_edge && snoop.sent_edge + 3 <= now)
        return 1;
      if (snoop.sent_edge <= entry.service_edge && (snoop.free_edge == 0 || snoop.free_edge >= entry.service_edge)
          && entry.service_edge + 3 <= now)
        return 1;
    end
    return 0;
  endfunction

  function automatic void monitor_notices();
    if (ld_acq_free_valid === 1'b1) begin
      acquire_record entry;
      entry = acquire_live[ld_acq_free_id];
      if (entry == null)
        fail($sformatf("free notice for id %0d, which holds no acquire entry", ld_acq_free_id));
      else begin
        if (now < entry.release_edge + 7)
          fail($sformatf("free notice for id %0d at %0d, its release-point store was accepted at %0d",
                         entry.id, now, entry.release_edge));
        if (entry.release_serial < last_free_release)
          fail($sformatf("free notice for id %0d out of release order", entry.id));
        last_free_release = entry.release_serial;
        if (replay_required(entry))
          fail($sformatf("acquire id %0d on line %h freed without the replay that a removing snoop required",
                         entry.id, {entry.line, 6'h0}));
        acquire_live[entry.id] = null;
        acquire_used--;
        id_busy[entry.id] = 0;
        total_frees++;
        notice_log.push_back('{entry.id, now, 1'b0});
      end
    end
    if (ld_replay_valid === 1'b1) begin
      acquire_record entry;
      count_replays++;
      entry = acquire_live[ld_replay_id];
      if (entry == null)
        fail($sformatf("replay for id %0d, which holds no acquire entry", ld_replay_id));
      else begin
        if (!replay_allowed(entry))
          fail($sformatf("replay for id %0d on line %h with no removing snoop that allows it", entry.id,
                         {entry.line, 6'h0}));
        acquire_live[entry.id] = null;
        acquire_used--;
        id_busy[entry.id] = 0;
        total_replays++;
        notice_log.push_back('{entry.id, now, 1'b1});
      end
    end
  endfunction

  // SNOOP RESPONSES
  function automatic void monitor_snoop_responses();
    snoop_record snoop;
    int others;
    if (l2_rsp_valid !== 1'b1)
      return;
    count_snoops++;
    total_snoops++;
    total_nacks += l2_rsp_nack === 1'b1;
    snoop = slot[l2_rsp_id];
    if (snoop == null || snoop.answered) begin
      fail($sformatf("snoop response for slot %0d, which has no open snoop", l2_rsp_id));
      return;
    end
    snoop.answered = 1;
    snoop.nack = l2_rsp_nack;
    snoop.answer_edge = now;
    snoop_log.push_back('{snoop.id, snoop.sent_edge, now, l2_rsp_nack, snoop.request.addr, snoop.request.kind});

    // A response due at the same edge as a lower slot's goes one edge later, so with other slots open an
    // answer may slip by up to three edges.
    others = snoop.rivals > 0 ? SNOOP_SLOTS - 1 : 0;

    if (snoop.request.kind == SNOOP_RESERVED) begin
      count_protocol++;
      count_nacks += l2_rsp_nack === 1'b1;
      if (l2_rsp_nack !== 1'b1)
        fail($sformatf("reserved snoop type on slot %0d answered ACK", snoop.id));
      if (now < snoop.sent_edge + SNOOP_LATENCY || now > snoop.sent_edge + SNOOP_LATENCY + others)
        fail($sformatf("reserved snoop sent at %0d answered at %0d, expected %0d", snoop.sent_edge, now,
                       snoop.sent_edge + SNOOP_LATENCY));
      finish_response(snoop);
      return;
    end

    if (l2_rsp_nack === 1'b1) begin
      count_nacks++;
      if (snoop.timeout_value == 0 && !snoop.timeout_uncertain)
        fail($sformatf("snoop on slot %0d NACKed with no timeout", snoop.id));
      else if (!snoop.timeout_uncertain && (now < snoop.sent_edge + snoop.timeout_value + 3 ||
                                            now > snoop.sent_edge + snoop.timeout_value + 3 + others))
        fail($sformatf("snoop on slot %0d sent at %0d NACKed at %0d, timeout %0d gives %0d", snoop.id,
                       snoop.sent_edge, now, snoop.timeout_value, snoop.sent_edge + snoop.timeout_value + 3));
      if (!snoop.may_hold && snoop.holding_loads.size() == 0 && snoop.min_ack_edge <= snoop.sent_edge + 3)
        fail($sformatf("snoop on slot %0d NACKed although nothing held its line %h", snoop.id,
                       {snoop.request.addr, 6'h0}));
    end else begin
      if (now < snoop.sent_edge + SNOOP_LATENCY)
        fail($sformatf("snoop on slot %0d answered at %0d, sent at %0d", snoop.id, now, snoop.sent_edge));
      if (loads_hold(snoop.request.kind) && snoop.holding_loads.size() > 0)
        fail($sformatf("snoop on slot %0d ACKed while a load of its load set is still open", snoop.id));
      if (now < snoop.min_ack_edge)
        fail($sformatf("snoop on slot %0d ACKed at %0d, but its line %h cannot be clear before %0d", snoop.id, now,
                       {snoop.request.addr, 6'h0}, snoop.min_ack_edge));
      if (store_shown && store_current.addr[39:6] == snoop.request.addr)
        fail($sformatf("snoop on slot %0d ACKed while a store to its line is presented", snoop.id));
      if (snoop.timeout_value != 0 && !snoop.timeout_uncertain &&
          now > snoop.sent_edge + snoop.timeout_value + 3 + others)
        fail($sformatf("snoop on slot %0d ACKed at %0d after its timeout edge %0d", snoop.id, now,
                       snoop.sent_edge + snoop.timeout_value + 3));
      if (snoop.timeout_value != 0 && !snoop.timeout_uncertain && snoop.min_ack_edge > snoop.sent_edge + snoop.timeout_value + 3)
        fail($sformatf("snoop on slot %0d ACKed although its hold outlasts the timeout", snoop.id));
      if (snoop.exact && now != snoop.sent_edge + SNOOP_LATENCY)
        fail($sformatf("unheld snoop on slot %0d sent at %0d answered at %0d, expected %0d", snoop.id,
                       snoop.sent_edge, now, snoop.sent_edge + SNOOP_LATENCY));
      if (!snoop.may_hold && snoop.min_ack_edge <= snoop.sent_edge + SNOOP_LATENCY &&
          now > snoop.sent_edge + SNOOP_LATENCY + others)
        fail($sformatf("unheld snoop on slot %0d sent at %0d answered late at %0d", snoop.id, snoop.sent_edge, now));
      snoop_acked(snoop);
    end
    if (snoop.expect_edge != 0 && now != snoop.expect_edge)
      fail($sformatf("snoop on slot %0d sent at %0d answered at %0d, expected at %0d", snoop.id, snoop.sent_edge,
                     now, snoop.expect_edge));
    if (snoop.expect_kind_set && l2_rsp_nack !== snoop.expect_nack)
      fail($sformatf("snoop on slot %0d answered %s, expected %s", snoop.id, l2_rsp_nack ? "NACK" : "ACK",
                     snoop.expect_nack ? "NACK" : "ACK"));

    if (l2_rsp_nack === 1'b1) begin
      finish_response(snoop);
      if (snoop_retry_on) begin
        snoop_t again;
        again = snoop.request;
        again.earliest = now + snoop_retry_delay;
        again.expect_edge = 0;
        again.expect_set = 0;
        again.retry = 1;
        snoop_plan.push_back(again);
      end else
        release_line_blocks(snoop);
    end else if (snoop.request.kind == SNOOP_INV)
      finish_response(snoop);
  endfunction

  // After an ACK the line is proved clear, and its data is taken for the beats.
  function automatic void snoop_acked(snoop_record snoop);
    logic [7:0] set;
    logic [39:6] line;
    line = snoop.request.addr;
    set = line[13:6];
    line_dirty[line] = 0;
    if (snoop.request.kind == SNOOP_READ || snoop.request.kind == SNOOP_EVICT) begin
      for (int w = 0; w < 4; w++) begin
        snoop.line_data[w] = model.image[stb_ref_model::word_index(set, snoop.request.way, w[1:0])];
        snoop.line_known[w] = model.known[stb_ref_model::word_index(set, snoop.request.way, w[1:0])];
      end
      snoop.beats = 0;
      if (evd_exact_mode && evd_order.size() == 0)
        snoop.expect_beats_from = now + 2;
      evd_order.push_back(snoop);
    end
    if (snoop.request.kind == SNOOP_INV || snoop.request.kind == SNOOP_EVICT) begin
      model.state[stb_ref_model::line_index(set, snoop.request.way)] = LINE_ABSENT;
      load_block[line] = 1;
      for (int i = store_plan.size() - 1; i >= 0; i--)
        if (store_plan[i].addr[39:6] == line)
          store_plan.delete(i);
    end else
      model.state[stb_ref_model::line_index(set, snoop.request.way)] = LINE_SHARED;
  endfunction

  function automatic void finish_response(snoop_record snoop);
    snoop.complete = 1;
    snoop.free_edge = now - 1;
    snoop_returns_due++;
    slot[snoop.id] = null;
    if (!snoop.nack && snoop.request.kind != SNOOP_RESERVED)
      release_line_blocks(snoop);
  endfunction

  // The LSU regains write permission once the line's snoop has completed without NACK; a line
  // that left must be filled again first.
  function automatic void release_line_blocks(snoop_record snoop);
    logic [39:6] line;
    line = snoop.request.addr;
    if (snoop.request.kind == SNOOP_RESERVED)
      return;
    if (store_block.exists(line) && store_block[line] > 0)
      store_block[line]--;
    if (snoop.request.kind == SNOOP_READ && !snoop.nack)
      model.state[stb_ref_model::line_index(line[13:6], snoop.request.way)] = LINE_OWNED;
    if (snoop.nack && snoop.request.kind != SNOOP_READ && load_block.exists(line))
      load_block[line] = 0;
  endfunction

  // EVICTION AND SNOOP DATA
  function automatic void monitor_evd();
    snoop_record snoop;
    if (l2_evd_valid !== 1'b1)
      return;
    total_beats++;
    if (evd_grant_edges.size() == 0)
      fail("eviction data beat with no eviction-data credit");
    else begin
      int unsigned granted;
      granted = evd_grant_edges.pop_front();
      if (granted + 2 > now)
        fail($sformatf("eviction data beat at %0d uses a credit granted at %0d", now, granted));
      evd_outstanding--;
    end
    if (evd_order.size() == 0) begin
      fail($sformatf("eviction data beat for slot %0d with no ACKed READ or EVICT", l2_evd_id));
      return;
    end
    snoop = evd_order[0];
    if (l2_evd_id !== snoop.id)
      fail($sformatf("eviction data beat for slot %0d, expected slot %0d (beats follow the ACK order)", l2_evd_id,
                     snoop.id));
    if (l2_evd_word !== snoop.beats[1:0])
      fail($sformatf("eviction data beat word %0d, expected word %0d", l2_evd_word, snoop.beats));
    if (now < snoop.answer_edge + 2)
      fail("eviction data beat before the response");
    if (snoop.line_known[snoop.beats] && l2_evd_data !== snoop.line_data[snoop.beats])
      fail($sformatf("slot %0d word %0d of line %h: data %h, expected %h", snoop.id, snoop.beats,
                     {snoop.request.addr, 6'h0}, l2_evd_data, snoop.line_data[snoop.beats]));
    if (snoop.expect_beats_from != 0 && now != snoop.expect_beats_from + snoop.beats)
      fail($sformatf("slot %0d beat %0d at %0d, expected %0d without contention", snoop.id, snoop.beats, now,
                     snoop.expect_beats_from + snoop.beats));
    snoop.beats++;
    if (snoop.beats == 4) begin
      void'(evd_order.pop_front());
      snoop.last_beat_edge = now;
      finish_response(snoop);
    end
  endfunction

  // FETCH FILL BUS
  function automatic void monitor_fill_bus();
    int index;
    logic expect_valid;
    if (now < 3)
      return;
    index = (now - 2) % 4;
    expect_valid = fb_sent_valid[index];
    if (in_reset_window(now) || (reset_r != 0 && now - 2 >= reset_r && (reset_q == 0 || now - 2 <= reset_q + 1)))
      expect_valid = 1'b0;
    if (fb_out_valid !== expect_valid)
      fail($sformatf("fb_out_valid %b, expected %b from the transfer at edge %0d", fb_out_valid, expect_valid, now - 2));
    else if (expect_valid && fb_out_data !== fb_sent_data[index])
      fail($sformatf("fb_out_data differs from the transfer at edge %0d", now - 2));
  endfunction

  // SNOOP NOTICE TO THE LSU
  function automatic void monitor_st_inv();
    if (expect_inv_edge == now) begin
      if (st_inv_valid !== 1'b1)
        fail($sformatf("no st_inv_valid in the compare cycle of the snoop to %h", {expect_inv_line, 6'h0}));
      else if (st_inv_addr !== expect_inv_line)
        fail($sformatf("st_inv_addr %h, expected %h", {st_inv_addr, 6'h0}, {expect_inv_line, 6'h0}));
    end else if (st_inv_valid === 1'b1)
      fail($sformatf("st_inv_valid with no snoop in its compare cycle (addr %h)", {st_inv_addr, 6'h0}));
  endfunction

  // The LSU newly presents nothing to the line from edge s+2 on.
  function automatic void apply_st_inv();
    if (expect_inv_edge == now && inv_pending) begin
      inv_pending = 0;
      // A retried snoop belongs to the transaction that already took the permission away.
      if (!inv_retry)
        store_block[inv_line] = store_block.exists(inv_line) ? store_block[inv_line] + 1 : 1;
      if (inv_removes)
        load_block[inv_line] = 1;
    end
  endfunction

  // DEADLINES
  function automatic void check_deadlines();
    for (int i = 0; i < 4; i++) begin
      snoop_record snoop;
      snoop = slot[i];
      if (snoop == null)
        continue;
      if (!snoop.answered && snoop.timeout_value != 0 && !snoop.timeout_uncertain &&
          now > snoop.sent_edge + snoop.timeout_value + 3 + 4)
        fail($sformatf("snoop on slot %0d sent at %0d not answered by its timeout", snoop.id, snoop.sent_edge));
      if (!snoop.answered && now > snoop.sent_edge + 3000)
        fail($sformatf("snoop on slot %0d sent at %0d never answered", snoop.id, snoop.sent_edge));
      if (!snoop.answered && now > snoop.sent_edge + 3000)
        snoop.answered = 1;
    end
    for (int p = 0; p < 2; p++)
      if (load_open[p].size() > 0 && now == load_open[p][0].accept_edge + 3000)
        fail($sformatf("port %0d load %0d accepted at %0d never answered", p, load_open[p][0].id,
                       load_open[p][0].accept_edge));
  endfunction

  // ------------------------------------------------------------------
  // PROTOCOL ASSERTIONS
  // ------------------------------------------------------------------

  bit core_quiet;                     // out of every core reset and its recovery

  fill_bus_two_edges: assert property (@(posedge clk) disable iff (!core_quiet)
    $past(fb_in_valid, 2) |-> fb_out_valid && fb_out_data == $past(fb_in_data, 2))
    else fail("fill bus transfer not passed on two edges later");

  notice_in_compare_cycle: assert property (@(posedge clk) disable iff (!core_judge)
    st_inv_valid |-> $past(l2_snp_valid) && $past(l2_snp_type) != SNOOP_RESERVED)
    else fail("st_inv_valid outside the compare cycle of a snoop");

  quiet_in_reset: assert property (@(posedge clk) disable iff (!core_judge)
    !$past(rst_n) |=> !(st_ready || ld_req_ready != 0 || ld_rsp_valid != 0 || l2_link_up || l2_snp_credit || l2_fill_credit ||
                 l2_rsp_valid || l2_evd_valid || ld_replay_valid || ld_acq_free_valid || st_inv_valid || fb_out_valid))
    else fail("a ready, valid or credit output high while the core is in reset");

  read_data_zero: assert property (@(posedge reg_clk) disable iff (!reg_judge)
    !rp_ack |-> rp_rdata == '0)
    else fail("rp_rdata not zero while rp_ack is low");

  read_data_held: assert property (@(posedge reg_clk) disable iff (!reg_judge)
    rp_ack && $past(rp_ack) |-> $stable(rp_rdata))
    else fail("rp_rdata changed while rp_ack stayed high");

  acknowledge_needs_request: assert property (@(posedge reg_clk) disable iff (!reg_judge)
    $rose(rp_ack) |-> rp_req)
    else fail("rp_ack rose with no request");

  // ------------------------------------------------------------------
  // DRIVERS
  // ------------------------------------------------------------------

  function automatic bit store_allowed(store_t store);
    logic [39:6] line;
    line = store.addr[39:6];
    if (store_block.exists(line) && store_block[line] > 0)
      return 0;
    if (inv_pending && inv_line == line && expect_inv_edge < now)
      return 0;
    return 1;
  endfunction

  function automatic void drive_store();
    if (!store_shown && store_plan.size() > 0 && now >= store_plan[0].earliest && link_up_for_lsu()) begin
      if (store_allowed(store_plan[0])) begin
        store_current = store_plan.pop_front();
        store_shown = 1;
      end
    end
    st_valid = store_shown;
    st_addr = store_current.addr;
    st_way = store_current.way;
    st_mask = store_current.mask;
    st_data = store_current.data;
    st_fence = store_current.fence;
    if (!store_shown || st_ready !== 1'b1 || in_reset_window(now))
      return;

    accept_store(store_current);
    store_shown = 0;
  endfunction

  function automatic bit link_up_for_lsu();
    return !core_reset_driven && !in_reset_window(now) && (reset_q == 0 || now >= reset_q + 2);
  endfunction

  function automatic void accept_store(store_t store);
    logic [39:6] line;
    logic [127:0] value;
    int unsigned pick;

    line = store.addr[39:6];
    model.store(store.addr, store.way, store.mask, store.data, now);
    value = model.read(store.addr, store.way);
    store_serial++;
    count_stores++;
    total_stores++;
    queue_known_empty = 0;
    store_window_count++;
    last_store_edge = now;
    if (store_log_on)
      store_accept_log.push_back(now);
    line_dirty[line] = 1;

    pick = now + 1;
    if (word_pick_bound.exists(store.addr) && word_pick_bound[store.addr] + SAME_WORD_STEP > pick)
      pick = word_pick_bound[store.addr] + SAME_WORD_STEP;
    word_pick_bound[store.addr] = pick;
    if (!line_clear_bound.exists(line) || line_clear_bound[line] < pick + 3)
      line_clear_bound[line] = pick + 3;

    for (int p = 0; p < 2; p++)
      for (int i = 0; i < load_open[p].size(); i++)
        if (load_open[p][i].request.addr == store.addr && load_open[p][i].request.way == store.way)
          load_open[p][i].values.push_back(value);

    for (int i = 0; i < 4; i++)
      if (slot[i] != null && !slot[i].answered && slot[i].request.addr == line &&
          slot[i].request.kind != SNOOP_RESERVED) begin
        slot[i].may_hold = 1;
        slot[i].exact = 0;
        if (slot[i].min_ack_edge < pick + 6)
          slot[i].min_ack_edge = pick + 6;
      end
  endfunction

  function automatic void drive_loads();
    for (int p = 0; p < 2; p++) begin
      if (!load_shown[p] && load_plan[p].size() > 0 && now >= load_plan[p][0].earliest && link_up_for_lsu()) begin
        logic [39:6] line;
        line = load_plan[p][0].addr[39:6];
        if (load_block.exists(line) && load_block[line]) begin
          note($sformatf("port %0d load to %h dropped, its line has left", p, {load_plan[p][0].addr, 4'h0}));
          void'(load_plan[p].pop_front());
        end else begin
          int id;
          id = take_id();
          if (id >= 0) begin
            load_current[p] = load_plan[p].pop_front();
            load_current_id[p] = id;
            load_serial++;
            load_current_serial[p] = load_serial;
            load_shown[p] = 1;
          end
        end
      end
      ld_req_valid[p] = load_shown[p];
      ld_req_addr[p] = load_current[p].addr;
      ld_req_way[p] = load_current[p].way;
      ld_req_acq[p] = load_current[p].acq;
      ld_req_id[p] = load_current_id[p];
      if (load_shown[p] && ld_req_ready[p] === 1'b1 && !in_reset_window(now))
        accept_load(p);
    end
  endfunction

  function automatic void accept_load(int p);
    load_record record;
    record = new();
    record.request = load_current[p];
    record.id = load_current_id[p];
    record.port = p;
    record.serial = load_current_serial[p];
    record.accept_edge = now;
    record.values.push_back(model.read(record.request.addr, record.request.way));
    record.known = model.is_known(record.request.addr, record.request.way);
    record.exact = load_exact_mode;
    load_open[p].push_back(record);
    load_shown[p] = 0;
  endfunction

  // The load set of an INV or EVICT accepted at s: loads open after edge s and loads presented at s+1.
  // A READ takes none.
  function automatic void take_load_sets();
    for (int i = 0; i < 4; i++) begin
      snoop_record snoop;
      snoop = slot[i];
      if (snoop == null || snoop.load_set_taken || snoop.sent_edge + 1 != now)
        continue;
      snoop.load_set_taken = 1;
      if (snoop.request.kind == SNOOP_RESERVED)
        continue;
      for (int p = 0; p < 2 && loads_hold(snoop.request.kind); p++) begin
        for (int j = 0; j < load_open[p].size(); j++)
          if (load_open[p][j].request.addr[39:6] == snoop.request.addr && load_open[p][j].accept_edge <= now) begin
            snoop.holding_loads.push_back(load_open[p][j].serial);
            snoop.may_hold = 1;
            snoop.exact = 0;
          end
        if (load_shown[p] && load_current[p].addr[39:6] == snoop.request.addr) begin
          snoop.holding_loads.push_back(load_current_serial[p]);
          snoop.may_hold = 1;
          snoop.exact = 0;
        end
      end
      if (store_shown && store_current.addr[39:6] == snoop.request.addr) begin
        snoop.may_hold = 1;
        snoop.exact = 0;
        if (snoop.min_ack_edge < now + 7)
          snoop.min_ack_edge = now + 7;
      end
    end
  endfunction

  function automatic int free_slot(int choice);
    if (choice >= 0)
      return slot[choice] == null ? choice : -1;
    for (int i = 0; i < 4; i++)
      if (slot[i] == null)
        return i;
    return -1;
  endfunction

  function automatic void drive_snoops();
    int id;
    snoop_record snoop;
    snoop_t request;
    logic [39:6] line;
    l2_snp_valid = 1'b0;
    if (!link_up || snoop_credits - snoop_credit_fresh <= 0 || snoop_plan.size() == 0 ||
        now < snoop_plan[0].earliest)
      return;
    id = free_slot(snoop_plan[0].slot_choice);
    if (id < 0)
      return;
    request = snoop_plan.pop_front();
    line = request.addr;

    snoop = new();
    snoop.request = request;
    snoop.id = id;
    snoop.sent_edge = now;
    snoop.timeout_value = timeout_value;
    snoop.timeout_uncertain = timeout_changing;
    snoop.expect_edge = request.expect_set ? request.expect_edge : 0;
    snoop.expect_kind_set = request.expect_set;
    snoop.expect_nack = request.expect_nack;
    snoop.expect_beats_from = request.expect_set ? request.expect_beats_from : 0;
    snoop.min_ack_edge = now + SNOOP_LATENCY;
    snoop.may_hold = line_dirty.exists(line) && line_dirty[line];
    if (snoop.may_hold && line_clear_bound.exists(line) && line_clear_bound[line] + 3 > snoop.min_ack_edge)
      snoop.min_ack_edge = line_clear_bound[line] + 3;
    snoop.rivals = 0;
    for (int i = 0; i < 4; i++)
      if (slot[i] != null && !slot[i].answered)
        snoop.rivals++;
    snoop.exact = !snoop.may_hold && snoop.rivals == 0;
    slot[id] = snoop;
    snoop_credits--;

    l2_snp_valid = 1'b1;
    l2_snp_addr = request.addr;
    l2_snp_way = request.way;
    l2_snp_type = request.kind;
    l2_snp_id = id[1:0];

    if (request.kind != SNOOP_RESERVED) begin
      expect_inv_edge = now + 1;
      expect_inv_line = line;
      inv_pending = 1;
      inv_line = line;
      inv_removes = request.kind != SNOOP_READ;
      inv_retry = request.retry;
    end
    if (request.kind == SNOOP_INV || request.kind == SNOOP_EVICT) begin
      removing_snoops.push_back(snoop);
      if (removing_snoops.size() > 64)
        void'(removing_snoops.pop_front());
    end
  endfunction

  function automatic void drive_evd_credits();
    l2_evd_credit = 1'b0;
    if (!link_up || now < link_up_edge + 1)
      return;
    if (evd_outstanding >= evd_credit_budget || !rng.chance(evd_credit_percent))
      return;
    l2_evd_credit = 1'b1;
    evd_outstanding++;
    evd_grant_edges.push_back(now);
  endfunction

  function automatic void drive_fills();
    fill_beat beat;
    l2_fill_valid = 1'b0;
    if (!link_up || fill_credits - fill_credit_fresh <= 0 || fill_plan.size() == 0 || now < fill_plan[0].earliest)
      return;
    beat = fill_plan.pop_front();
    fill_credits--;
    beat.sent_edge = now;
    total_fill_beats++;
    fill_inflight.push_back(beat);
    beat.group.sent++;
    l2_fill_valid = 1'b1;
    l2_fill_set = beat.group.set;
    l2_fill_way = beat.group.way;
    l2_fill_word = beat.word[1:0];
    l2_fill_data = beat.group.data[beat.word];
    model.fill_word(beat.group.set, beat.group.way, beat.word[1:0], beat.group.data[beat.word]);
    if (beat.group.sent == 4) begin
      logic [39:6] line;
      model.state[stb_ref_model::line_index(beat.group.set, beat.group.way)] = LINE_OWNED;
      model.tag[stb_ref_model::line_index(beat.group.set, beat.group.way)] = beat.group.tag;
      line = {beat.group.tag, beat.group.set};
      load_block[line] = 0;
      line_dirty[line] = 0;
      if (store_block.exists(line))
        store_block[line] = 0;
    end
  endfunction

  function automatic void drive_fill_bus();
    int index;
    index = now % 4;
    if (fb_traffic && link_up_for_lsu() && rng.chance(60)) begin
      fb_in_valid = 1'b1;
      fb_in_data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(),
                    rng.next(), rng.next()};
    end else begin
      fb_in_valid = 1'b0;
      if (rng.chance(50))
        fb_in_data = {9{rng.next()}};
    end
    fb_sent_valid[index] = fb_in_valid;
    fb_sent_data[index] = fb_in_data;
  endfunction

  // ------------------------------------------------------------------
  // REGISTER PORT
  // ------------------------------------------------------------------

  always @(negedge reg_clk) begin
    if (started && !finishing)
      reg_step();
  end

  function automatic bit reg_in_window(int unsigned edge_number);
    if (reg_reset_r != 0 && edge_number >= reg_reset_r + 2 && (reg_reset_q < reg_reset_r || edge_number <= reg_reset_q + 1))
      return 1;
    if (reg_core_r != 0 && edge_number >= reg_core_r + 2 && (reg_core_q < reg_core_r || edge_number <= reg_core_q + 1))
      return 1;
    return 0;
  endfunction

  task automatic reg_step();
    reg_now = reg_sampled + 1;
    if (reg_now >= reg_reset_r + 2 && reg_core_r != 0)
      reg_judge = 1;
    if (reg_judge) begin
      if ($isunknown({rp_ack, rp_rdata}))
        fail($sformatf("register port output unknown: ack %b rdata %h", rp_ack, rp_rdata));
      if (reg_in_window(reg_now) && (rp_ack !== 1'b0 || rp_rdata !== '0))
        fail($sformatf("register port answers during a reset at reg edge %0d", reg_now));
      if (rp_ack !== 1'b1 && rp_rdata !== '0)
        fail($sformatf("rp_rdata %h while rp_ack is low", rp_rdata));
    end

    case (reg_state)
      REG_IDLE: begin
        if (reg_judge && rp_ack === 1'b1)
          fail("rp_ack high with no access");
        if (!reg_reset_driven && reg_plan.size() > 0 && reg_now >= reg_last_q + 2) begin
          reg_current = reg_plan.pop_front();
          rp_req = 1'b1;
          rp_write = reg_current.write;
          rp_addr = reg_current.addr;
          rp_wdata = reg_current.wdata;
          reg_start_edge = reg_now;
          reg_wait_edges = 0;
          reg_state = REG_WAIT_ACK;
          if (reg_current.write && reg_current.addr == REG_TIMEOUT) begin
            timeout_changing = 1;
            for (int i = 0; i < 4; i++)
              if (slot[i] != null && !slot[i].answered)
                slot[i].timeout_uncertain = 1;
          end
          if (reg_reset_phase == 1)
            start_reg_reset();
        end
      end
      REG_WAIT_ACK: begin
        reg_wait_edges++;
        if (reg_in_window(reg_now) || core_reset_driven)
          reg_wait_edges = 0;
        if (rp_ack === 1'b1) begin
          reg_ack_edge = reg_now;
          reg_captured = rp_rdata;
          if (reg_current.write && rp_rdata !== '0)
            fail($sformatf("rp_rdata %h with the acknowledge of a write", rp_rdata));
          if (reg_exact(reg_start_edge) && reg_now != reg_start_edge + 4)
            fail($sformatf("register access started at reg edge %0d acknowledged at %0d, expected %0d",
                           reg_start_edge, reg_now, reg_start_edge + 4));
          reg_state = REG_DROP;
          if (reg_reset_phase == 3)
            start_reg_reset();
        end else begin
          if (reg_reset_phase == 2 && reg_now == reg_start_edge + 2)
            start_reg_reset();
          else if (!reg_in_window(reg_now) && reg_wait_edges > 60 && !core_reset_driven)
            begin
              fail($sformatf("register access to %0d started at reg edge %0d never acknowledged", reg_current.addr,
                             reg_start_edge));
              rp_req = 1'b0;
              reg_state = REG_IDLE;
              reg_done_count++;
            end
        end
      end
      REG_DROP: begin
        // A core reset seen at R'' drops rp_ack from R''+2, also after an acknowledge sampled at R''+1.
        if (!reg_in_window(reg_now)) begin
          if (rp_ack !== 1'b1)
            fail("rp_ack fell before rp_req was dropped");
          else if (rp_rdata !== reg_captured)
            fail("rp_rdata changed while rp_ack is high");
        end
        rp_req = 1'b0;
        reg_drop_edge = reg_now;
        reg_state = REG_WAIT_FALL;
        if (reg_reset_phase == 4)
          start_reg_reset();
      end
      REG_WAIT_FALL: begin
        if (rp_ack === 1'b1) begin
          if (rp_rdata !== reg_captured)
            fail("rp_rdata changed while rp_ack is high");
          if (reg_now > reg_drop_edge + 4 && !reg_in_window(reg_now))
            fail($sformatf("rp_ack still high at reg edge %0d, rp_req dropped at %0d", reg_now, reg_drop_edge));
        end else begin
          if (reg_exact(reg_start_edge) && reg_now != reg_drop_edge + 4)
            fail($sformatf("rp_ack fell at reg edge %0d, expected %0d", reg_now, reg_drop_edge + 4));
          reg_access_done(1);
        end
      end
      REG_IN_RESET: begin
        rp_req = 1'b0;
        if (reg_reset_count > 0)
          reg_reset_count--;
        else begin
          reg_rst_n = 1'b1;
          reg_reset_driven = 0;
          reg_reset_q = reg_now;
          reg_event_edge = reg_now;
          reg_last_q = reg_now;
          reg_state = REG_IDLE;
        end
      end
      default: ;
    endcase
  endtask

  // Handshake timing is exact only for accesses clear of every reset of either domain.
  function automatic bit reg_exact(int unsigned start_edge);
    if (reg_event_edge + 12 >= start_edge)
      return 0;
    if (core_reset_driven || reg_reset_driven || reg_core_q < reg_core_r)
      return 0;
    return 1;
  endfunction

  function automatic void reg_access_done(bit acked);
    total_registers++;
    reg_result = reg_captured;
    reg_result_acked = acked;
    if (reg_current.write && acked) begin
      if (reg_current.addr == REG_TIMEOUT)
        timeout_value = reg_current.wdata & TIMEOUT_MASK;
      if (reg_current.addr == REG_CTRL)
        early_commit = reg_current.wdata[0];
    end
    timeout_changing = 0;
    reg_state = REG_IDLE;
    reg_done_count++;
  endfunction

  // The requester is reset with the port and drops its request from the next edge.
  function automatic void start_reg_reset();
    reg_rst_n = 1'b0;
    reg_reset_driven = 1;
    reg_reset_r = reg_now;
    reg_reset_q = 0;
    reg_event_edge = reg_now;
    reg_reset_count = reg_reset_length;
    reg_reset_phase = 0;
    if (reg_current.write && reg_current.addr == REG_TIMEOUT)
      timeout_value = reg_current.wdata & TIMEOUT_MASK;
    if (reg_current.write && reg_current.addr == REG_CTRL)
      early_commit = reg_current.wdata[0];
    timeout_changing = 0;
    reg_result_acked = 0;
    reg_done_count++;
    reg_state = REG_IN_RESET;
  endfunction

  // ------------------------------------------------------------------
  // TEST HELPERS
  // ------------------------------------------------------------------

  task automatic cycles(int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // SERVICES
  // The long helpers run in one process, so that each is compiled once however often the tests call it.
  localparam int SERVICE_IDLE = 1;
  localparam int SERVICE_DRAIN = 2;
  localparam int SERVICE_COUNTERS = 3;
  localparam int SERVICE_FILLS = 4;
  localparam int SERVICE_REGISTER = 5;

  int           service_code;
  int unsigned  service_limit;
  reg_request_t service_request;
  logic [31:0]  service_result;
  int unsigned  service_done;

  task automatic service(int code, int unsigned limit = 0);
    int unsigned ticket;
    while (service_code != 0)
      @(posedge clk);
    service_code = code;
    service_limit = limit;
    ticket = service_done + 1;
    while (service_done < ticket)
      @(posedge clk);
  endtask

  initial begin
    service_code = 0;
    service_done = 0;
    forever begin
      @(posedge clk);
      if (service_code != 0) begin
        case (service_code)
          SERVICE_IDLE:     wait_idle_body(service_limit);
          SERVICE_DRAIN:    drain_body(service_limit);
          SERVICE_COUNTERS: check_counters_body();
          SERVICE_FILLS:    wait_fills_body(service_limit);
          SERVICE_REGISTER: reg_access_body(service_request.write, service_request.addr, service_request.wdata,
                                            service_result);
          default: ;
        endcase
        service_code = 0;
        service_done++;
      end
    end
  end

  task automatic reg_access(bit write, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    while (service_code != 0)
      @(posedge clk);
    service_request.write = write;
    service_request.addr = addr;
    service_request.wdata = wdata;
    service(SERVICE_REGISTER);
    rdata = service_result;
  endtask

  task automatic wait_idle(int unsigned limit = 5000);
    service(SERVICE_IDLE, limit);
  endtask

  task automatic drain(int unsigned limit = 4000);
    service(SERVICE_DRAIN, limit);
  endtask

  task automatic check_counters();
    service(SERVICE_COUNTERS);
  endtask

  task automatic wait_fills(int unsigned limit = 3000);
    service(SERVICE_FILLS, limit);
  endtask

  task automatic reg_access_body(bit write, logic [5:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int unsigned done;
    reg_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    done = reg_done_count + reg_plan.size() + (reg_state != REG_IDLE ? 1 : 0) + 1;
    reg_plan.push_back(request);
    while (reg_done_count < done)
      @(posedge reg_clk);
    rdata = reg_result;
  endtask

  task automatic reg_write(logic [5:0] addr, logic [31:0] wdata);
    logic [31:0] ignored;
    reg_access(1, addr, wdata, ignored);
  endtask

  task automatic reg_read(logic [5:0] addr, output logic [31:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  task automatic reg_expect(logic [5:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %0d reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  function automatic logic [39:14] make_tag(logic [7:0] set, logic [1:0] way, int unsigned salt);
    logic [39:14] tag;
    tag = {rng.next(), rng.next()};
    tag[17:14] = {way, salt[1:0]};
    return tag;
  endfunction

  function automatic fill_group fill_line(logic [7:0] set, logic [1:0] way, logic [39:14] tag,
                                          int unsigned earliest = 0);
    fill_group group;
    group = new();
    group.set = set;
    group.way = way;
    group.tag = tag;
    group.sent = 0;
    group.credited = 0;
    for (int w = 0; w < 4; w++)
      group.data[w] = rng.word128();
    for (int w = 0; w < 4; w++) begin
      fill_beat beat;
      beat = new();
      beat.group = group;
      beat.word = w;
      beat.earliest = earliest;
      fill_plan.push_back(beat);
    end
    fill_groups.push_back(group);
    if (fill_groups.size() > 256)
      void'(fill_groups.pop_front());
    model.state[stb_ref_model::line_index(set, way)] = LINE_FILLING;
    return group;
  endfunction

  task automatic wait_fills_body(int unsigned limit);
    int unsigned start;
    start = now;
    while ((fill_plan.size() > 0 || fill_inflight.size() > 0) && now < start + limit)
      @(posedge clk);
    if (fill_plan.size() > 0 || fill_inflight.size() > 0)
      fail("fills not completed");
  endtask

  function automatic logic [39:4] word_address(logic [7:0] set, logic [1:0] way, logic [1:0] word);
    return model.word_addr(set, way, word);
  endfunction

  function automatic logic [39:6] line_address(logic [7:0] set, logic [1:0] way);
    return model.line_addr(set, way);
  endfunction

  function automatic void store_at(logic [7:0] set, logic [1:0] way, logic [1:0] word, bit fence = 0,
                                   int unsigned earliest = 0);
    store_t store;
    store.addr = word_address(set, way, word);
    store.way = way;
    store.mask = rng.mask16();
    store.data = rng.word128();
    store.fence = fence;
    store.earliest = earliest;
    store_plan.push_back(store);
  endfunction

  function automatic void store_masked(logic [7:0] set, logic [1:0] way, logic [1:0] word, logic [15:0] mask,
                                       int unsigned earliest);
    store_t store;
    store.addr = word_address(set, way, word);
    store.way = way;
    store.mask = mask;
    store.data = rng.word128();
    store.fence = 0;
    store.earliest = earliest;
    store_plan.push_back(store);
  endfunction

  function automatic void load_at(int port, logic [7:0] set, logic [1:0] way, logic [1:0] word, bit acq = 0,
                                  int unsigned earliest = 0);
    load_t load;
    load.addr = word_address(set, way, word);
    load.way = way;
    load.acq = acq;
    load.earliest = earliest;
    load_plan[port].push_back(load);
  endfunction

  function automatic void snoop_at(logic [7:0] set, logic [1:0] way, logic [1:0] kind, int unsigned earliest = 0,
                                   int unsigned expect_edge = 0, bit expect_set = 0, bit expect_nack = 0,
                                   int unsigned expect_beats_from = 0);
    snoop_t snoop;
    snoop.addr = line_address(set, way);
    snoop.way = way;
    snoop.kind = kind;
    snoop.earliest = earliest;
    snoop.expect_edge = expect_edge;
    snoop.expect_set = expect_set;
    snoop.expect_nack = expect_nack;
    snoop.expect_beats_from = expect_beats_from;
    snoop.retry = 0;
    snoop.slot_choice = -1;
    snoop_plan.push_back(snoop);
  endfunction

  function automatic bit lsu_idle();
    return store_plan.size() == 0 && !store_shown && load_plan[0].size() == 0 && load_plan[1].size() == 0 &&
           !load_shown[0] && !load_shown[1] && load_open[0].size() == 0 && load_open[1].size() == 0;
  endfunction

  function automatic bit l2_idle();
    for (int i = 0; i < 4; i++)
      if (slot[i] != null)
        return 0;
    return snoop_plan.size() == 0 && fill_plan.size() == 0 && fill_inflight.size() == 0 && evd_order.size() == 0;
  endfunction

  task automatic wait_idle_body(int unsigned limit);
    int unsigned start;
    start = now;
    while (!(lsu_idle() && l2_idle()) && now < start + limit)
      @(posedge clk);
    if (!(lsu_idle() && l2_idle()))
      fail($sformatf("traffic not finished after %0d cycles (lsu idle %0d, l2 idle %0d)", limit, lsu_idle(),
                     l2_idle()));
  endtask

  // Waits for the queue, acquire table and snoop slots to empty, then checks credits and notices.
  task automatic drain_body(int unsigned limit);
    logic [31:0] status;
    int unsigned start;
    wait_idle_body(limit);
    start = now;
    status = '1;
    while (now < start + limit) begin
      reg_access_body(0, REG_STATUS, '0, status);
      if (status == 0)
        break;
    end
    if (status != 0)
      fail($sformatf("STATUS %h does not return to zero after the traffic", status));
    else
      queue_known_empty = 1;
    cycles(24);
    if (acquire_used != 0)
      fail($sformatf("%0d acquire entries never freed or replayed", acquire_used));
    for (int i = 0; i < 64; i++)
      if (acquire_live[i] != null) begin
        if (replay_required(acquire_live[i]))
          fail($sformatf("acquire id %0d never replayed", i));
        else
          fail($sformatf("acquire id %0d never freed", i));
        acquire_live[i] = null;
      end
    acquire_used = 0;
    if (link_up && snoop_credits != SNOOP_SLOTS)
      fail($sformatf("the L2 holds %0d snoop credits after the traffic, expected %0d", snoop_credits, SNOOP_SLOTS));
    if (link_up && fill_credits != FILL_CREDITS)
      fail($sformatf("the L2 holds %0d fill credits after the traffic, expected %0d", fill_credits, FILL_CREDITS));
  endtask

  task automatic check_counters_body();
    logic [31:0] expected [REG_COUNT];
    logic [31:0] value;
    expected[REG_STORES] = count_stores;
    expected[REG_LOADS] = count_loads;
    expected[REG_SNOOPS] = count_snoops;
    expected[REG_NACKS] = count_nacks;
    expected[REG_REPLAYS] = count_replays;
    expected[REG_COMMITS] = count_stores;
    expected[REG_PROTOCOL] = count_protocol;
    for (int r = REG_STORES; r < REG_COUNT; r++) begin
      reg_access_body(0, r, '0, value);
      if (value !== expected[r])
        fail($sformatf("counter register %0d reads %0d, expected %0d", r, value, expected[r]));
    end
  endtask

  task automatic power_up();
    cycles(45);
    reset_release_request = 1;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_reset_driven = 0;
    reg_reset_q = reg_sampled + 1;
    reg_event_edge = reg_reset_q;
    reg_last_q = reg_reset_q;
    while (!link_up)
      @(posedge clk);
    cycles(6);
  endtask

  task automatic read_depth();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== ID_UPPER_VALUE[31:8])
      fail($sformatf("ID reads %h, expected %h in bits 31:8", id, ID_UPPER_VALUE[31:8]));
    if (id[7:0] < 32 || id[7:0] > 64)
      fail($sformatf("ID gives SQ_DEPTH %0d, outside 32 to 64", id[7:0]));
    else
      sq_depth = id[7:0];
  endtask

  // Fills sets [first, first+count) of the given ways with fresh lines.
  task automatic fill_sets(int first, int count, logic [3:0] ways);
    for (int s = first; s < first + count; s++)
      for (int w = 0; w < 4; w++)
        if (ways[w])
          void'(fill_line(s[7:0], w[1:0], make_tag(s[7:0], w[1:0], s)));
    wait_fills();
  endtask

  task automatic finish_run();
    finishing = 1;
    $display("[%s] stores %0d, loads %0d (%0d data judged), acquire entries %0d, free notices %0d, replays %0d",
             test_name, total_stores, total_loads, total_loads_judged, total_acquires, total_frees, total_replays);
    $display("[%s] snoops answered %0d (%0d NACK), data beats %0d, fill beats %0d, register accesses %0d, core resets %0d",
             test_name, total_snoops, total_nacks, total_beats, total_fill_beats, total_registers, core_resets);
    $display("FIGURE cycles %0d", now);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ------------------------------------------------------------------
  // WORKLOAD
  // ------------------------------------------------------------------

  task automatic test_workload();
    int unsigned store_index;
    int unsigned window_start;
    int unsigned window_length;
    int unsigned stores_seen;
    int unsigned loads_seen;
    int unsigned store_rate;
    int unsigned load_rate;

    fill_sets(0, 16, 4'b1111);
    load_exact_mode = 1;
    fb_traffic = 1;
    store_index = 0;
    window_length = 2000;
    window_start = now + 200;

    // Stores walk the eight banks of ways 0 and 1, loads read ways 2 and 3.
    while (now < window_start + window_length + 8) begin
      while (store_plan.size() < 4) begin
        store_at((store_index / 8) % 16, store_index % 2, (store_index / 2) % 4, store_index % 97 == 96);
        store_index++;
      end
      for (int p = 0; p < 2; p++)
        while (load_plan[p].size() < 4)
          load_at(p, rng.below(16), p == 0 ? 2'd2 : 2'd3, rng.below(4));
      if (now == window_start - 1) begin
        store_window_count = 0;
        load_window_count = 0;
      end
      if (now == window_start + window_length - 1) begin
        stores_seen = store_window_count;
        loads_seen = load_window_count;
      end
      @(posedge clk);
    end

    store_rate = stores_seen * 1000 / window_length;
    load_rate = loads_seen * 1000 / window_length;
    $display("FIGURE stores_per_kcycle %0d", store_rate);
    $display("FIGURE loads_per_kcycle %0d", load_rate);
    note($sformatf("%0d stores and %0d loads over %0d cycles from edge %0d", stores_seen, loads_seen, window_length,
                   window_start));
    if (store_rate < 990)
      fail($sformatf("stores_per_kcycle %0d below the goal of 990", store_rate));
    if (load_rate < 1980)
      fail($sformatf("loads_per_kcycle %0d below the goal of 1980", load_rate));

    fb_traffic = 0;
    drain();
    load_exact_mode = 0;
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // LATENCY
  // ------------------------------------------------------------------

  task automatic test_latency();
    int unsigned start;

    fill_exact_mode = 1;
    fill_sets(0, 4, 4'b1111);
    fill_exact_mode = 0;
    evd_exact_mode = 1;

    // Loads on both ports in different banks
    load_exact_mode = 1;
    fb_traffic = 1;
    for (int i = 0; i < 60; i++) begin
      load_at(0, rng.below(4), 2'd0, rng.below(4), 0, now + i * 2 + rng.below(2));
      load_at(1, rng.below(4), 2'd1, rng.below(4), 0, now + i * 2 + rng.below(2));
    end
    wait_idle();
    load_exact_mode = 0;

    // Unheld snoops of every type, one at a time
    snoop_at(2, 2, SNOOP_READ);
    wait_idle();
    snoop_at(1, 3, SNOOP_INV);
    wait_idle();
    snoop_at(1, 2, SNOOP_EVICT);
    wait_idle();
    snoop_at(3, 2, SNOOP_RESERVED);
    wait_idle();
    fb_traffic = 0;

    // Store and load to one word at one edge: the read is discarded until the store has committed
    load_log.delete();
    load_log_on = 1;
    store_log_on = 1;
    store_accept_log.delete();
    start = now + 4;
    store_at(0, 0, 1, 0, start);
    load_at(0, 0, 0, 1, 0, start);
    wait_idle();
    if (store_accept_log.size() != 1 || load_log.size() != 1)
      fail("store and load to one word not both accepted");
    else if (load_log[0].accept_edge != store_accept_log[0])
      fail("store and load to one word not accepted at one edge");
    else if (load_log[0].response_edge != load_log[0].accept_edge + 7)
      fail($sformatf("load behind a store to its word accepted at %0d answered at %0d, expected %0d",
                     load_log[0].accept_edge, load_log[0].response_edge, load_log[0].accept_edge + 7));

    // Store, then a snoop to its line one edge later
    store_accept_log.delete();
    start = now + 4;
    store_at(0, 3, 2, 0, start);
    snoop_at(0, 3, SNOOP_READ, start + 1, start + 7, 1, 0);
    wait_idle();
    if (store_accept_log.size() != 1 || store_accept_log[0] != start)
      fail("store before the snoop not accepted at its edge");

    // Fill bus alone
    fb_traffic = 1;
    cycles(80);
    fb_traffic = 0;
    load_log_on = 0;
    store_log_on = 0;
    evd_exact_mode = 0;
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // SNOOP HOLD
  // ------------------------------------------------------------------

  // A chain of stores to one word on consecutive edges from start, then a READ snoop to its line.
  task automatic hold_scenario(int unsigned chain, int unsigned timeout, bit expect_set, bit expect_nack,
                               int unsigned answer_offset, output int unsigned start, output int unsigned sent_edge,
                               output int unsigned answer_edge, output bit nacked);
    int unsigned logged;
    reg_write(REG_TIMEOUT, timeout);
    cycles(4);
    start = now + 4;
    store_log_on = 1;
    store_accept_log.delete();
    for (int i = 0; i < chain; i++)
      store_at(3, 0, 1, 0, start);
    logged = snoop_log.size();
    snoop_at(3, 0, SNOOP_READ, start + chain + 1, expect_set ? start + answer_offset : 0, expect_set, expect_nack);
    while (snoop_log.size() == logged)
      @(posedge clk);
    sent_edge = snoop_log[logged].sent_edge;
    answer_edge = snoop_log[logged].answer_edge;
    nacked = snoop_log[logged].nack;
    if (store_accept_log.size() != chain || store_accept_log[0] != start || store_accept_log[chain - 1] != start + chain - 1)
      fail("the store chain was not accepted on consecutive edges");
    if (sent_edge != start + chain + 1)
      fail("the hold snoop was not sent at its edge");
    store_log_on = 0;
    drain();
  endtask

  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic test_snoop_hold();
    int unsigned chain;
    int unsigned sent;
    int unsigned answered;
    int unsigned hold_offset;
    int unsigned start;
    bit nacked;
    int unsigned a_response;
    int unsigned b_response;
    int unsigned limit;

    fill_sets(0, 12, 4'b1111);

    // Held by a chain of twelve stores, ACK at the end of the hold
    hold_scenario(12, 0, 0, 0, 0, start, sent, answered, nacked);
    if (nacked)
      fail("chain-held snoop NACKed with the timeout off");
    if (answered != start + 12 * SAME_WORD_STEP + 3)
      fail($sformatf("chain-held snoop sent at %0d ACKed at %0d, the commit rules give %0d", sent, answered,
                     start + 12 * SAME_WORD_STEP + 3));
    hold_offset = answered - 3 - start;
    note($sformatf("hold of twelve stores ends %0d edges after the first store", hold_offset));

    // The same hold with the timeout one short, equal and one over
    limit = hold_offset - 13;
    hold_scenario(12, limit - 1, 1, 1, hold_offset + 2, start, sent, answered, nacked);
    hold_scenario(12, limit, 1, 0, hold_offset + 3, start, sent, answered, nacked);
    hold_scenario(12, limit + 1, 1, 0, hold_offset + 3, start, sent, answered, nacked);

    // A long hold answered NACK at the timeout
    hold_scenario(30, 20, 1, 1, 31 + 23, start, sent, answered, nacked);

    // A younger-epoch store commits early and holds a snoop until the older epoch has committed
    reg_write(REG_TIMEOUT, 0);
    cycles(4);
    start = now + 4;
    for (int i = 0; i < 20; i++)
      store_at(2, 1, 1, 0, start);
    store_at(2, 3, 2, 1, start);
    snoop_at(2, 3, SNOOP_READ, start + 22, start + 20 * SAME_WORD_STEP + 3, 1, 0);
    wait_idle();
    drain();

    // The same with the epoch numbers moving on by three each time, so that every number is the older one
    for (int round = 0; round < 8; round++) begin
      start = now + 4;
      store_at(9, 0, 3, 1, start);
      for (int i = 0; i < 6; i++)
        store_at(2, 1, 1, i == 0, start);
      store_at(2, 3, 2, 1, start);
      snoop_at(2, 3, SNOOP_READ, start + 9, start + 1 + 6 * SAME_WORD_STEP + 3, 1, 0);
      wait_idle();
    end
    drain();

    // With early commit off, two stores of one bank and one of another wait for the older epoch. The
    // pick skips the second store of the bank for one edge and takes the other bank's store.
    // The case runs once for every queue position of the skipped store.
    reg_write(REG_CTRL, 0);
    cycles(4);
    chain = 4;
    while (greatest_divisor(chain + 3, sq_depth) != 1)
      chain++;
    for (int round = 0; round < sq_depth; round++) begin
      start = now + 4;
      for (int i = 0; i < chain; i++)
        store_at(8, 0, 0, 0, start);
      store_at(9, 1, 1, 1, start);
      store_at(10, 1, 1, 0, start);
      store_at(11, 2, 2, 0, start);
      snoop_at(11, 2, SNOOP_READ, start + chain + 4, start + chain * SAME_WORD_STEP + 8, 1, 0);
      wait_idle();
    end
    reg_write(REG_CTRL, 1);
    drain();

    // No-early mark: an older epoch on word A, a younger one on word B, a NACK on B's line
    reg_write(REG_TIMEOUT, 16);
    cycles(4);
    start = now + 4;
    for (int i = 0; i < 28; i++)
      store_at(4, 0, 0, 0, start);
    for (int i = 0; i < 16; i++)
      store_at(5, 1, 2, i == 0, start);
    snoop_at(5, 1, SNOOP_READ, start + 46, 0, 1, 1);
    load_log.delete();
    load_log_on = 1;
    load_at(0, 4, 0, 0, 0, start + 70);
    load_at(1, 5, 1, 2, 0, start + 70);
    wait_idle();
    load_log_on = 0;
    a_response = 0;
    b_response = 0;
    foreach (load_log[i])
      if (load_log[i].port == 0)
        a_response = load_log[i].response_edge;
      else
        b_response = load_log[i].response_edge;
    if (a_response == 0 || b_response == 0)
      fail("no-early check loads not answered");
    else if (b_response <= a_response)
      fail($sformatf("younger-epoch stores of a NACKed line committed early: load of B answered at %0d, load of A at %0d",
                     b_response, a_response));
    drain();

    // Held by a load in flight and by a load presented in the compare cycle
    reg_write(REG_TIMEOUT, 0);
    cycles(4);
    start = now + 4;
    for (int i = 0; i < 40; i++)
      store_at(i % 6, 1, 3, 0, start);
    load_log.delete();
    snoop_log.delete();
    load_log_on = 1;
    load_at(0, 6, 1, 3, 0, start + 6);
    load_at(0, 7, 1, 3, 0, start + 6);
    load_at(0, 9, 1, 3, 0, start + 6);
    load_at(1, 10, 1, 3, 0, start + 6);
    snoop_at(10, 1, SNOOP_INV, start + 10);
    snoop_at(9, 1, SNOOP_EVICT, start + 11);
    wait_idle();
    load_log_on = 0;
    if (snoop_log.size() != 2)
      fail("snoops held by loads not answered");
    foreach (snoop_log[i]) begin
      int unsigned response;
      response = 0;
      foreach (load_log[j])
        if (load_log[j].addr[39:6] == snoop_log[i].line)
          response = load_log[j].response_edge;
      if (response == 0)
        fail($sformatf("load on the line of snoop %0d not answered", snoop_log[i].id));
      else if (snoop_log[i].answer_edge != response + 2)
        fail($sformatf("snoop held by a load answered at %0d, the load at %0d, expected %0d",
                       snoop_log[i].answer_edge, response, response + 2));
    end
    drain();
    void'(fill_line(10, 1, make_tag(10, 1, 7)));
    void'(fill_line(9, 1, make_tag(9, 1, 7)));
    wait_fills();

    // Store newly presented in the compare cycle holds the snoop
    store_log_on = 1;
    store_accept_log.delete();
    start = now + 4;
    snoop_at(7, 2, SNOOP_READ, start, start + 8, 1, 0);
    store_at(7, 2, 0, 0, start + 1);
    store_at(7, 2, 1, 0, start + 2);
    wait_idle();
    if (store_accept_log.size() != 2 || store_accept_log[0] != start + 1 || store_accept_log[1] <= start + 8)
      fail("a store newly presented after the compare cycle went ahead of the snoop");
    store_log_on = 0;
    drain();

    // The same for every queue entry and every snoop slot
    for (int round = 0; round < 4 * sq_depth; round++) begin
      start = now + 4;
      snoop_at(7, 2, SNOOP_READ, start, start + 8, 1, 0);
      snoop_plan[snoop_plan.size() - 1].slot_choice = round / sq_depth;
      store_at(7, 2, round % 4, 0, start + 1);
      wait_idle();
    end
    drain();

    // Timeout written during a hold
    start = now + 4;
    for (int i = 0; i < 40; i++)
      store_at(8, 3, 0, 0, start);
    snoop_at(8, 3, SNOOP_READ, start + 41, 0, 1, 1);
    while (now < start + 50)
      @(posedge clk);
    reg_write(REG_TIMEOUT, 4);
    wait_idle();
    drain();
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // ACQUIRE
  // ------------------------------------------------------------------

  // One row of the offset table on line (set, way) with the acquire on the given port and the snoop in the
  // given slot. The line is filled again afterwards with a tag of the same pattern.
  task automatic acquire_offset(int offset, logic [1:0] kind, logic [7:0] set, logic [1:0] way, int port,
                                int slot_choice, bit ones);
    int unsigned start;
    int unsigned s;
    int unsigned acquire_edge;
    int unsigned response_expected;
    int unsigned replay_expected;
    int unsigned ack_expected;
    bit found;

    start = now + 4;
    for (int i = 0; i < 16; i++)
      store_at(7, 3, 0, 0, start);
    s = start + 10;
    acquire_edge = s + offset;
    case (offset)
      1: begin response_expected = s + 4; replay_expected = s + 6; ack_expected = s + 6; end
      0: begin response_expected = s + 3; replay_expected = s + 5; ack_expected = s + 5; end
      -1: begin response_expected = s + 2; replay_expected = s + 4; ack_expected = s + 4; end
      -2: begin response_expected = s + 1; replay_expected = s + 3; ack_expected = s + 3; end
      default: begin response_expected = s; replay_expected = s + 3; ack_expected = s + 3; end
    endcase
    load_log.delete();
    notice_log.delete();
    snoop_log.delete();
    load_log_on = 1;
    load_at(port, set, way, 1, 1, acquire_edge);
    snoop_at(set, way, kind, s, ack_expected, 1, 0);
    snoop_plan[snoop_plan.size() - 1].slot_choice = slot_choice;
    wait_idle();
    load_log_on = 0;
    if (load_log.size() != 1 || load_log[0].accept_edge != acquire_edge)
      fail($sformatf("acquire for offset %0d not accepted at edge %0d", offset, acquire_edge));
    else begin
      if (load_log[0].response_edge != response_expected || !load_log[0].acq)
        fail($sformatf("offset %0d: acquire answered at %0d acq %0d, expected %0d with acq high", offset,
                       load_log[0].response_edge, load_log[0].acq, response_expected));
      found = 0;
      foreach (notice_log[i])
        if (notice_log[i].id == load_log[0].id) begin
          found = 1;
          if (!notice_log[i].replay || notice_log[i].edge_number != replay_expected)
            fail($sformatf("offset %0d port %0d slot %0d: %s at %0d, expected a replay at %0d", offset, port,
                           slot_choice, notice_log[i].replay ? "replay" : "free notice", notice_log[i].edge_number,
                           replay_expected));
        end
      if (!found)
        fail($sformatf("offset %0d port %0d slot %0d: no replay for the acquire", offset, port, slot_choice));
    end
    if (snoop_log.size() != 1 || snoop_log[0].sent_edge != s)
      fail($sformatf("offset %0d: snoop not sent at edge %0d", offset, s));
    drain();
    void'(fill_line(set, way, pattern_tag(way, offset + 8, ones)));
    wait_fills();
  endtask

  // A tag of all zeros or all ones apart from the way and a salt, so that every line bit is seen both ways.
  function automatic logic [39:14] pattern_tag(logic [1:0] way, int unsigned salt, bit ones);
    logic [39:14] tag;
    tag = ones ? '1 : '0;
    tag[17:14] = {way, salt[1:0]};
    return tag;
  endfunction

  task automatic test_acquire();
    int unsigned start;
    bit found;
    logic [31:0] status;
    int unsigned replay_edge;
    int unsigned response_edge;

    fill_sets(0, 12, 4'b1111);

    // Acquire with stores queued, then with an empty queue
    load_log.delete();
    notice_log.delete();
    load_log_on = 1;
    start = now + 4;
    for (int i = 0; i < 20; i++)
      store_at(2, 0, 0, 0, start);
    load_at(0, 3, 1, 2, 1, start + 6);
    load_at(1, 3, 3, 1, 1, start + 7);
    wait_idle();
    drain();
    foreach (load_log[i])
      if (!load_log[i].acq)
        fail($sformatf("acquire on port %0d answered with acq low while the queue held stores", load_log[i].port));
    if (notice_log.size() != 2)
      fail($sformatf("%0d free notices for two acquire entries", notice_log.size()));
    load_log.delete();
    load_at(0, 3, 1, 3, 1);
    load_at(1, 4, 2, 0, 1);
    wait_idle();
    foreach (load_log[i])
      if (load_log[i].acq)
        fail("acquire with an empty queue answered with acq high");
    load_log_on = 0;

    // Every offset of the offset table, INV and EVICT, then every port and slot pair for an entry
    // written while the slot is busy, on lines of all-zero and all-one address bits
    void'(fill_line(8'h00, 2, pattern_tag(2, 0, 0)));
    void'(fill_line(8'hff, 2, pattern_tag(2, 0, 1)));
    wait_fills();
    for (int offset = 1; offset >= -3; offset--) begin
      acquire_offset(offset, SNOOP_INV, 1, 2, 0, -1, 0);
      acquire_offset(offset, SNOOP_EVICT, 1, 2, 1, -1, 0);
    end
    for (int pair = 0; pair < 8; pair++) begin
      acquire_offset(pair % 3 - 1, pair % 2 ? SNOOP_EVICT : SNOOP_INV, 8'h00, 2, pair / 4, pair % 4, 0);
      acquire_offset(pair % 3 - 1, pair % 2 ? SNOOP_INV : SNOOP_EVICT, 8'hff, 2, pair / 4, (pair + 1) % 4, 1);
    end

    // Every entry index for an acquire written while a removing snoop holds its slot: fillers keep the
    // lower entries used behind a long chain.
    for (int i = 0; i < 15; i++)
      void'(fill_line(8'h40 + i, 0, pattern_tag(0, i, i % 2)));
    wait_fills();
    start = now + 4;
    for (int i = 0; i < 70; i++)
      store_at(9, 3, 1, 0, start);
    while (now < start + 6)
      @(posedge clk);
    for (int i = 0; i < 15; i++) begin
      int unsigned s;
      load_log.delete();
      notice_log.delete();
      load_log_on = 1;
      s = now + 3;
      snoop_at(8'h40 + i, 0, SNOOP_INV, s, 0, 0, 0);
      snoop_plan[snoop_plan.size() - 1].slot_choice = i % 4;
      load_at(0, 8'h40 + i, 0, 1, 1, s + 1);
      while (now < s + 6 || load_log.size() == 0)
        @(posedge clk);
      found = 0;
      foreach (notice_log[j])
        if (notice_log[j].id == load_log[0].id && notice_log[j].replay && notice_log[j].edge_number == s + 6)
          found = 1;
      if (!found || !load_log[0].acq)
        fail($sformatf("entry sweep %0d: no replay at %0d for the acquire written while its snoop was held", i, s + 6));
      if (i < 14) begin
        load_at(1, 10, 2, i % 4, 1);
        while (load_log.size() < 2)
          @(posedge clk);
        if (!load_log[1].acq)
          fail($sformatf("entry sweep %0d: filler acquire took no entry", i));
      end
      load_log_on = 0;
    end
    wait_idle();
    drain();
    for (int i = 0; i < 15; i++)
      void'(fill_line(8'h40 + i, 0, pattern_tag(0, i + 1, i % 2)));
    wait_fills();

    // Acquire served during a hold by a store to the same line
    start = now + 4;
    for (int i = 0; i < 4; i++)
      store_at(5, 1, 0, 0, start);
    for (int i = 0; i < 30; i++)
      store_at(7, 3, 0, 0, start);
    load_log.delete();
    notice_log.delete();
    snoop_log.delete();
    load_log_on = 1;
    snoop_at(5, 1, SNOOP_INV, start + 2);
    load_at(0, 5, 1, 0, 1, start + 3);
    wait_idle();
    load_log_on = 0;
    response_edge = load_log.size() > 0 ? load_log[0].response_edge : 0;
    replay_edge = 0;
    foreach (notice_log[i])
      if (notice_log[i].replay)
        replay_edge = notice_log[i].edge_number;
    if (load_log.size() != 1 || !load_log[0].acq)
      fail("acquire during a hold not answered with acq high");
    else if (replay_edge != response_edge + 2)
      fail($sformatf("acquire served during a hold answered at %0d, replay at %0d, expected %0d", response_edge,
                     replay_edge, response_edge + 2));
    if (snoop_log.size() != 1 || snoop_log[0].answer_edge != response_edge + 2)
      fail("snoop held by the acquire of its load set not ACKed two edges after the acquire's response");
    drain();
    void'(fill_line(5, 1, make_tag(5, 1, 3)));
    wait_fills();

    // Both ports issue acquires every cycle against a nearly full table
    start = now + 4;
    for (int i = 0; i < 44; i++)
      store_at(9, 3, 1, 0, start);
    for (int i = 0; i < 7; i++) begin
      load_at(0, 10, 0, i % 4, 1, start + 4 + i);
      load_at(1, 10, 1, i % 4, 1, start + 4 + i);
    end
    for (int i = 0; i < 8; i++) begin
      load_at(0, 11, 0, i % 4, 1, start + 24);
      load_at(1, 11, 1, i % 4, 1, start + 24);
    end
    cycles(60);
    reg_read(REG_STATUS, status);
    if (status[12:8] > ACQUIRE_ENTRIES)
      fail($sformatf("STATUS shows %0d acquire entries", status[12:8]));
    if (acquire_used > ACQUIRE_ENTRIES)
      fail($sformatf("%0d acquire entries in use", acquire_used));
    wait_idle();
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // FILL AND EVICTION
  // ------------------------------------------------------------------

  task automatic test_fill_evict();
    int unsigned start;
    fill_group group;
    snoop_record evict;

    fill_exact_mode = 1;
    fill_sets(0, 8, 4'b1111);
    fill_exact_mode = 0;

    // Eviction of a stored line with slow eviction-data credits
    evd_credit_percent = 15;
    for (int i = 0; i < 6; i++)
      store_at(2, 0, i % 4);
    snoop_at(2, 0, SNOOP_EVICT, now + 12);
    snoop_at(3, 0, SNOOP_READ, now + 14);
    wait_idle();
    evd_credit_percent = 100;
    void'(fill_line(2, 0, make_tag(2, 0, 5)));
    wait_fills();

    // A fill that waits for the eviction reads of its (set, way); two READs use up the granted credits
    while (evd_outstanding < EVD_CREDIT_LIMIT)
      @(posedge clk);
    banks_may_block = 1;
    evd_credit_budget = 0;
    snoop_at(4, 2, SNOOP_READ);
    snoop_at(4, 3, SNOOP_READ);
    wait_idle();
    if (evd_outstanding != 0)
      fail("eviction-data credits left with the block after eight beats");
    snoop_at(3, 1, SNOOP_EVICT);
    while (slot[0] == null && slot[1] == null && slot[2] == null && slot[3] == null)
      @(posedge clk);
    evict = null;
    for (int i = 0; i < 4; i++)
      if (slot[i] != null)
        evict = slot[i];
    while (!evict.answered)
      @(posedge clk);
    if (evict.nack)
      fail("unheld EVICT answered NACK");
    group = fill_line(3, 1, make_tag(3, 1, 9));
    group.evict_snoop = evict;
    load_at(0, 4, 1, 0);
    load_at(1, 5, 1, 0);
    cycles(40);
    if (evict.beats != 0)
      fail("eviction data beats without credits");
    evd_credit_budget = EVD_CREDIT_LIMIT;
    wait_idle();
    banks_may_block = 0;
    for (int w = 0; w < 4; w++)
      load_at(w % 2, 3, 1, w);
    wait_idle();

    // Fills behind the eviction reads of four snoops, each snoop in turn the one that the fill waits for
    for (int w = 0; w < 4; w++) begin
      void'(fill_line(8'h00, w, pattern_tag(w, 0, 0)));
      void'(fill_line(8'hff, w, pattern_tag(w, 0, 1)));
    end
    wait_fills();
    for (int target = 0; target < 4; target++) begin
      snoop_record waited;
      while (evd_outstanding < EVD_CREDIT_LIMIT)
        @(posedge clk);
      banks_may_block = 1;
      evd_credit_budget = 0;
      snoop_at(4, 2, SNOOP_READ);
      snoop_at(4, 3, SNOOP_READ);
      wait_idle();
      for (int k = 0; k < 4; k++)
        snoop_at(k % 2 ? 8'hff : 8'h00, (k + target) % 4, SNOOP_EVICT);
      while (snoop_plan.size() > 0)
        @(posedge clk);
      cycles(8);
      waited = null;
      for (int i = 0; i < 4; i++)
        if (slot[i] != null && slot[i].request.addr == line_address(target % 2 ? 8'hff : 8'h00, (2 * target) % 4))
          waited = slot[i];
      if (waited == null)
        fail($sformatf("fill behind evictions %0d: the eviction to wait for is not open", target));
      group = fill_line(target % 2 ? 8'hff : 8'h00, (2 * target) % 4,
                        pattern_tag((2 * target) % 4, target + 1, target % 2));
      group.evict_snoop = waited;
      evd_credit_budget = EVD_CREDIT_LIMIT;
      evd_credit_percent = 30;
      wait_idle();
      evd_credit_percent = 100;
      banks_may_block = 0;
      for (int k = 0; k < 4; k++)
        if (k != target)
          void'(fill_line(k % 2 ? 8'hff : 8'h00, (k + target) % 4, pattern_tag((k + target) % 4, target + 2, k % 2)));
      wait_fills();
      for (int w = 0; w < 4; w++)
        load_at(w % 2, target % 2 ? 8'hff : 8'h00, (2 * target) % 4, w);
      wait_idle();
    end

    // A commit read that loses its bank to an eviction read, then to a fill beat, of another set in the way
    start = now + 4;
    snoop_at(5, 0, SNOOP_EVICT, start, start + 3, 1, 0);
    store_masked(6, 0, 0, 16'h00f0, start + 1);
    wait_idle();
    load_at(0, 6, 0, 0);
    wait_idle();
    start = now + 4;
    void'(fill_line(5, 0, make_tag(5, 0, 2), start));
    store_masked(6, 0, 0, 16'h0f00, start - 1);
    wait_idle();
    load_at(1, 6, 0, 0);
    for (int w = 0; w < 4; w++)
      load_at(0, 5, 0, w);
    wait_idle();

    // Eviction reads against a load stream on one bank
    evd_exact_mode = 1;
    start = now + 4;
    for (int i = 0; i < 80; i++) begin
      load_at(0, i % 4, 2, 1, 0, start);
      load_at(1, 4 + i % 2, 2, 1, 0, start);
    end
    snoop_at(6, 2, SNOOP_EVICT, start + 30);
    snoop_at(7, 2, SNOOP_READ, start + 50);
    wait_idle();
    evd_exact_mode = 0;
    void'(fill_line(6, 2, make_tag(6, 2, 1)));
    for (int i = 0; i < 20; i++)
      load_at(i % 2, i % 4, 2, 1);
    wait_fills();
    for (int i = 0; i < 8; i++)
      load_at(i % 2, 6, 2, i % 4);
    wait_idle();

    // Fill beats and eviction reads colliding with commits in one bank
    start = now + 4;
    for (int i = 0; i < 60; i++)
      store_at(i % 6, 3, 0, 0, start);
    snoop_at(7, 3, SNOOP_EVICT, start + 8);
    wait_idle();
    void'(fill_line(7, 3, make_tag(7, 3, 2)));
    for (int i = 0; i < 40; i++)
      store_at(i % 6, 3, 0, 0, start);
    wait_idle();
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 4; w++)
        load_at((i + w) % 2, i, 3, w);
    wait_idle();
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // BANK CONFLICT
  // ------------------------------------------------------------------

  task automatic test_bank_conflict();
    int unsigned start;
    int unsigned first;
    int unsigned last;
    int unsigned served;

    fill_sets(0, 32, 4'b1111);

    // Loads stalled by commits in their bank while the LSU issues every cycle
    start = now + 4;
    for (int i = 0; i < 120; i++)
      store_at(i % 16, 0, 2, 0, start);
    for (int i = 0; i < 100; i++) begin
      load_at(0, 16 + i % 16, 0, 2, 0, start);
      load_at(1, 16 + (i + 5) % 16, i % 3 == 0 ? 2'd1 : 2'd0, 2, 0, start);
    end
    wait_idle();

    // Both ports streaming to one bank
    load_log.delete();
    load_log_on = 1;
    start = now + 4;
    for (int i = 0; i < 200; i++) begin
      load_at(0, i % 32, 1, 3, 0, start);
      load_at(1, (i + 7) % 32, 1, 3, 0, start);
    end
    wait_idle();
    load_log_on = 0;
    first = 0;
    last = 0;
    served = 0;
    foreach (load_log[i]) begin
      if (i > 0) begin
        load_event_t previous;
        previous = load_log[i - 1];
        if (previous.accept_edge > load_log[i].accept_edge ||
            (previous.accept_edge == load_log[i].accept_edge && previous.port > load_log[i].port))
          fail($sformatf("one bank: load accepted at %0d on port %0d answered before the one accepted at %0d on port %0d",
                         previous.accept_edge, previous.port, load_log[i].accept_edge, load_log[i].port));
        if (previous.response_edge == load_log[i].response_edge)
          fail("two loads to one bank answered at one edge");
      end
      if (load_log[i].response_edge >= start + 20 && load_log[i].response_edge < start + 320) begin
        served++;
      end
    end
    if (served < 285)
      fail($sformatf("one bank served %0d loads in 300 cycles with both ports waiting", served));
    note($sformatf("one bank served %0d loads in 300 cycles", served));

    // Both ports streaming to each bank in turn
    for (int bank = 0; bank < 16; bank++) begin
      load_log.delete();
      load_log_on = 1;
      start = now + 4;
      for (int i = 0; i < 24; i++) begin
        load_at(0, i % 32, bank / 4, bank % 4, 0, start + (bank + 1) % 2);
        load_at(1, (i + 11) % 32, bank / 4, bank % 4, 0, start + bank % 2);
      end
      wait_idle();
      load_log_on = 0;
      for (int i = 1; i < load_log.size(); i++)
        if (load_log[i - 1].accept_edge > load_log[i].accept_edge ||
            (load_log[i - 1].accept_edge == load_log[i].accept_edge && load_log[i - 1].port > load_log[i].port) ||
            load_log[i - 1].response_edge == load_log[i].response_edge)
          fail($sformatf("bank %0d: loads accepted at %0d (port %0d) and %0d (port %0d) answered at %0d and %0d",
                         bank, load_log[i - 1].accept_edge, load_log[i - 1].port, load_log[i].accept_edge,
                         load_log[i].port, load_log[i - 1].response_edge, load_log[i].response_edge));
    end

    // Same-word stores and loads in both orders
    for (int i = 0; i < 200; i++) begin
      int set;
      int word;
      set = rng.below(4);
      word = rng.below(4);
      start = now + rng.below(3);
      if (rng.chance(50)) begin
        store_at(set, 2, word, rng.chance(10), start);
        load_at(rng.below(2), set, 2, word, 0, start + rng.below(3));
      end else begin
        load_at(rng.below(2), set, 2, word, 0, start);
        store_at(set, 2, word, 0, start + rng.below(2));
      end
      if (i % 8 == 7)
        wait_idle();
    end
    wait_idle();

    // Fill beats and eviction reads against commits in one bank
    start = now + 4;
    for (int i = 0; i < 100; i++)
      store_at(i % 8, 2, 0, 0, start);
    snoop_at(20, 2, SNOOP_EVICT, start + 5);
    snoop_at(21, 2, SNOOP_READ, start + 9);
    wait_idle();
    void'(fill_line(20, 2, make_tag(20, 2, 4)));
    for (int i = 0; i < 100; i++)
      store_at(i % 8, 2, 0, 0, now);
    wait_idle();
    for (int s = 0; s < 8; s++)
      load_at(s % 2, s, 2, 0);
    for (int w = 0; w < 4; w++) begin
      load_at(w % 2, 20, 2, w);
      load_at(w % 2, 21, 2, w);
    end
    wait_idle();
    // Same-word chains of three full-word stores, then a quiet edge, then a store to another bank. The third
    // store must still wait for the second, which waits for the first, whatever the gap.
    for (int gap = 0; gap < 4; gap++) begin
      start = now + 4;
      for (int i = 0; i < 3; i++)
        store_masked(24 + gap, 0, 1, 16'hffff, start + i);
      store_masked(24 + gap, 1, 3, 16'hffff, start + 3 + gap);
      wait_idle();
      load_at(gap % 2, 24 + gap, 0, 1);
      wait_idle();
    end
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // FULL QUEUE
  // ------------------------------------------------------------------

  // Compares the accepted edges of a same-word chain offered every cycle with the commit rules.
  function automatic void check_chain_acceptance(int unsigned first_edge, int unsigned limit, string what);
    stb_chain_timing chain;
    int unsigned accepted;
    int unsigned edge_number;
    int index;
    chain = new();
    index = 0;
    accepted = 0;
    edge_number = first_edge;
    while (index < store_accept_log.size()) begin
      bit ready;
      ready = accepted - chain.released_by(edge_number - 1) < limit;
      if (edge_number == first_edge)
        ready = 1;
      if (ready != (store_accept_log[index] == edge_number)) begin
        fail($sformatf("%s: store %0d accepted at %0d, the queue rules give %s at %0d", what, index,
                       store_accept_log[index], ready ? "an accept" : "no accept", edge_number));
        return;
      end
      if (ready) begin
        chain.add(edge_number);
        accepted++;
        index++;
      end
      edge_number++;
    end
  endfunction

  task automatic test_full_queue();
    int unsigned start;
    int unsigned chain;
    logic [31:0] status;

    fill_sets(0, 8, 4'b1111);

    // Fill the queue with one word's stores
    chain = sq_depth + 24;
    store_log_on = 1;
    store_accept_log.delete();
    start = now + 4;
    for (int i = 0; i < chain; i++)
      store_at(1, 0, 0, 0, start);
    store_at(2, 1, 3, 0, start);
    while (!(store_shown && store_current.addr == word_address(2, 1, 3)))
      @(posedge clk);
    snoop_at(2, 1, SNOOP_READ);
    reg_read(REG_STATUS, status);
    if (status[6:0] > sq_depth)
      fail($sformatf("STATUS shows %0d queue entries, depth %0d", status[6:0], sq_depth));
    if (status[6:0] < sq_depth / 2)
      fail($sformatf("STATUS shows %0d queue entries while the queue should be full", status[6:0]));
    wait_idle();
    store_log_on = 0;
    if (store_accept_log.size() != chain + 1)
      fail("not every store of the full-queue chain was accepted");
    else begin
      void'(store_accept_log.pop_back());
      check_chain_acceptance(store_accept_log[0], sq_depth, "full queue");
    end
    drain();

    // Epoch limit with a store fence on every store
    store_log_on = 1;
    store_accept_log.delete();
    start = now + 4;
    for (int i = 0; i < 24; i++)
      store_at(3, 2, 1, 1, start);
    wait_idle();
    store_log_on = 0;
    if (store_accept_log.size() == 24)
      check_chain_acceptance(store_accept_log[0], EPOCH_LIMIT, "epoch limit");
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // CORE RESET
  // ------------------------------------------------------------------

  task automatic test_core_reset();
    int unsigned start;
    fill_group partial;
    logic [31:0] value;
    int unsigned first_edge;
    int unsigned accepted_loads;

    fill_sets(0, 8, 4'b1111);
    reg_write(REG_TIMEOUT, 0);
    reg_write(REG_CTRL, 0);
    fb_traffic = 1;

    // Mid-traffic: a held snoop, eviction beats without credits, half a fill, loads and stores
    evd_credit_budget = 0;
    snoop_at(5, 2, SNOOP_READ);
    snoop_at(5, 3, SNOOP_READ);
    wait_idle();
    start = now + 4;
    for (int i = 0; i < 30; i++)
      store_at(1, 0, 0, 0, start);
    snoop_at(1, 0, SNOOP_INV, start + 31);
    snoop_at(2, 1, SNOOP_EVICT, start + 32);
    partial = fill_line(9, 3, make_tag(9, 3, 1), start);
    fill_plan[fill_plan.size() - 1].earliest = start + 100000;
    fill_plan[fill_plan.size() - 2].earliest = start + 100000;
    for (int i = 0; i < 40; i++) begin
      load_at(0, 3 + i % 4, 2, i % 4, i % 5 == 0, start + i);
      load_at(1, 3 + i % 4, 3, i % 4, 0, start + i);
      store_at(4 + i % 3, 1, i % 4, i % 7 == 0, start + i);
    end
    cycles(40);
    if (partial.sent != 2)
      fail("the fill is not half delivered before the reset");

    // A register write in flight when the reset falls
    reg_plan.push_back('{1'b1, REG_TIMEOUT, 32'h0000_0123});
    @(posedge reg_clk);
    @(posedge reg_clk);
    reset_assert_request = 1;
    cycles(60);
    reset_release_request = 1;
    while (reset_q <= reset_r)
      @(posedge clk);

    // First cycle after the reset: a store and a load on each port
    first_edge = reset_q + 2;
    evd_credit_budget = EVD_CREDIT_LIMIT;
    store_log_on = 1;
    store_accept_log.delete();
    load_log.delete();
    load_log_on = 1;
    store_at(0, 0, 2, 0, first_edge);
    load_at(0, 0, 1, 0, 0, first_edge);
    load_at(1, 0, 2, 3, 0, first_edge);
    while (!link_up)
      @(posedge clk);
    wait_idle();
    if (store_accept_log.size() == 0 || store_accept_log[0] != first_edge)
      fail($sformatf("no store accepted in the first cycle after the reset (edge %0d)", first_edge));
    accepted_loads = 0;
    foreach (load_log[i])
      if (load_log[i].accept_edge == first_edge)
        accepted_loads++;
    if (accepted_loads != 2)
      fail($sformatf("%0d loads accepted in the first cycle after the reset", accepted_loads));
    store_log_on = 0;
    load_log_on = 0;
    fb_traffic = 0;

    while (reg_state != REG_IDLE || reg_plan.size() > 0)
      @(posedge clk);
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_TIMEOUT, 32'h0000_0123);
    timeout_value = 32'h123;

    // Traffic after the reset
    for (int i = 0; i < 60; i++) begin
      store_at(4 + i % 3, 0, i % 4, 0, now + i);
      load_at(i % 2, i % 8, 3, i % 4, i % 6 == 0, now + i);
    end
    void'(fill_line(1, 0, make_tag(1, 0, 3)));
    snoop_at(3, 2, SNOOP_READ, now + 20);
    wait_idle();
    for (int w = 0; w < 4; w++)
      load_at(w % 2, 9, 3, w);
    wait_idle();
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // REGISTER PORT RESET
  // ------------------------------------------------------------------

  task automatic background_traffic(int unsigned count);
    for (int i = 0; i < count; i++) begin
      int set;
      set = rng.below(8);
      if (rng.chance(60))
        store_at(set, rng.below(2), rng.below(4), rng.chance(5), now + i);
      load_at(rng.below(2), rng.below(8), 2 + rng.below(2), rng.below(4), rng.chance(10), now + i);
      load_at(rng.below(2), set, rng.below(2), rng.below(4), 0, now + i);
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] written;

    fill_sets(0, 8, 4'b1111);
    for (int phase = 1; phase <= 4; phase++) begin
      background_traffic(300);
      written = 32'h40 + phase * 3;
      reg_reset_phase = phase;
      reg_reset_length = 2 + phase % 2;
      reg_write(REG_TIMEOUT, written);
      while (reg_state != REG_IDLE || reg_reset_driven)
        @(posedge reg_clk);
      reg_expect(REG_TIMEOUT, written);
      written = phase % 2;
      reg_reset_phase = phase;
      reg_write(REG_CTRL, written);
      while (reg_state != REG_IDLE || reg_reset_driven)
        @(posedge reg_clk);
      reg_expect(REG_CTRL, written);
      reg_reset_phase = 5 - phase;
      reg_read(REG_ID, value);
      while (reg_state != REG_IDLE || reg_reset_driven)
        @(posedge reg_clk);
      reg_expect(REG_ID, {ID_UPPER_VALUE[31:8], sq_depth[7:0]});
      wait_idle();
    end
    reg_write(REG_CTRL, CTRL_RESET);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // REGISTERS
  // ------------------------------------------------------------------

  task automatic test_regs();
    logic [31:0] value;
    int unsigned start;
    logic [5:0] unused_addresses [6];
    unused_addresses = '{6'd11, 6'd12, 6'd31, 6'd32, 6'd47, 6'd63};

    // Reset values
    reg_expect(REG_ID, {ID_UPPER_VALUE[31:8], sq_depth[7:0]});
    reg_expect(REG_CTRL, CTRL_RESET);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_STATUS, 0);
    for (int r = REG_STORES; r < REG_COUNT; r++)
      reg_expect(r, 0);
    foreach (unused_addresses[i])
      reg_expect(unused_addresses[i], 0);

    // Fields and read-only registers
    reg_write(REG_CTRL, 32'hffff_fffe);
    reg_expect(REG_CTRL, 0);
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 1);
    reg_write(REG_TIMEOUT, 32'hffff_ffff);
    reg_expect(REG_TIMEOUT, 32'h0000_ffff);
    reg_write(REG_TIMEOUT, 32'habcd_1234);
    reg_expect(REG_TIMEOUT, 32'h0000_1234);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, {ID_UPPER_VALUE[31:8], sq_depth[7:0]});
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 0);
    for (int r = REG_STORES; r < REG_COUNT; r++) begin
      reg_write(r, 32'h1234_5678);
      reg_expect(r, 0);
    end
    reg_write(6'd11, 32'hffff_ffff);
    reg_expect(6'd11, 0);
    reg_write(6'd63, 32'hffff_ffff);
    reg_expect(6'd63, 0);

    // Counters
    fill_sets(0, 8, 4'b1111);
    background_traffic(200);
    snoop_at(6, 3, SNOOP_RESERVED, now + 30);
    snoop_at(5, 3, SNOOP_READ, now + 40);
    wait_idle();
    drain();
    check_counters();

    // STATUS while busy: queue entries, an acquire entry and a held snoop
    reg_write(REG_TIMEOUT, 0);
    start = now + 4;
    for (int i = 0; i < 30; i++)
      store_at(2, 2, 2, 0, start);
    load_at(0, 3, 3, 0, 1, start + 31);
    snoop_at(2, 2, SNOOP_READ, start + 32);
    while (now < start + 40)
      @(posedge clk);
    reg_read(REG_STATUS, value);
    if (value[6:0] == 0 || value[6:0] > sq_depth)
      fail($sformatf("STATUS queue entries %0d during a chain", value[6:0]));
    if (value[12:8] != 1)
      fail($sformatf("STATUS acquire entries %0d with one acquire held", value[12:8]));
    if (value[18:16] != 1)
      fail($sformatf("STATUS busy snoop slots %0d with one snoop held", value[18:16]));
    if ((value & 32'hfff8_e080) != 0)
      fail($sformatf("STATUS unused bits set: %h", value));
    wait_idle();
    drain();

    // A NACK and a replay for the counters
    reg_write(REG_TIMEOUT, 10);
    snoop_retry_on = 0;
    start = now + 4;
    for (int i = 0; i < 20; i++)
      store_at(4, 1, 1, 0, start);
    load_at(1, 6, 0, 0, 1, start + 2);
    snoop_at(6, 0, SNOOP_INV, start + 6);
    snoop_at(4, 1, SNOOP_READ, start + 21, 0, 1, 1);
    wait_idle();
    snoop_retry_on = 1;
    drain();
    check_counters();

    // Early commit disabled: a younger epoch waits for the older one
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_CTRL, 0);
    start = now + 4;
    for (int i = 0; i < 16; i++)
      store_at(1, 1, 0, 0, start);
    store_at(1, 3, 0, 1, start);
    load_log.delete();
    load_log_on = 1;
    load_at(0, 1, 1, 0, 0, start + 20);
    load_at(1, 1, 3, 0, 0, start + 20);
    wait_idle();
    load_log_on = 0;
    if (load_log.size() == 2) begin
      int unsigned older;
      int unsigned younger;
      older = load_log[0].port == 0 ? load_log[0].response_edge : load_log[1].response_edge;
      younger = load_log[0].port == 1 ? load_log[0].response_edge : load_log[1].response_edge;
      if (younger <= older)
        fail($sformatf("with early commit off a younger epoch committed first: loads answered at %0d and %0d",
                       older, younger));
    end else
      fail("early-commit check loads not answered");
    reg_write(REG_CTRL, 1);
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // REGISTER READ IN A CORE RESET
  // ------------------------------------------------------------------

  // Drops rst_n at a time between clock edges, with the bookkeeping of apply_core_reset.
  task automatic drop_core_reset_at(realtime at);
    #(at - $realtime);
    rst_n = 1'b0;
    core_reset_driven = 1;
    reset_r = clk ? now + 1 : now;
    reset_q = 0;
    core_resets++;
  endtask

  // One read of a register with rst_n falling at an offset from the reg_clk edge that starts the access.
  // value is the register's value until the reset, reset_value its value after it.
  task automatic read_in_core_reset(logic [5:0] addr, logic [31:0] value, logic [31:0] reset_value, realtime offset,
                                    inout int unsigned at_r1, inout int unsigned acked_before,
                                    inout int unsigned restarted, inout int unsigned wrong);
    int unsigned done;
    int unsigned start_edge;
    int unsigned old_core_r;
    realtime start_time;

    while (reg_state != REG_IDLE || reg_plan.size() > 0)
      @(posedge reg_clk);
    old_core_r = reg_core_r;

    // The request goes out at the next falling reg_clk edge and is sampled 5 ns later.
    @(negedge reg_clk);
    #(1ps);
    start_edge = reg_sampled + 2;
    start_time = $realtime - 1ps + 15ns;
    done = reg_done_count + 1;
    reg_plan.push_back('{1'b0, addr, 32'd0});
    drop_core_reset_at(start_time + offset);
    while (now < reset_r + 42)
      @(posedge clk);
    reset_release_request = 1;
    while (reg_done_count < done || !link_up || reg_core_r == old_core_r || reg_core_q < reg_core_r)
      @(posedge reg_clk);

    if (reg_start_edge != start_edge)
      fail($sformatf("read of register %0d started at reg edge %0d, planned for %0d", addr, reg_start_edge,
                     start_edge));
    if (reg_ack_edge <= reg_core_r + 1) begin
      if (reg_ack_edge < reg_core_r)
        acked_before++;
      if (reg_ack_edge == reg_core_r + 1)
        at_r1++;
      if (reg_captured !== value)
        wrong++;
      if (reg_captured !== value && wrong <= 3)
        fail($sformatf("read of register %0d acknowledged at R''%s%0d (rst_n falling %.4f ns from reg edge %0d) returned %h, expected %h",
                       addr, reg_ack_edge < reg_core_r ? "-" : "+",
                       reg_ack_edge < reg_core_r ? reg_core_r - reg_ack_edge : reg_ack_edge - reg_core_r,
                       offset, start_edge, reg_captured, value));
    end else if (reg_ack_edge <= reg_core_q + 1)
      fail($sformatf("read of register %0d acknowledged at reg edge %0d, inside R''+2 = %0d to Q''+1 = %0d", addr,
                     reg_ack_edge, reg_core_r + 2, reg_core_q + 1));
    else begin
      restarted++;
      if (reg_captured !== reset_value)
        wrong++;
      if (reg_captured !== reset_value && wrong <= 3)
        fail($sformatf("read of register %0d restarted after Q''+1 returned %h, expected the reset value %h", addr,
                       reg_captured, reset_value));
    end
  endtask

  task automatic test_reg_core_reset();
    int unsigned at_r1;
    int unsigned acked_before;
    int unsigned restarted;
    int unsigned wrong;
    int unsigned phases;
    realtime offset;
    logic [31:0] value;

    fill_sets(0, 2, 4'b0001);
    at_r1 = 0;
    acked_before = 0;
    restarted = 0;
    wrong = 0;
    phases = 0;

    // The offsets run from half a reg_clk period before the access to past its acknowledge, in steps of
    // 251 ps through the phases of clk. Every clock edge lies on a whole or half picosecond, so the extra
    // 0.3 ps keeps rst_n off all of them.
    for (int step = 0; step < 199; step++) begin
      offset = (-4900.0 + 251.0 * step + 0.3) * 1ps;
      reg_write(REG_TIMEOUT, 32'h0000_1062);
      read_in_core_reset(REG_TIMEOUT, 32'h0000_1062, TIMEOUT_RESET, offset, at_r1, acked_before, restarted, wrong);
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
      phases++;
    end
    note($sformatf("TIMEOUT: %0d phases, acknowledged at R''+1 in %0d, earlier in %0d, restarted after the reset in %0d, wrong word in %0d",
                   phases, at_r1, acked_before, restarted, wrong));
    if (wrong > 3)
      fail($sformatf("TIMEOUT read returned a wrong word in %0d of %0d phases", wrong, phases));
    if (at_r1 == 0)
      fail("no phase of rst_n gave an acknowledge at R''+1 for TIMEOUT");

    // STORES after a few stores, in steps of 757 ps
    at_r1 = 0;
    acked_before = 0;
    restarted = 0;
    wrong = 0;
    phases = 0;
    for (int step = 0; step < 66; step++) begin
      offset = (-4900.0 + 757.0 * step + 0.3) * 1ps;
      for (int i = 0; i < 3 + phases % 4; i++)
        store_at(i % 2, 0, i % 4);
      wait_idle();
      cycles(4);
      value = count_stores;
      read_in_core_reset(REG_STORES, value, 0, offset, at_r1, acked_before, restarted, wrong);
      phases++;
    end
    note($sformatf("STORES: %0d phases, acknowledged at R''+1 in %0d, earlier in %0d, restarted after the reset in %0d, wrong word in %0d",
                   phases, at_r1, acked_before, restarted, wrong));
    if (wrong > 3)
      fail($sformatf("STORES read returned a wrong word in %0d of %0d phases", wrong, phases));
    if (at_r1 == 0)
      fail("no phase of rst_n gave an acknowledge at R''+1 for STORES");

    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // READ RETRY UNDER A LOAD STREAM
  // ------------------------------------------------------------------

  // A READ of an owned line with both ports loading the line at every edge and no store of it queued or
  // presented. Nothing holds the READ, so its first try must be ACKed at s+3 whatever the timeout, and a
  // NACK at any try fails. The L2 sends a NACKed READ again in the next cycle.
  task automatic read_under_loads(int unsigned timeout, bit one_word);
    localparam int unsigned STREAM = 120;
    logic [7:0]  set;
    logic [1:0]  way;
    logic [1:0]  words [2];
    logic [39:6] line;
    int unsigned s;
    int unsigned logged;
    int unsigned loads_before;
    int unsigned beats_before;
    int unsigned nacks;
    int unsigned tries;
    int unsigned ack_edge;
    int unsigned answered_loads;
    int unsigned gaps;
    string       layout;

    set = 5;
    way = 1;
    words[0] = 2;
    words[1] = one_word ? 2'd2 : 2'd3;
    line = line_address(set, way);
    layout = one_word ? "both ports on one word" : "ports on two words";
    for (int w = 0; w < 4; w++)
      if (!model.is_known(word_address(set, way, w[1:0]), way))
        fail($sformatf("word %0d of the READ's line is not known to the bench", w));

    reg_write(REG_TIMEOUT, timeout);
    cycles(4);
    s = now + 12;
    snoop_at(set, way, SNOOP_READ, s, s + SNOOP_LATENCY, 1, 0, s + 5);
    logged = snoop_log.size();
    beats_before = total_beats;
    loads_before = 0;
    gaps = 0;
    while (now < s + STREAM) begin
      for (int p = 0; p < 2; p++)
        while (load_plan[p].size() < 2)
          load_at(p, set, way, words[p]);
      if (now == s)
        loads_before = total_loads;
      if (now > s && ld_req_valid !== 2'b11)
        gaps++;
      @(posedge clk);
    end
    answered_loads = total_loads - loads_before;
    wait_idle();

    nacks = 0;
    tries = 0;
    ack_edge = 0;
    for (int i = logged; i < snoop_log.size(); i++)
      if (snoop_log[i].line == line && snoop_log[i].kind == SNOOP_READ) begin
        tries++;
        if (snoop_log[i].nack)
          nacks++;
        else if (ack_edge == 0)
          ack_edge = snoop_log[i].answer_edge;
      end
    note($sformatf("TIMEOUT %0d, %s: %0d tries, %0d NACKs, ACK at %0d (first try sent at %0d), %0d loads answered in %0d cycles",
                   timeout, layout, tries, nacks, ack_edge, s, answered_loads, STREAM));
    if (nacks != 0)
      fail($sformatf("TIMEOUT %0d, %s: the READ was NACKed %0d times in %0d cycles of loads, %s", timeout, layout,
                     nacks, STREAM, ack_edge != 0 && ack_edge < s + STREAM ? "then ACKed" : "and never ACKed under them"));
    if (ack_edge != s + SNOOP_LATENCY)
      fail($sformatf("TIMEOUT %0d, %s: the READ sent at %0d was ACKed at %0d, the unheld answer is at %0d", timeout,
                     layout, s, ack_edge, s + SNOOP_LATENCY));
    if (total_beats - beats_before != 4)
      fail($sformatf("TIMEOUT %0d, %s: %0d data beats for the READ", timeout, layout, total_beats - beats_before));
    if (gaps != 0)
      fail($sformatf("TIMEOUT %0d, %s: the ports presented no load at %0d edges of the stream", timeout, layout, gaps));
    // One bank gives one edge to the READ's eviction read and serves a load at every other edge.
    if (answered_loads < (one_word ? STREAM - 1 : 2 * STREAM - 2))
      fail($sformatf("TIMEOUT %0d, %s: %0d loads answered in %0d cycles", timeout, layout, answered_loads, STREAM));
  endtask

  task automatic test_read_retry();
    fill_sets(0, 8, 4'b1111);
    snoop_retry_delay = 1;
    for (int timeout = 4; timeout >= 1; timeout--) begin
      read_under_loads(timeout, 1);
      read_under_loads(timeout, 0);
    end
    snoop_retry_delay = 12;
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // RANDOM
  // ------------------------------------------------------------------

  bit          line_l2_busy [64];
  int unsigned line_refill_at [64];

  function automatic bit line_usable(int index, bit for_store);
    logic [7:0] set;
    logic [1:0] way;
    logic [39:6] line;
    set = index / 4;
    way = index % 4;
    line = line_address(set, way);
    if (line_l2_busy[index])
      return 0;
    if (for_store)
      return model.state[stb_ref_model::line_index(set, way)] == LINE_OWNED &&
             !(store_block.exists(line) && store_block[line] > 0);
    return (model.state[stb_ref_model::line_index(set, way)] == LINE_OWNED ||
            model.state[stb_ref_model::line_index(set, way)] == LINE_SHARED) &&
           !(load_block.exists(line) && load_block[line]);
  endfunction

  task automatic test_random();
    int unsigned length;
    int unsigned end_edge;
    int unsigned timeouts [5] = '{0, 12, 30, 200, 1024};
    logic [31:0] value;

    length = 20000;
    fill_sets(0, 16, 4'b1111);
    for (int i = 0; i < 64; i++) begin
      line_l2_busy[i] = 0;
      line_refill_at[i] = 0;
    end
    fb_traffic = 1;
    end_edge = now + length;

    fork
      // Register traffic
      begin
        while (now < end_edge) begin
          repeat (20 + rng.below(200)) @(posedge clk);
          if (rng.chance(60))
            reg_write(REG_TIMEOUT, timeouts[rng.below(5)]);
          else if (rng.chance(30))
            reg_write(REG_CTRL, rng.chance(70));
          else
            reg_read(REG_STATUS + rng.below(8), value);
        end
      end

      // Core and L2 traffic
      begin
        while (now < end_edge) begin
          int index;
          if (store_plan.size() < 3 && rng.chance(70)) begin
            index = rng.below(64);
            if (line_usable(index, 1))
              store_at(index / 4, index % 4, rng.below(4), rng.chance(6));
            if (rng.chance(20)) begin
              // a short run to one word
              int repeat_count;
              repeat_count = 1 + rng.below(6);
              if (line_usable(index, 1))
                for (int k = 0; k < repeat_count; k++)
                  store_at(index / 4, index % 4, rng.below(2), 0);
            end
          end
          for (int p = 0; p < 2; p++)
            if (load_plan[p].size() < 2 && rng.chance(75)) begin
              index = rng.below(64);
              if (line_usable(index, 0))
                load_at(p, index / 4, index % 4, rng.below(4), rng.chance(12));
            end
          if (snoop_plan.size() == 0 && rng.chance(4)) begin
            index = rng.below(64);
            if (line_usable(index, 0) && model.state[index / 4 * 4 + index % 4] != LINE_FILLING) begin
              int kind;
              kind = rng.below(100);
              line_l2_busy[index] = 1;
              snoop_at(index / 4, index % 4, kind < 30 ? SNOOP_INV : kind < 62 ? SNOOP_READ :
                       kind < 96 ? SNOOP_EVICT : SNOOP_RESERVED);
            end
          end
          if (rng.chance(2))
            evd_credit_percent = rng.chance(50) ? 100 : 10 + rng.below(60);
          random_line_upkeep();
          @(posedge clk);
        end
      end
    join

    fb_traffic = 0;
    evd_credit_percent = 100;
    while (snoop_plan.size() > 0 || slot[0] != null || slot[1] != null || slot[2] != null || slot[3] != null)
      @(posedge clk);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(REG_CTRL, CTRL_RESET);
    drain();
    check_counters();
  endtask

  // The L2 frees a line once its snoop has completed, and fills a line that has left.
  task automatic random_line_upkeep();
    for (int index = 0; index < 64; index++) begin
      logic [7:0] set;
      logic [1:0] way;
      logic [39:6] line;
      bit open;
      set = index / 4;
      way = index % 4;
      if (!line_l2_busy[index])
        continue;
      line = line_address(set, way);
      open = 0;
      foreach (snoop_plan[i])
        if (snoop_plan[i].addr == line)
          open = 1;
      for (int i = 0; i < 4; i++)
        if (slot[i] != null && slot[i].request.addr == line)
          open = 1;
      if (open)
        continue;
      if (model.state[stb_ref_model::line_index(set, way)] == LINE_ABSENT) begin
        if (line_refill_at[index] == 0)
          line_refill_at[index] = now + 10 + rng.below(60);
        else if (now >= line_refill_at[index]) begin
          void'(fill_line(set, way, make_tag(set, way, index)));
          line_refill_at[index] = 0;
          line_l2_busy[index] = 0;
        end
      end else if (model.state[stb_ref_model::line_index(set, way)] != LINE_FILLING)
        line_l2_busy[index] = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------

  initial begin
    bench_init();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_from = 0;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = new({32'h5354_0000, seed} ^ {test_name.len(), 24'h0});
    $display("[%s] seed %0d", test_name, seed);
    power_up();
    read_depth();
    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "snoop_hold": begin
        test_snoop_hold();
        test_read_retry();
      end
      "acquire":       test_acquire();
      "fill_evict":    test_fill_evict();
      "bank_conflict": test_bank_conflict();
      "full_queue":    test_full_queue();
      "core_reset": begin
        test_core_reset();
        test_reg_core_reset();
      end
      "reg_reset":     test_reg_reset();
      "regs":          test_regs();
      "reg_core_reset": test_reg_core_reset();
      "read_retry":    test_read_retry();
      "random":        test_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
