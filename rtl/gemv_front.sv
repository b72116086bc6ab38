module gemv_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         act_valid,
  output logic         act_ready,
  input  logic         act_first,
  input  logic [7:0]   act_tag,
  input  logic [255:0] act_data,

  output logic         fwd_valid,
  input  logic         fwd_ready,
  output logic         fwd_first,
  output logic [7:0]   fwd_tag,
  output logic [255:0] fwd_data,

  output logic [3:0]   tb_valid,
  output logic [31:0]  tb_address,
  output logic [391:0] tb_data,
  output logic [127:0] tb_factor,
  input  logic [3:0]   tb_ready,
  input  logic [7:0]   build_grant,
  output logic         build_start,
  output logic [7:0]   build_tag,

  output logic         act_dropped,
  output logic         vector_loaded
);

  logic reset;

  assign reset = !rst_n && !scan_mode;

  // chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = |scan_in;
  assign scan_out = 2'b00;

  logic                  write_enable;
  logic                  write_side;
  logic [7:0]            write_address;
  logic                  read_enable;
  logic                  read_side;
  logic [7:0]            read_address;
  logic [1:0][255:0]     read_data;
  logic [1:0]            write_free;
  logic [1:0]            factor_release;
  logic [1:0][3:0][14:0] absmax;
  logic [1:0][3:0]       special;
  logic [1:0][7:0]       tag;

  gemv_front_load u_load (
    .clk            (clk),
    .reset          (reset),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_first      (act_first),
    .act_tag        (act_tag),
    .act_data       (act_data),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_first      (fwd_first),
    .fwd_tag        (fwd_tag),
    .fwd_data       (fwd_data),
    .write_enable   (write_enable),
    .write_side     (write_side),
    .write_address  (write_address),
    .write_free     (write_free),
    .factor_release (factor_release),
    .absmax         (absmax),
    .special        (special),
    .tag            (tag),
    .act_dropped    (act_dropped),
    .vector_loaded  (vector_loaded)
  );

  gemv_front_build u_build (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_enable   (write_enable),
    .write_side     (write_side),
    .write_address  (write_address),
    .write_free     (write_free),
    .factor_release (factor_release),
    .absmax         (absmax),
    .special        (special),
    .tag            (tag),
    .read_enable    (read_enable),
    .read_side      (read_side),
    .read_address   (read_address),
    .read_data      (read_data),
    .tb_valid       (tb_valid),
    .tb_address     (tb_address),
    .tb_data        (tb_data),
    .tb_factor      (tb_factor),
    .tb_ready       (tb_ready),
    .build_grant    (build_grant),
    .build_start    (build_start),
    .build_tag      (build_tag)
  );

  // two sides of two macros each, lanes 0-7 in the low macro
  logic [1:0]      sram_write;
  logic [1:0]      sram_enable;
  logic [1:0][7:0] sram_address;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      sram_write[side] = write_enable && write_side == side[0];
      sram_enable[side] = sram_write[side] || (read_enable && read_side == side[0]);
      sram_address[side] = sram_write[side] ? write_address : read_address;
    end
  end

  gemv_sram_256x128 u_sram0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (fwd_data[127:0]),
    .read_data  (read_data[0][127:0])
  );

  gemv_sram_256x128 u_sram1 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (fwd_data[255:128]),
    .read_data  (read_data[0][255:128])
  );

  gemv_sram_256x128 u_sram2 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (fwd_data[127:0]),
    .read_data  (read_data[1][127:0])
  );

  gemv_sram_256x128 u_sram3 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (fwd_data[255:128]),
    .read_data  (read_data[1][255:128])
  );

endmodule
