// Acceptance order between the loads of the two ports, for bank ties.
module load_order (
  input  logic       clk,
  input  logic [1:0] accept,
  input  logic [2:0] tail_0,
  input  logic [2:0] tail_1,
  input  logic [2:0] candidate_0,
  input  logic [2:0] candidate_1,
  output logic       load1_first
);

  // port0_first[i][j] is set when the load in port 0 slot i was accepted no later than the load in port 1 slot j.
  logic [2:0][2:0] port0_first;

  always_ff @(posedge clk) begin
    for (int slot_0 = 0; slot_0 < 3; slot_0++) begin
      for (int slot_1 = 0; slot_1 < 3; slot_1++) begin
        if (accept[1] && tail_1[slot_1]) begin
          port0_first[slot_0][slot_1] <= 1'b1;
        end else if (accept[0] && tail_0[slot_0]) begin
          port0_first[slot_0][slot_1] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    load1_first = 1'b0;
    for (int slot_0 = 0; slot_0 < 3; slot_0++) begin
      for (int slot_1 = 0; slot_1 < 3; slot_1++) begin
        if (candidate_0[slot_0] && candidate_1[slot_1] && !port0_first[slot_0][slot_1]) begin
          load1_first = 1'b1;
        end
      end
    end
  end

endmodule
