// Reset synchronizer with synchronous assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  // Plain flops on both stages, because an asynchronous assertion could cut a macro write short.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    rst_out_n <= first_stage;
  end

endmodule
