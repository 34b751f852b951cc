// Read-modify-write sequence of a picked commit: bank read, merged write, completion.
module commit_ctrl #(
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // PICK
  input  logic                  pick_valid,
  input  logic [INDEX_BITS-1:0] pick_index,
  input  logic [3:0]            pick_bank,
  input  logic [7:0]            pick_set,
  input  logic [15:0]           pick_mask,
  input  logic [2:0]            pick_epoch,

  // BANK READ
  output logic                  read_valid,
  output logic [3:0]            read_bank,
  output logic [7:0]            read_set,
  input  logic                  read_grant,

  // STORE DATA READ
  output logic                  store_read_enable,
  output logic [INDEX_BITS-1:0] store_read_index,
  input  logic [127:0]          store_read_data,

  // BANK WRITE
  output logic                  write_valid,
  output logic [3:0]            write_bank,
  output logic [7:0]            write_set,
  output logic [15:0]           write_mask,
  output logic [127:0]          write_data,

  // QUEUE UPDATES
  output logic                  cancel_valid,
  output logic [INDEX_BITS-1:0] cancel_index,
  output logic                  complete_valid,
  output logic [INDEX_BITS-1:0] complete_index,
  output logic [2:0]            complete_epoch
);

  logic [INDEX_BITS-1:0] read_index;
  logic [15:0]           read_mask;
  logic [2:0]            read_epoch;
  logic [INDEX_BITS-1:0] write_index;
  logic [2:0]            write_epoch;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
      complete_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
      write_valid <= read_valid && read_grant;
      complete_valid <= write_valid;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    read_index <= pick_index;
    read_bank <= pick_bank;
    read_set <= pick_set;
    read_mask <= pick_mask;
    read_epoch <= pick_epoch;
  end

  // The store data is read at the pick and registered at the bank read, so that the write data
  // leaves a flop instead of the macro for its long way to the banks. A cancelled commit's read is
  // harmless.
  assign store_read_enable = pick_valid;
  assign store_read_index = pick_index;

  // A read that lost its bank cancels the commit, and the entry returns to the pick.
  assign cancel_valid = read_valid && !read_grant;
  assign cancel_index = read_index;

  // WRITE STAGE
  always_ff @(posedge clk) begin
    write_data <= store_read_data;
    write_index <= read_index;
    write_bank <= read_bank;
    write_set <= read_set;
    write_mask <= read_mask;
    write_epoch <= read_epoch;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    complete_index <= write_index;
    complete_epoch <= write_epoch;
  end

endmodule
