// Store data of the queue entries in two 64-bit macros side by side.
module store_data #(
  parameter int INDEX_BITS = 6
) (
  input  logic                  clk,
  input  logic                  write_enable,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [127:0]          write_data,
  input  logic                  read_enable,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic [127:0]          read_data
);

  logic [5:0] write_row;
  logic [5:0] read_row;

  assign write_row = 6'(write_index);
  assign read_row = 6'(read_index);

  // LOW HALF
  sram_store_data u_low (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[63:0]),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[63:0])
  );

  // HIGH HALF
  sram_store_data u_high (
    .clk          (clk),
    .write_enable (write_enable),
    .write_address(write_row),
    .write_data   (write_data[127:64]),
    .read_enable  (read_enable),
    .read_address (read_row),
    .read_data    (read_data[127:64])
  );

endmodule
