// Dumps the block's ports in the testbench for power runs on a test's activity.
module port_dump;

  string vcd_file;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, swiftlet_stb_tb.dut.clk, swiftlet_stb_tb.dut.rst_n, swiftlet_stb_tb.dut.reg_clk,
                swiftlet_stb_tb.dut.reg_rst_n, swiftlet_stb_tb.dut.st_valid, swiftlet_stb_tb.dut.st_ready,
                swiftlet_stb_tb.dut.st_addr, swiftlet_stb_tb.dut.st_way, swiftlet_stb_tb.dut.st_mask,
                swiftlet_stb_tb.dut.st_data, swiftlet_stb_tb.dut.st_fence, swiftlet_stb_tb.dut.st_inv_valid,
                swiftlet_stb_tb.dut.st_inv_addr, swiftlet_stb_tb.dut.ld0_req_valid, swiftlet_stb_tb.dut.ld0_req_ready,
                swiftlet_stb_tb.dut.ld0_req_addr, swiftlet_stb_tb.dut.ld0_req_way, swiftlet_stb_tb.dut.ld0_req_acq,
                swiftlet_stb_tb.dut.ld0_req_id, swiftlet_stb_tb.dut.ld0_rsp_valid, swiftlet_stb_tb.dut.ld0_rsp_id,
                swiftlet_stb_tb.dut.ld0_rsp_acq, swiftlet_stb_tb.dut.ld0_rsp_data, swiftlet_stb_tb.dut.ld1_req_valid,
                swiftlet_stb_tb.dut.ld1_req_ready, swiftlet_stb_tb.dut.ld1_req_addr, swiftlet_stb_tb.dut.ld1_req_way,
                swiftlet_stb_tb.dut.ld1_req_acq, swiftlet_stb_tb.dut.ld1_req_id, swiftlet_stb_tb.dut.ld1_rsp_valid,
                swiftlet_stb_tb.dut.ld1_rsp_id, swiftlet_stb_tb.dut.ld1_rsp_acq, swiftlet_stb_tb.dut.ld1_rsp_data,
                swiftlet_stb_tb.dut.ld_replay_valid, swiftlet_stb_tb.dut.ld_replay_id,
                swiftlet_stb_tb.dut.ld_acq_free_valid, swiftlet_stb_tb.dut.ld_acq_free_id,
                swiftlet_stb_tb.dut.l2_link_up, swiftlet_stb_tb.dut.l2_snp_valid, swiftlet_stb_tb.dut.l2_snp_addr,
                swiftlet_stb_tb.dut.l2_snp_way, swiftlet_stb_tb.dut.l2_snp_type, swiftlet_stb_tb.dut.l2_snp_id,
                swiftlet_stb_tb.dut.l2_snp_credit, swiftlet_stb_tb.dut.l2_rsp_valid, swiftlet_stb_tb.dut.l2_rsp_id,
                swiftlet_stb_tb.dut.l2_rsp_nack, swiftlet_stb_tb.dut.l2_fill_valid, swiftlet_stb_tb.dut.l2_fill_set,
                swiftlet_stb_tb.dut.l2_fill_way, swiftlet_stb_tb.dut.l2_fill_word, swiftlet_stb_tb.dut.l2_fill_data,
                swiftlet_stb_tb.dut.l2_fill_credit, swiftlet_stb_tb.dut.l2_evd_valid, swiftlet_stb_tb.dut.l2_evd_id,
                swiftlet_stb_tb.dut.l2_evd_word, swiftlet_stb_tb.dut.l2_evd_data, swiftlet_stb_tb.dut.l2_evd_credit,
                swiftlet_stb_tb.dut.fb_in_valid, swiftlet_stb_tb.dut.fb_in_data, swiftlet_stb_tb.dut.fb_out_valid,
                swiftlet_stb_tb.dut.fb_out_data, swiftlet_stb_tb.dut.rp_req, swiftlet_stb_tb.dut.rp_ack,
                swiftlet_stb_tb.dut.rp_write, swiftlet_stb_tb.dut.rp_addr, swiftlet_stb_tb.dut.rp_wdata,
                swiftlet_stb_tb.dut.rp_rdata, swiftlet_stb_tb.dut.scan_en, swiftlet_stb_tb.dut.scan_in,
                swiftlet_stb_tb.dut.scan_out);
    end
  end

endmodule
