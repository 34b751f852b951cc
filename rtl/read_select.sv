// Selects of the gated bank outputs for both load ports and the eviction data.
module read_select (
  input  logic [15:0][1:0][127:0] bank_load_data,
  input  logic [15:0][127:0]      bank_evict_data,
  output logic [1:0][127:0]       load_data,
  output logic [127:0]            evict_data
);

  // Every bank gates its output to zero unless it read for that requester, so an OR tree is the select.
  always_comb begin
    load_data = '0;
    evict_data = '0;
    for (int bank = 0; bank < 16; bank++) begin
      load_data[0] = load_data[0] | bank_load_data[bank][0];
      load_data[1] = load_data[1] | bank_load_data[bank][1];
      evict_data = evict_data | bank_evict_data[bank];
    end
  end

endmodule
