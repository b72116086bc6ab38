module gemv_slice
  import gemv_config::ROWS;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,
  input  logic               w_valid,
  input  logic               w_last,
  input  logic [16*ROWS-1:0] w_data,
  input  logic [ROWS/2-1:0]  w_scale,
  input  logic               tb_valid,
  output logic               tb_ready,
  input  logic [7:0]         tb_address,
  input  logic [97:0]        tb_data,
  input  logic [31:0]        tb_factor,
  output logic [1:0]         build_grant,
  output logic               p_valid,
  output logic [31:0]        p_data
);

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  logic reset;

  assign reset = !rst_n && !scan_mode;

  // table handoff
  logic       write_accept;
  logic       write_side_next;
  logic [1:0] factor_load;
  logic [7:0] port_group;
  logic       port_side;

  gemv_slice_handoff u_handoff (
    .clk          (clk),
    .reset        (reset),
    .w_valid      (w_valid),
    .w_last       (w_last),
    .tb_valid     (tb_valid),
    .tb_address   (tb_address),
    .tb_ready     (tb_ready),
    .build_grant  (build_grant),
    .write_accept (write_accept),
    .write_side   (write_side_next),
    .factor_load  (factor_load),
    .beat_group   (port_group),
    .beat_side    (port_side)
  );

  // table write
  logic        write_valid;
  logic        write_side;
  logic [7:0]  write_address;
  logic [97:0] write_data;
  logic [31:0] factor [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= write_accept;
    end
  end

  always_ff @(posedge clk) begin
    write_side <= write_side_next;
    write_address <= tb_address;
    write_data <= tb_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_factor
    always_ff @(posedge clk) begin
      if (factor_load[s]) begin
        factor[s] <= tb_factor;
      end
    end
  end

  // stage W
  logic               valid_w;
  logic [7:0]         group_w;
  logic               side_w;
  logic [16*ROWS-1:0] weights_w;
  logic [ROWS/2-1:0]  scale_w;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_w <= 1'b0;
    end
    else begin
      valid_w <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_w <= port_group;
    side_w <= port_side;
    weights_w <= w_data;
    scale_w <= w_scale;
  end

  // stage R
  logic [97:0]        read_data [2];
  logic               valid_r;
  logic [7:0]         group_r;
  logic               side_r;
  logic [16*ROWS-1:0] weights_r;
  logic [ROWS/2-1:0]  scale_r;

  for (genvar s = 0; s < 2; s++) begin : g_side
    gemv_slice_side u_side (
      .clk           (clk),
      .read          (valid_w && side_w == 1'(s)),
      .read_address  (group_w),
      .write         (write_valid && write_side == 1'(s)),
      .write_address (write_address),
      .write_data    (write_data),
      .read_data     (read_data[s])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_r <= 1'b0;
    end
    else begin
      valid_r <= valid_w;
    end
  end

  always_ff @(posedge clk) begin
    group_r <= group_w;
    side_r <= side_w;
    weights_r <= weights_w;
    scale_r <= scale_w;
  end

  // stage T
  logic [97:0]        table_word;
  logic               valid_t;
  logic [7:0]         group_t;
  logic               side_t;
  logic [16*ROWS-1:0] weights_t;
  logic [ROWS/2-1:0]  scale_t;

  assign table_word = side_r ? read_data[1] : read_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_t <= 1'b0;
    end
    else begin
      valid_t <= valid_r;
    end
  end

  always_ff @(posedge clk) begin
    group_t <= group_r;
    side_t <= side_r;
    weights_t <= weights_r;
    scale_t <= scale_r;
  end

  // stage L, one table copy per quarter of the rows
  logic [44*ROWS-1:0] entries;
  logic [10*ROWS-1:0] group_sums;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    localparam int FIRST = q * ROWS / 4;
    localparam int COUNT = (q + 1) * ROWS / 4 - FIRST;

    gemv_slice_quarter #(
      .ROW_COUNT (COUNT)
    ) u_quarter (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .table_valid  (valid_r),
      .table_word   (table_word),
      .weight_valid (valid_t),
      .weights      (weights_t[16*FIRST +: 16*COUNT]),
      .entries      (entries[44*FIRST +: 44*COUNT]),
      .group_sums   (group_sums[10*FIRST +: 10*COUNT])
    );
  end

  logic              valid_l;
  logic [7:0]        group_l;
  logic              side_l;
  logic [ROWS/2-1:0] scale_l;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l <= 1'b0;
    end
    else begin
      valid_l <= valid_t;
    end
  end

  always_ff @(posedge clk) begin
    group_l <= group_t;
    side_l <= side_t;
    scale_l <= scale_t;
  end

  // stages C and A
  logic              valid_c;
  logic [7:0]        group_c;
  logic              side_c;
  logic [ROWS/2-1:0] scale_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_c <= 1'b0;
    end
    else begin
      valid_c <= valid_l;
    end
  end

  always_ff @(posedge clk) begin
    group_c <= group_l;
    side_c <= side_l;
    scale_c <= scale_l;
  end

  logic [19*ROWS-1:0] block_sums;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    gemv_slice_row u_row (
      .clk         (clk),
      .entries     (entries[44*r +: 44]),
      .group_sum   (group_sums[10*r +: 10]),
      .valid       (valid_c),
      .block_start (group_c[4:0] == 5'd0),
      .block_sum   (block_sums[19*r +: 19])
    );
  end

  // stage F
  gemv_slice_scale #(
    .ROWS (ROWS)
  ) u_scale (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .beat_valid (valid_c),
    .beat_group (group_c),
    .beat_side  (side_c),
    .beat_scale (scale_c),
    .block_sums (block_sums),
    .factor0    (factor[0]),
    .factor1    (factor[1]),
    .p_valid    (p_valid),
    .p_data     (p_data)
  );

endmodule
