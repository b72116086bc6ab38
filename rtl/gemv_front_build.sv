module gemv_front_build (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic [1:0]            loaded,
  output logic [1:0]            loaded_clear,
  output logic [1:0]            side_release,
  input  logic [1:0][3:0][14:0] absmax,
  input  logic [1:0][3:0]       special,
  input  logic [1:0][7:0]       tag,

  output logic                  read_enable,
  output logic                  read_side,
  output logic [7:0]            read_address,
  input  logic [1:0][255:0]     read_data,

  output logic [3:0]            tb_valid,
  output logic [31:0]           tb_address,
  output logic [391:0]          tb_data,
  output logic [127:0]          tb_factor,
  input  logic [3:0]            tb_ready,
  input  logic [7:0]            build_grant,
  output logic                  build_start,
  output logic [7:0]            build_tag
);

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    logic [4:0] count;
    count = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (value[i]) begin
        count = 5'(i);
      end
    end
    return count;
  endfunction

  // the whole pipeline holds while a word waits for tb_ready
  logic word_valid;
  logic all_ready;
  logic advance;

  assign all_ready = &tb_ready;
  assign advance = !word_valid || all_ready;

  // stage controls
  logic       read_valid;
  logic [7:0] read_group;
  logic       read_group_side;
  logic       port_valid;
  logic [7:0] port_group;
  logic       port_side;
  logic       data_valid;
  logic [7:0] data_group;
  logic       product_valid;
  logic [7:0] product_group;
  logic       level_valid;
  logic [7:0] level_group;
  logic [7:0] word_group;

  // factor sequencer
  // The factors of the next build go to pending registers while the previous
  // build may still be in the lanes. The lanes take them with the group 0 data,
  // tb_factor with the group 0 word, and only then may the sequencer run again.
  logic       build_side;
  logic       sequence_busy;
  logic [2:0] sequence_index;
  logic       sequence_side;
  logic       factors_done;
  logic       launched;
  logic       sequence_start;
  logic       sequence_step;
  logic       sequence_slice_side;
  logic       factors_ready;
  logic       grant;
  logic       launch;
  logic       consume;

  assign sequence_start = !sequence_busy && !factors_done && !launched && loaded[build_side];
  assign sequence_step = sequence_start || sequence_busy;
  assign sequence_slice_side = sequence_busy ? sequence_side : build_side;

  // a launch may overlap the last two lookups, since the lanes take the factors two cycles later
  assign factors_ready = !launched && (factors_done || (sequence_busy && sequence_index >= 3'd3));

  assign grant = build_side ? &{build_grant[7], build_grant[5], build_grant[3], build_grant[1]}
                            : &{build_grant[6], build_grant[4], build_grant[2], build_grant[0]};

  // group 0 of the next build is read right after group 255 of the previous one
  assign launch = advance && loaded[build_side] && grant && factors_ready
               && (!read_valid || read_group == 8'd255);

  assign consume = advance && level_valid && level_group == 8'd0;

  assign loaded_clear = launch ? (build_side ? 2'b10 : 2'b01) : 2'b00;
  assign side_release = advance && port_valid && port_group == 8'd255 ? (port_side ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_side <= 1'b0;
      sequence_busy <= 1'b0;
      sequence_index <= 3'd0;
      sequence_side <= 1'b0;
      factors_done <= 1'b0;
      launched <= 1'b0;
      build_start <= 1'b0;
    end else begin
      if (sequence_start) begin
        sequence_busy <= 1'b1;
        sequence_side <= build_side;
      end else if (sequence_busy && sequence_index == 3'd4) begin
        sequence_busy <= 1'b0;
        factors_done <= 1'b1;
      end
      if (sequence_step) begin
        sequence_index <= sequence_index == 3'd4 ? 3'd0 : sequence_index + 3'd1;
      end
      if (launch) begin
        build_side <= !build_side;
        launched <= 1'b1;
      end
      if (consume) begin
        factors_done <= 1'b0;
        launched <= 1'b0;
      end
      build_start <= word_valid && all_ready && word_group == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      build_tag <= build_side ? tag[1] : tag[0];
    end
  end

  // clock gates
  logic build_enable;
  logic build_clk;
  logic factor_enable;
  logic factor_clk;

  assign build_enable = reset || (advance && (launch || read_valid || port_valid || data_valid
                                              || product_valid || level_valid || word_valid));
  assign factor_enable = reset || sequence_step;

  gemv_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (build_enable),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  gemv_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // factors, one slice per cycle behind a select register
  logic [14:0] absmax_list [8];
  logic        special_list [8];

  for (genvar i = 0; i < 8; i++) begin : g_absmax
    assign absmax_list[i] = absmax[i/4][i%4];
    assign special_list[i] = special[i/4][i%4];
  end

  logic [14:0] selected_absmax;
  logic        selected_special;
  logic [1:0]  selected_slice;

  always_ff @(posedge factor_clk) begin
    selected_absmax <= absmax_list[{sequence_slice_side, sequence_index[1:0]}];
    selected_special <= special_list[{sequence_slice_side, sequence_index[1:0]}];
    selected_slice <= sequence_index[1:0];
  end

  logic [22:0] next_fraction;
  logic [8:0]  next_shift;
  logic        next_zero;
  logic [31:0] next_dequantize;

  gemv_front_factor u_factor (
    .absmax            (selected_absmax),
    .special           (selected_special),
    .quantize_fraction (next_fraction),
    .quantize_shift    (next_shift),
    .quantize_zero     (next_zero),
    .dequantize        (next_dequantize)
  );

  logic [22:0] pending_fraction [4];
  logic [8:0]  pending_shift [4];
  logic        pending_zero [4];
  logic [31:0] pending_dequantize [4];

  always_ff @(posedge factor_clk) begin
    if (sequence_busy) begin
      pending_fraction[selected_slice] <= next_fraction;
      pending_shift[selected_slice] <= next_shift;
      pending_zero[selected_slice] <= next_zero;
      pending_dequantize[selected_slice] <= next_dequantize;
    end
  end

  // the build pipeline registers take their enable from u_build_gate
  always_ff @(posedge build_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      level_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (launch) begin
        read_valid <= 1'b1;
      end else if (read_group == 8'd255) begin
        read_valid <= 1'b0;
      end
      port_valid <= read_valid;
      data_valid <= port_valid;
      product_valid <= data_valid;
      level_valid <= product_valid;
      word_valid <= level_valid;
    end
  end

  logic [255:0] group_data;

  always_ff @(posedge build_clk) begin
    if (launch) begin
      read_group <= 8'd0;
      read_group_side <= build_side;
    end else begin
      read_group <= read_group + 8'd1;
    end
    port_group <= read_group;
    port_side <= read_group_side;
    data_group <= port_group;
    group_data <= port_side ? read_data[1] : read_data[0];
    product_group <= data_group;
    level_group <= product_group;
    word_group <= level_group;
  end

  // sram read
  // The read data is valid for one cycle only, so in a held cycle the read of
  // the group on the port is issued again instead of keeping a copy of it.
  assign read_enable = advance ? read_valid : port_valid;
  assign read_side = advance ? read_group_side : port_side;
  assign read_address = advance ? read_group : port_group;

  // lanes and tables
  logic [15:0][7:0] level;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [23:0] active_factor;
    logic [25:0] active_triple;
    logic [4:0]  active_zeros;
    logic [8:0]  active_shift;
    logic        active_zero;
    logic [97:0] word;

    // factors in use, with 3 x factor for the radix-4 product
    always_ff @(posedge build_clk) begin
      if (port_valid && port_group == 8'd0) begin
        active_factor <= {1'b1, pending_fraction[s]};
        active_triple <= {2'b01, pending_fraction[s]} + {1'b1, pending_fraction[s], 1'b0};
        active_zeros <= trailing_zeros({1'b1, pending_fraction[s]});
        active_shift <= pending_shift[s];
        active_zero <= pending_zero[s];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane
      gemv_front_lane u_lane (
        .clk           (build_clk),
        .activation    (group_data[64*s+16*i +: 16]),
        .factor        (active_factor),
        .factor_triple (active_triple),
        .factor_zeros  (active_zeros),
        .shift_base    (active_shift),
        .zero          (active_zero),
        .level         (level[4*s+i])
      );
    end

    gemv_front_table u_table (
      .level (level[4*s +: 4]),
      .word  (word)
    );

    always_ff @(posedge build_clk) begin
      tb_data[98*s +: 98] <= word;
      if (level_valid && level_group == 8'd0) begin
        tb_factor[32*s +: 32] <= pending_dequantize[s];
      end
    end
  end

  assign tb_valid = {4{word_valid}};
  assign tb_address = {4{word_group}};

endmodule
