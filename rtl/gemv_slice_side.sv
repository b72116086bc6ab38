module gemv_slice_side (
  input  logic        clk,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [97:0] write_data,
  output logic [97:0] read_data
);

  logic       enable;
  logic [7:0] address;

  // a write wins if both ever meet on one side
  assign enable = read || write;
  assign address = write ? write_address : read_address;

  gemv_sram_256x64 u_entries_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .read_data  (read_data[63:0])
  );

  gemv_sram_256x34 u_entries_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[97:64]),
    .read_data  (read_data[97:64])
  );

endmodule
