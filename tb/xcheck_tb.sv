`timescale 1ns/10ps

module xcheck_tb;

  // CLOCKS
  // Both clocks run slower than their targets, because the netlist's flop models carry 1 ns of output delay.
  // The register clock is offset so that its edges never meet a core clock edge.
  localparam real CLOCK_HALF_NS = 2.0;
  localparam real REG_CLOCK_HALF_NS = 5.0;
  localparam real REG_CLOCK_OFFSET_NS = 0.7;
  localparam int RESET_CYCLES = 64;    // 25 register clock periods
  localparam int IDLE_CYCLES = 240;    // 96 register clock periods

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  // IDLE INPUTS
  logic         st_valid = 1'b0;
  logic [39:4]  st_addr = '0;
  logic [1:0]   st_way = '0;
  logic [15:0]  st_mask = '0;
  logic [127:0] st_data = '0;
  logic         st_fence = 1'b0;
  logic         ld0_req_valid = 1'b0;
  logic [39:4]  ld0_req_addr = '0;
  logic [1:0]   ld0_req_way = '0;
  logic         ld0_req_acq = 1'b0;
  logic [5:0]   ld0_req_id = '0;
  logic         ld1_req_valid = 1'b0;
  logic [39:4]  ld1_req_addr = '0;
  logic [1:0]   ld1_req_way = '0;
  logic         ld1_req_acq = 1'b0;
  logic [5:0]   ld1_req_id = '0;
  logic         l2_snp_valid = 1'b0;
  logic [39:6]  l2_snp_addr = '0;
  logic [1:0]   l2_snp_way = '0;
  logic [1:0]   l2_snp_type = '0;
  logic [1:0]   l2_snp_id = '0;
  logic         l2_fill_valid = 1'b0;
  logic [7:0]   l2_fill_set = '0;
  logic [1:0]   l2_fill_way = '0;
  logic [1:0]   l2_fill_word = '0;
  logic [127:0] l2_fill_data = '0;
  logic         l2_evd_credit = 1'b0;
  logic         fb_in_valid = 1'b0;
  logic [287:0] fb_in_data = '0;
  logic         rp_req = 1'b0;
  logic         rp_write = 1'b0;
  logic [5:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

  // OUTPUTS
  logic         st_ready;
  logic         st_inv_valid;
  logic [39:6]  st_inv_addr;
  logic         ld0_req_ready;
  logic         ld0_rsp_valid;
  logic [5:0]   ld0_rsp_id;
  logic         ld0_rsp_acq;
  logic [127:0] ld0_rsp_data;
  logic         ld1_req_ready;
  logic         ld1_rsp_valid;
  logic [5:0]   ld1_rsp_id;
  logic         ld1_rsp_acq;
  logic [127:0] ld1_rsp_data;
  logic         ld_replay_valid;
  logic [5:0]   ld_replay_id;
  logic         ld_acq_free_valid;
  logic [5:0]   ld_acq_free_id;
  logic         l2_link_up;
  logic         l2_snp_credit;
  logic         l2_rsp_valid;
  logic [1:0]   l2_rsp_id;
  logic         l2_rsp_nack;
  logic         l2_fill_credit;
  logic         l2_evd_valid;
  logic [1:0]   l2_evd_id;
  logic [1:0]   l2_evd_word;
  logic [127:0] l2_evd_data;
  logic         fb_out_valid;
  logic [287:0] fb_out_data;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [16:0]  scan_out;

  swiftlet_stb dut (.*);

  always #(CLOCK_HALF_NS) clk = !clk;

  initial begin
    #(REG_CLOCK_OFFSET_NS);
    forever #(REG_CLOCK_HALF_NS) reg_clk = !reg_clk;
  end

  // CHECKED OUTPUTS
  // Ids, addresses and data are defined only while their valid is high, and scan_out only in shift mode,
  // so they stay out. The response types (ldP_rsp_acq, l2_rsp_nack) are checked like the valids, and
  // rp_rdata too, because it is defined as zero whenever rp_ack is low.
  localparam int CORE_COUNT = 17;
  localparam int CORE_LOW_COUNT = 14;  // the first 14 are low during a core reset

  wire [CORE_COUNT-1:0] core_controls = {
    st_ready, st_inv_valid, ld0_req_ready, ld0_rsp_valid, ld1_req_ready, ld1_rsp_valid,
    ld_replay_valid, ld_acq_free_valid, l2_link_up, l2_snp_credit, l2_rsp_valid, l2_fill_credit,
    l2_evd_valid, fb_out_valid,
    ld0_rsp_acq, ld1_rsp_acq, l2_rsp_nack
  };

  string core_names [CORE_COUNT] = '{
    "st_ready", "st_inv_valid", "ld0_req_ready", "ld0_rsp_valid", "ld1_req_ready", "ld1_rsp_valid",
    "ld_replay_valid", "ld_acq_free_valid", "l2_link_up", "l2_snp_credit", "l2_rsp_valid", "l2_fill_credit",
    "l2_evd_valid", "fb_out_valid",
    "ld0_rsp_acq", "ld1_rsp_acq", "l2_rsp_nack"
  };

  int errors = 0;
  int checked_edges = 0;
  int failed_edges [string];

  // The first failing edge of each output is printed, and the count at the end.
  task automatic report(input string name, input string clock, input int edge_number, input string value,
                        input string expected);
    string key;

    key = $sformatf("%s (%s expected)", name, expected);
    if (!failed_edges.exists(key)) begin
      failed_edges[key] = 0;
      $display("XCHECK ERROR: %s is %s at %s edge %0d (%0t), %s expected", name, value, clock, edge_number, $time,
               expected);
    end
    failed_edges[key]++;
    errors++;
  endtask

  // RESET WINDOWS
  // A domain is in reset from the third edge that samples its reset low to the second that samples it high
  // again (edges R+2 to Q+1), and out of reset from the edge after that.
  int core_edge = 0;
  int snoop_credits = 0;
  int fill_credits = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge clk) begin
    logic in_reset;
    logic out_of_reset;

    core_edge++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end
    in_reset = core_low_edges >= 3 && (!rst_n || core_high_edges <= 2);
    out_of_reset = core_low_edges >= 3 && rst_n && core_high_edges >= 3;

    for (int index = 0; index < CORE_COUNT; index++) begin
      logic value;
      value = core_controls[CORE_COUNT - 1 - index];
      if (in_reset && index < CORE_LOW_COUNT && value !== 1'b0)
        report(core_names[index], "clk", core_edge, $sformatf("%b", value), "0 in reset");
      else if (out_of_reset && $isunknown(value))
        report(core_names[index], "clk", core_edge, $sformatf("%b", value), "a known value");
    end
    if (out_of_reset) begin
      checked_edges++;
      snoop_credits += int'(l2_snp_credit === 1'b1);
      fill_credits += int'(l2_fill_credit === 1'b1);
    end
  end

  // The front end is in reset while either its own reset or the core reset, each seen on reg_clk, is.
  int reg_edge = 0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  int seen_low_edges = 0;
  int seen_high_edges = 0;

  always @(posedge reg_clk) begin
    logic in_reset;
    logic out_of_reset;

    reg_edge++;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
    end
    if (!rst_n) begin
      seen_low_edges++;
      seen_high_edges = 0;
    end else begin
      seen_high_edges++;
    end
    in_reset = (reg_low_edges >= 3 && (!reg_rst_n || reg_high_edges <= 2))
            || (seen_low_edges >= 3 && (!rst_n || seen_high_edges <= 2));
    out_of_reset = reg_low_edges >= 3 && reg_rst_n && reg_high_edges >= 3
                && seen_low_edges >= 3 && rst_n && seen_high_edges >= 3;

    if (in_reset && rp_ack !== 1'b0)
      report("rp_ack", "reg_clk", reg_edge, $sformatf("%b", rp_ack), "0 in reset");
    if (in_reset && rp_rdata !== 32'd0)
      report("rp_rdata", "reg_clk", reg_edge, $sformatf("%h", rp_rdata), "0 in reset");
    if (out_of_reset && $isunknown(rp_ack))
      report("rp_ack", "reg_clk", reg_edge, $sformatf("%b", rp_ack), "a known value");
    if (out_of_reset && $isunknown(rp_rdata))
      report("rp_rdata", "reg_clk", reg_edge, $sformatf("%h", rp_rdata), "a known value");
  end

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // An idle block out of reset has its link up, every ready high and its eight credits granted, so a run
    // that never left reset cannot pass.
    foreach (failed_edges[key])
      $display("XCHECK ERROR: %s failed at %0d edges", key, failed_edges[key]);
    if (checked_edges == 0 || seen_high_edges < 3 || reg_high_edges < 3)
      $error("XCHECK FAIL: the reset did not end inside the run");
    else if (errors != 0)
      $error("XCHECK FAIL: %0d outputs wrong at %0d edges in all", failed_edges.num(), errors);
    else if ({l2_link_up, st_ready, ld0_req_ready, ld1_req_ready} !== 4'b1111 || snoop_credits != 4 || fill_credits != 4)
      $error("XCHECK FAIL: not out of reset (link %b, ready %b%b%b, %0d snoop and %0d fill credits)", l2_link_up,
             st_ready, ld0_req_ready, ld1_req_ready, snoop_credits, fill_credits);
    else
      $display("XCHECK PASS: %0d clk and %0d reg_clk edges, %0d clk edges checked after reset, link up, %0d + %0d credits",
               core_edge, reg_edge, checked_edges, snoop_credits, fill_credits);
    $finish;
  end

endmodule
