module gemv_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  function automatic int rows_after(int levels);
    int rows = 24;
    for (int i = 0; i < levels; i++) begin
      rows = rows / 3 * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_depth();

  // operand classes, subnormals count as zero
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hff;
  assign b_special = b[30:23] == 8'hff;
  assign nan = (a_special & |a[22:0]) | (b_special & |b[22:0]) | (a_special & b_zero) | (b_special & a_zero);

  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign significand_a = {1'b1, a[22:0]};
  assign significand_b = {1'b1, b[22:0]};

  // partial products, then carry-save reduction of three rows into two per level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [47:0] rows [24];

    if (level == 0) begin : g_products
      for (genvar i = 0; i < 24; i++) begin : g_row
        assign rows[i] = significand_b[i] ? 48'(significand_a) << i : 48'd0;
      end
    end else begin : g_reduce
      localparam int ROWS = rows_after(level - 1);
      localparam int GROUPS = ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_csa
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;
        logic [46:0] majority;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[level-1].rows[r];
      end

      for (genvar r = ROWS - GROUPS; r < 24; r++) begin : g_unused
        assign rows[r] = 48'd0;
      end
    end
  end

  // stage 1
  logic              sign_1;
  logic              nan_1;
  logic              infinity_1;
  logic              zero_1;
  logic signed [9:0] exponent_1;
  logic [47:0]       sum_1;
  logic [47:0]       carry_1;

  always_ff @(posedge clk) begin
    sign_1 <= a[31] ^ b[31];
    nan_1 <= nan;
    infinity_1 <= a_special | b_special;
    zero_1 <= a_zero | b_zero;
    exponent_1 <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    sum_1 <= g_level[LEVELS].rows[0];
    carry_1 <= g_level[LEVELS].rows[1];
  end

  // stage 2: final add and normalize
  logic [47:0] full;

  assign full = sum_1 + carry_1;

  logic              sign_2;
  logic              nan_2;
  logic              infinity_2;
  logic              zero_2;
  logic signed [9:0] exponent_2;
  logic [22:0]       fraction_2;
  logic              guard_2;
  logic              sticky_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    zero_2 <= zero_1;
    exponent_2 <= exponent_1 + $signed({9'd0, full[47]});
    fraction_2 <= full[47] ? full[46:24] : full[45:23];
    guard_2 <= full[47] ? full[23] : full[22];
    sticky_2 <= full[47] ? |full[22:0] : |full[21:0];
  end

  // stage 3: round and specials
  logic [31:0] rounded;

  gemv_fp32_round u_round (
    .sign     (sign_2),
    .exponent (exponent_2),
    .fraction (fraction_2),
    .guard    (guard_2),
    .sticky   (sticky_2),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    if (nan_2) begin
      product <= 32'h7fc00000;
    end else if (infinity_2) begin
      product <= {sign_2, 8'hff, 23'd0};
    end else if (zero_2) begin
      product <= {sign_2, 31'd0};
    end else begin
      product <= rounded;
    end
  end

endmodule
