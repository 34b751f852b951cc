// One data bank with its arbiter, write merge and read gating.
module bank_slice #(
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic         clk,
  input  logic         rst_n,

  // COMMIT WRITE
  input  logic         commit_write_valid,
  input  logic [3:0]   commit_write_bank,
  input  logic [7:0]   commit_write_set,
  input  logic [15:0]  commit_write_mask,
  input  logic [127:0] store_data,

  // EVICTION AND SNOOP READ
  input  logic         evict_valid,
  input  logic [3:0]   evict_bank,
  input  logic [7:0]   evict_set,
  output logic         evict_grant,

  // FILL WRITE
  input  logic         fill_valid,
  input  logic [3:0]   fill_bank,
  input  logic [7:0]   fill_set,
  input  logic [127:0] fill_data,
  input  logic         fill_pending,
  output logic         fill_grant,

  // COMMIT READ
  input  logic         commit_read_valid,
  input  logic [3:0]   commit_read_bank,
  input  logic [7:0]   commit_read_set,
  output logic         commit_read_grant,

  // LOADS
  input  logic [1:0]   load_valid,
  input  logic [1:0][3:0] load_bank,
  input  logic [1:0][7:0] load_set,
  input  logic         load1_first,
  output logic [1:0]   load_grant,

  // GATED READ DATA
  output logic [1:0][127:0] load_data,
  output logic [127:0] evict_data
);

  logic         commit_write_here;
  logic         evict_here;
  logic         fill_here;
  logic         commit_read_here;
  logic [1:0]   load_here;
  logic         load_blocked;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;
  logic [127:0] macro_read_data;
  logic [127:0] merged_data;
  logic [1:0]   load_read_q;
  logic         evict_read_q;

  // REQUESTS FOR THIS BANK
  assign commit_write_here = commit_write_valid && (commit_write_bank == BANK);
  assign evict_here = evict_valid && (evict_bank == BANK);
  assign fill_here = fill_valid && (fill_bank == BANK);
  assign commit_read_here = commit_read_valid && (commit_read_bank == BANK);
  assign load_here[0] = load_valid[0] && (load_bank[0] == BANK);
  assign load_here[1] = load_valid[1] && (load_bank[1] == BANK);

  // FIXED PRIORITY
  assign evict_grant = evict_here && !commit_write_here;
  assign fill_grant = fill_here && !commit_write_here && !evict_here;
  assign commit_read_grant = commit_read_here && !commit_write_here && !evict_here && !fill_here && !fill_pending;

  // LOAD ARBITRATION
  assign load_blocked = commit_write_here || evict_here || fill_here || commit_read_here || fill_pending;
  assign load_grant[0] = load_here[0] && !load_blocked && !(load_here[1] && load1_first);
  assign load_grant[1] = load_here[1] && !load_blocked && !(load_here[0] && !load1_first);

  // MACRO CONTROLS
  // The macro is idle during a core reset, so that no write lands after the logic has dropped its stores.
  assign macro_enable = rst_n && (commit_write_here || evict_grant || fill_grant || commit_read_grant || (|load_grant));
  assign macro_write = rst_n && (commit_write_here || fill_grant);

  // The load address is chosen by the load order without the grant. A higher rank that takes the
  // bank sets its own address, and without a grant the address is unused.
  always_comb begin
    macro_address = 8'd0;
    if (commit_write_here) begin
      macro_address = commit_write_set;
    end else if (evict_here) begin
      macro_address = evict_set;
    end else if (fill_here) begin
      macro_address = fill_set;
    end else if (commit_read_here) begin
      macro_address = commit_read_set;
    end else if (load_here[1] && (!load_here[0] || load1_first)) begin
      macro_address = load_set[1];
    end else begin
      macro_address = load_set[0];
    end
  end

  // BYTE MERGE
  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      merged_data[8*byte_index +: 8] = commit_write_mask[byte_index] ? store_data[8*byte_index +: 8] : macro_read_data[8*byte_index +: 8];
    end
  end

  assign macro_write_data = commit_write_here ? merged_data : fill_data;

  // MACRO
  sram_bank u_bank (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data(macro_write_data),
    .read_data (macro_read_data)
  );

  // READ OWNER
  always_ff @(posedge clk) begin
    load_read_q <= load_grant;
    evict_read_q <= evict_grant;
  end

  // READ GATING
  assign load_data[0] = macro_read_data & {128{load_read_q[0]}};
  assign load_data[1] = macro_read_data & {128{load_read_q[1]}};
  assign evict_data = macro_read_data & {128{evict_read_q}};

endmodule
