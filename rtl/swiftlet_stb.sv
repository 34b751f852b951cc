// Early-commit store buffer and 64 KiB four-way L1 data array.
module swiftlet_stb #(
  parameter int SQ_DEPTH = 64
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // STORE RETIRE (WEST)
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [39:4]  st_addr,
  input  logic [1:0]   st_way,
  input  logic [15:0]  st_mask,
  input  logic [127:0] st_data,
  input  logic         st_fence,

  // SNOOP NOTICE TO THE LSU (WEST)
  output logic         st_inv_valid,
  output logic [39:6]  st_inv_addr,

  // LOAD PORT 0 (WEST)
  input  logic         ld0_req_valid,
  output logic         ld0_req_ready,
  input  logic [39:4]  ld0_req_addr,
  input  logic [1:0]   ld0_req_way,
  input  logic         ld0_req_acq,
  input  logic [5:0]   ld0_req_id,
  output logic         ld0_rsp_valid,
  output logic [5:0]   ld0_rsp_id,
  output logic         ld0_rsp_acq,
  output logic [127:0] ld0_rsp_data,

  // LOAD PORT 1 (WEST)
  input  logic         ld1_req_valid,
  output logic         ld1_req_ready,
  input  logic [39:4]  ld1_req_addr,
  input  logic [1:0]   ld1_req_way,
  input  logic         ld1_req_acq,
  input  logic [5:0]   ld1_req_id,
  output logic         ld1_rsp_valid,
  output logic [5:0]   ld1_rsp_id,
  output logic         ld1_rsp_acq,
  output logic [127:0] ld1_rsp_data,

  // ACQUIRE REPLAY AND RELEASE (WEST)
  output logic         ld_replay_valid,
  output logic [5:0]   ld_replay_id,
  output logic         ld_acq_free_valid,
  output logic [5:0]   ld_acq_free_id,

  // L2 LINK STATE (EAST)
  output logic         l2_link_up,

  // L2 SNOOP REQUEST (EAST)
  input  logic         l2_snp_valid,
  input  logic [39:6]  l2_snp_addr,
  input  logic [1:0]   l2_snp_way,
  input  logic [1:0]   l2_snp_type,
  input  logic [1:0]   l2_snp_id,
  output logic         l2_snp_credit,

  // L2 SNOOP RESPONSE (EAST)
  output logic         l2_rsp_valid,
  output logic [1:0]   l2_rsp_id,
  output logic         l2_rsp_nack,

  // L2 FILL BEATS (EAST)
  input  logic         l2_fill_valid,
  input  logic [7:0]   l2_fill_set,
  input  logic [1:0]   l2_fill_way,
  input  logic [1:0]   l2_fill_word,
  input  logic [127:0] l2_fill_data,
  output logic         l2_fill_credit,

  // L2 EVICTION AND SNOOP DATA (EAST)
  output logic         l2_evd_valid,
  output logic [1:0]   l2_evd_id,
  output logic [1:0]   l2_evd_word,
  output logic [127:0] l2_evd_data,
  input  logic         l2_evd_credit,

  // FETCH FILL BUS (NORTH IN, SOUTH OUT)
  input  logic         fb_in_valid,
  input  logic [287:0] fb_in_data,
  output logic         fb_out_valid,
  output logic [287:0] fb_out_data,

  // REGISTER PORT (EAST, reg_clk)
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [5:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // SCAN (EAST)
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(SQ_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // RESETS
  logic core_rst_n;
  logic reg_side_rst_n;
  logic core_seen_rst_n;
  logic front_rst_n;

  // STORE QUEUE
  logic                    store_accept;
  logic [INDEX_BITS-1:0]   store_index;
  logic                    early_commit;
  logic                    pick_valid;
  logic [INDEX_BITS-1:0]   pick_index;
  logic [3:0]              pick_bank;
  logic [7:0]              pick_set;
  logic [15:0]             pick_mask;
  logic [2:0]              pick_epoch;
  logic                    cancel_valid;
  logic [INDEX_BITS-1:0]   cancel_index;
  logic                    complete_valid;
  logic [INDEX_BITS-1:0]   complete_index;
  logic [2:0]              complete_epoch;
  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail_next;
  logic                    queue_not_empty_next;
  logic [INDEX_BITS-1:0]   queue_youngest_next;
  logic [6:0]              queue_count;
  logic                    release_valid;
  logic [INDEX_BITS-1:0]   release_index;
  logic [SQ_DEPTH-1:0]     queue_match;
  logic [SQ_DEPTH-1:0]     queue_blocking;
  logic [SQ_DEPTH-1:0]     nack_mark;
  logic                    nack_new;

  // COMMIT
  logic                    commit_read_valid;
  logic [3:0]              commit_read_bank;
  logic [7:0]              commit_read_set;
  logic                    commit_read_grant;
  logic                    commit_write_valid;
  logic [3:0]              commit_write_bank;
  logic [7:0]              commit_write_set;
  logic [15:0]             commit_write_mask;
  logic                    store_read_enable;
  logic [INDEX_BITS-1:0]   store_read_index;
  logic [127:0]            store_read_data;
  logic [127:0]            commit_write_data;

  // LOADS
  logic [1:0]                   load_bank_valid;
  logic [1:0][3:0]              load_bank_index;
  logic [1:0][7:0]              load_bank_set;
  logic [1:0][2:0]              load_candidate;
  logic [1:0]                   load_bank_grant;
  logic [1:0][127:0]            load_read_data;
  logic [1:0][39:4]             hazard_addr;
  logic [1:0][POINTER_BITS-1:0] hazard_horizon;
  logic [1:0]                   hazard_check;
  logic [1:0]                   hazard_hit;
  logic [1:0]                   acquire_reserved;
  logic [1:0]                   acquire_serve;
  logic [1:0][39:6]             acquire_line;
  logic [1:0][5:0]              acquire_id;
  logic [1:0][2:0]              load_entry_valid;
  logic [1:0][2:0][39:6]        load_entry_line;
  logic [1:0][2:0]              load_head;
  logic [1:0][2:0]              load_tail;
  logic [1:0]                   load_accept;
  logic [1:0]                   load_response;
  logic                         load1_first;
  logic                         acquire_allowed;
  logic [4:0]                   acquire_count;

  // SNOOPS
  logic                    link_up;
  logic                    compare_valid;
  logic                    compare_removing;
  logic [39:6]             compare_line;
  logic [3:0]              slot_removing;
  logic [3:0][39:6]        slot_line;
  logic                    job_valid;
  logic [1:0]              job_id;
  logic [7:0]              job_set;
  logic [1:0]              job_way;
  logic                    job_done;
  logic [1:0]              job_done_id;
  logic                    snoop_event;
  logic                    nack_event;
  logic                    snoop_error;
  logic [2:0]              snoop_count;
  logic [15:0]             timeout;

  // FILL AND EVICTION
  logic                    fill_valid;
  logic [3:0]              fill_bank;
  logic [7:0]              fill_set;
  logic [127:0]            fill_data;
  logic                    fill_grant;
  logic [15:0]             fill_pending;
  logic                    fill_overflow;
  logic                    evict_valid;
  logic [3:0]              evict_bank;
  logic [7:0]              evict_set;
  logic                    evict_grant;
  logic [127:0]            evict_read_data;

  // BANKS
  logic [15:0]             bank_evict_grant;
  logic [15:0]             bank_fill_grant;
  logic [15:0]             bank_commit_read_grant;
  logic [15:0][1:0]        bank_load_grant;
  logic [15:0][1:0][127:0] bank_load_data;
  logic [15:0][127:0]      bank_evict_data;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .rst_out_n(reg_side_rst_n)
  );

  // The register front end also follows the core reset, so that no access is answered during it.
  reset_sync u_core_reset_at_reg (
    .clk      (reg_clk),
    .rst_in_n (rst_n),
    .rst_out_n(core_seen_rst_n)
  );

  assign front_rst_n = reg_side_rst_n && core_seen_rst_n;

  // STORE QUEUE
  store_queue #(
    .SQ_DEPTH(SQ_DEPTH)
  ) u_store_queue (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .live                (core_rst_n),
    .scan_en             (scan_en),
    .st_valid            (st_valid),
    .st_ready            (st_ready),
    .st_addr             (st_addr),
    .st_way              (st_way),
    .st_mask             (st_mask),
    .st_fence            (st_fence),
    .store_accept        (store_accept),
    .store_index         (store_index),
    .early_commit        (early_commit),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_bank           (pick_bank),
    .pick_set            (pick_set),
    .pick_mask           (pick_mask),
    .pick_epoch          (pick_epoch),
    .cancel_valid        (cancel_valid),
    .cancel_index        (cancel_index),
    .complete_valid      (complete_valid),
    .complete_index      (complete_index),
    .complete_epoch      (complete_epoch),
    .hazard_addr         (hazard_addr),
    .hazard_horizon      (hazard_horizon),
    .hazard_check        (hazard_check),
    .hazard_hit          (hazard_hit),
    .head                (queue_head),
    .tail_next           (queue_tail_next),
    .not_empty_next      (queue_not_empty_next),
    .youngest_next       (queue_youngest_next),
    .count               (queue_count),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .snoop_line          (compare_line),
    .snoop_match         (queue_match),
    .blocking            (queue_blocking),
    .nack_mark           (nack_mark),
    .nack_new            (nack_new)
  );

  // STORE DATA
  store_data #(
    .INDEX_BITS(INDEX_BITS)
  ) u_store_data (
    .clk         (clk),
    .write_enable(store_accept),
    .write_index (store_index),
    .write_data  (st_data),
    .read_enable (store_read_enable),
    .read_index  (store_read_index),
    .read_data   (store_read_data)
  );

  // COMMIT
  commit_ctrl #(
    .INDEX_BITS(INDEX_BITS)
  ) u_commit_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pick_valid       (pick_valid),
    .pick_index       (pick_index),
    .pick_bank        (pick_bank),
    .pick_set         (pick_set),
    .pick_mask        (pick_mask),
    .pick_epoch       (pick_epoch),
    .read_valid       (commit_read_valid),
    .read_bank        (commit_read_bank),
    .read_set         (commit_read_set),
    .read_grant       (commit_read_grant),
    .store_read_enable(store_read_enable),
    .store_read_index (store_read_index),
    .store_read_data  (store_read_data),
    .write_valid      (commit_write_valid),
    .write_bank       (commit_write_bank),
    .write_set        (commit_write_set),
    .write_mask       (commit_write_mask),
    .write_data       (commit_write_data),
    .cancel_valid     (cancel_valid),
    .cancel_index     (cancel_index),
    .complete_valid   (complete_valid),
    .complete_index   (complete_index),
    .complete_epoch   (complete_epoch)
  );

  // LOAD PORT 0
  load_pipe #(
    .POINTER_BITS(POINTER_BITS)
  ) u_load_pipe_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .live                (core_rst_n),
    .req_valid           (ld0_req_valid),
    .req_ready           (ld0_req_ready),
    .req_addr            (ld0_req_addr),
    .req_way             (ld0_req_way),
    .req_acq             (ld0_req_acq),
    .req_id              (ld0_req_id),
    .rsp_valid           (ld0_rsp_valid),
    .rsp_id              (ld0_rsp_id),
    .rsp_acq             (ld0_rsp_acq),
    .rsp_data            (ld0_rsp_data),
    .bank_valid          (load_bank_valid[0]),
    .bank_index          (load_bank_index[0]),
    .bank_set            (load_bank_set[0]),
    .candidate           (load_candidate[0]),
    .bank_grant          (load_bank_grant[0]),
    .read_data           (load_read_data[0]),
    .queue_head          (queue_head),
    .queue_tail_next     (queue_tail_next),
    .queue_not_empty_next(queue_not_empty_next),
    .hazard_addr         (hazard_addr[0]),
    .hazard_horizon      (hazard_horizon[0]),
    .hazard_check        (hazard_check[0]),
    .hazard_hit          (hazard_hit[0]),
    .acquire_allowed     (acquire_allowed),
    .acquire_reserved    (acquire_reserved[0]),
    .acquire_serve       (acquire_serve[0]),
    .acquire_line        (acquire_line[0]),
    .acquire_id          (acquire_id[0]),
    .entry_valid         (load_entry_valid[0]),
    .entry_line          (load_entry_line[0]),
    .head                (load_head[0]),
    .tail                (load_tail[0]),
    .accept              (load_accept[0]),
    .response_launch     (load_response[0])
  );

  // LOAD PORT 1
  load_pipe #(
    .POINTER_BITS(POINTER_BITS)
  ) u_load_pipe_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .live                (core_rst_n),
    .req_valid           (ld1_req_valid),
    .req_ready           (ld1_req_ready),
    .req_addr            (ld1_req_addr),
    .req_way             (ld1_req_way),
    .req_acq             (ld1_req_acq),
    .req_id              (ld1_req_id),
    .rsp_valid           (ld1_rsp_valid),
    .rsp_id              (ld1_rsp_id),
    .rsp_acq             (ld1_rsp_acq),
    .rsp_data            (ld1_rsp_data),
    .bank_valid          (load_bank_valid[1]),
    .bank_index          (load_bank_index[1]),
    .bank_set            (load_bank_set[1]),
    .candidate           (load_candidate[1]),
    .bank_grant          (load_bank_grant[1]),
    .read_data           (load_read_data[1]),
    .queue_head          (queue_head),
    .queue_tail_next     (queue_tail_next),
    .queue_not_empty_next(queue_not_empty_next),
    .hazard_addr         (hazard_addr[1]),
    .hazard_horizon      (hazard_horizon[1]),
    .hazard_check        (hazard_check[1]),
    .hazard_hit          (hazard_hit[1]),
    .acquire_allowed     (acquire_allowed),
    .acquire_reserved    (acquire_reserved[1]),
    .acquire_serve       (acquire_serve[1]),
    .acquire_line        (acquire_line[1]),
    .acquire_id          (acquire_id[1]),
    .entry_valid         (load_entry_valid[1]),
    .entry_line          (load_entry_line[1]),
    .head                (load_head[1]),
    .tail                (load_tail[1]),
    .accept              (load_accept[1]),
    .response_launch     (load_response[1])
  );

  // LOAD ORDER
  load_order u_load_order (
    .clk        (clk),
    .accept     (load_accept),
    .tail_0     (load_tail[0]),
    .tail_1     (load_tail[1]),
    .candidate_0(load_candidate[0]),
    .candidate_1(load_candidate[1]),
    .load1_first(load1_first)
  );

  // ACQUIRE TABLE
  acquire_table #(
    .INDEX_BITS(INDEX_BITS)
  ) u_acquire_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .live            (core_rst_n),
    .scan_en         (scan_en),
    .reserved        (acquire_reserved),
    .serve           (acquire_serve),
    .serve_line      (acquire_line),
    .serve_id        (acquire_id),
    .youngest_index  (queue_youngest_next),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .allowed         (acquire_allowed),
    .compare_valid   (compare_valid),
    .compare_removing(compare_removing),
    .compare_line    (compare_line),
    .slot_removing   (slot_removing),
    .slot_line       (slot_line),
    .replay_valid    (ld_replay_valid),
    .replay_id       (ld_replay_id),
    .free_valid      (ld_acq_free_valid),
    .free_id         (ld_acq_free_id),
    .count           (acquire_count)
  );

  // SNOOPS
  snoop_ctrl #(
    .SQ_DEPTH(SQ_DEPTH)
  ) u_snoop_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .live            (core_rst_n),
    .link_up         (link_up),
    .snp_valid       (l2_snp_valid),
    .snp_addr        (l2_snp_addr),
    .snp_way         (l2_snp_way),
    .snp_type        (l2_snp_type),
    .snp_id          (l2_snp_id),
    .snp_credit      (l2_snp_credit),
    .rsp_valid       (l2_rsp_valid),
    .rsp_id          (l2_rsp_id),
    .rsp_nack        (l2_rsp_nack),
    .inv_valid       (st_inv_valid),
    .inv_addr        (st_inv_addr),
    .compare_valid   (compare_valid),
    .compare_removing(compare_removing),
    .compare_line    (compare_line),
    .queue_match     (queue_match),
    .queue_blocking  (queue_blocking),
    .nack_mark       (nack_mark),
    .nack_new        (nack_new),
    .st_valid        (st_valid),
    .st_line         (st_addr[39:6]),
    .store_accept    (store_accept),
    .store_index     (store_index),
    .load_entry_valid(load_entry_valid),
    .load_entry_line (load_entry_line),
    .load_head       (load_head),
    .load_req_valid  ({ld1_req_valid, ld0_req_valid}),
    .load_req_line   ({ld1_req_addr[39:6], ld0_req_addr[39:6]}),
    .load_response   (load_response),
    .slot_removing   (slot_removing),
    .slot_line       (slot_line),
    .timeout         (timeout),
    .job_valid       (job_valid),
    .job_id          (job_id),
    .job_set         (job_set),
    .job_way         (job_way),
    .job_done        (job_done),
    .job_done_id     (job_done_id),
    .snoop_event     (snoop_event),
    .nack_event      (nack_event),
    .error_event     (snoop_error),
    .busy_count      (snoop_count)
  );

  assign l2_link_up = link_up && core_rst_n;

  // FILL AND EVICTION
  fill_evict u_fill_evict (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .live           (core_rst_n),
    .scan_en        (scan_en),
    .link_up        (link_up),
    .fill_in_valid  (l2_fill_valid),
    .fill_in_set    (l2_fill_set),
    .fill_in_way    (l2_fill_way),
    .fill_in_word   (l2_fill_word),
    .fill_in_data   (l2_fill_data),
    .fill_credit    (l2_fill_credit),
    .fill_overflow  (fill_overflow),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_set       (fill_set),
    .fill_data      (fill_data),
    .fill_grant     (fill_grant),
    .fill_pending   (fill_pending),
    .job_valid      (job_valid),
    .job_id         (job_id),
    .job_set        (job_set),
    .job_way        (job_way),
    .job_done       (job_done),
    .job_done_id    (job_done_id),
    .evict_valid    (evict_valid),
    .evict_bank     (evict_bank),
    .evict_set      (evict_set),
    .evict_grant    (evict_grant),
    .evict_read_data(evict_read_data),
    .data_valid     (l2_evd_valid),
    .data_id        (l2_evd_id),
    .data_word      (l2_evd_word),
    .data_out       (l2_evd_data),
    .data_credit    (l2_evd_credit)
  );

  // DATA BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    bank_slice #(
      .BANK(4'(bank))
    ) u_bank_slice (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .commit_write_valid(commit_write_valid),
      .commit_write_bank (commit_write_bank),
      .commit_write_set  (commit_write_set),
      .commit_write_mask (commit_write_mask),
      .store_data        (commit_write_data),
      .evict_valid       (evict_valid),
      .evict_bank        (evict_bank),
      .evict_set         (evict_set),
      .evict_grant       (bank_evict_grant[bank]),
      .fill_valid        (fill_valid),
      .fill_bank         (fill_bank),
      .fill_set          (fill_set),
      .fill_data         (fill_data),
      .fill_pending      (fill_pending[bank]),
      .fill_grant        (bank_fill_grant[bank]),
      .commit_read_valid (commit_read_valid),
      .commit_read_bank  (commit_read_bank),
      .commit_read_set   (commit_read_set),
      .commit_read_grant (bank_commit_read_grant[bank]),
      .load_valid        (load_bank_valid),
      .load_bank         (load_bank_index),
      .load_set          (load_bank_set),
      .load1_first       (load1_first),
      .load_grant        (bank_load_grant[bank]),
      .load_data         (bank_load_data[bank]),
      .evict_data        (bank_evict_data[bank])
    );
  end

  // GRANTS
  always_comb begin
    load_bank_grant = 2'b00;
    for (int bank = 0; bank < 16; bank++) begin
      load_bank_grant = load_bank_grant | bank_load_grant[bank];
    end
  end

  assign evict_grant = |bank_evict_grant;
  assign fill_grant = |bank_fill_grant;
  assign commit_read_grant = |bank_commit_read_grant;

  // READ SELECT
  read_select u_read_select (
    .bank_load_data (bank_load_data),
    .bank_evict_data(bank_evict_data),
    .load_data      (load_read_data),
    .evict_data     (evict_read_data)
  );

  // FETCH FILL BUS
  fill_bus_pipe u_fill_bus_pipe (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .live     (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (fb_in_valid),
    .in_data  (fb_in_data),
    .out_valid(fb_out_valid),
    .out_data (fb_out_data)
  );

  // REGISTER PORT
  reg_port #(
    .SQ_DEPTH(SQ_DEPTH)
  ) u_reg_port (
    .reg_clk      (reg_clk),
    .front_rst_n  (front_rst_n),
    .front_active (front_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_commit (early_commit),
    .timeout      (timeout),
    .queue_count  (queue_count),
    .acquire_count(acquire_count),
    .snoop_count  (snoop_count),
    .store_event  (store_accept),
    .load_events  ({ld1_rsp_valid, ld0_rsp_valid}),
    .snoop_event  (snoop_event),
    .nack_event   (nack_event),
    .replay_event (ld_replay_valid),
    .commit_event (commit_write_valid),
    .error_events ({fill_overflow, snoop_error})
  );

  // SCAN
  // Chains are stitched by the flow after the first placement.
  assign scan_out = 17'd0;

endmodule
