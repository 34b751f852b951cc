// Early-commit store buffer and 64 KiB four-way L1 data array.
module swiftlet_stb #(
  parameter int SQ_DEPTH = 48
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

endmodule
