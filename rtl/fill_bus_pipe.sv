// Two-stage pipeline of the fetch fill bus across the block.
module fill_bus_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  logic         first_valid;
  logic         second_valid;
  logic [287:0] first_data;
  logic         first_clk;
  logic         second_clk;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
    end
  end

  assign out_valid = second_valid && live;

  // FIRST STAGE
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  // SECOND STAGE
  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (first_valid),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    out_data <= first_data;
  end

endmodule
