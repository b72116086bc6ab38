module gemv_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // operand classes, subnormals count as zero
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hff;
  assign b_special = b[30:23] == 8'hff;
  assign a_nan = a_special & |a[22:0];
  assign b_nan = b_special & |b[22:0];

  // the operand with the smaller exponent is aligned, the larger magnitude is kept
  logic        exponent_less;
  logic        swap;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        big_sign;
  logic [7:0]  big_exponent;

  assign exponent_less = a[30:23] < b[30:23];
  assign swap = a[30:0] < b[30:0];
  assign difference_ab = a[30:23] - b[30:23];
  assign difference_ba = b[30:23] - a[30:23];
  assign difference = exponent_less ? difference_ba : difference_ab;
  assign shift = |difference[7:5] ? 5'd31 : difference[4:0];
  assign significand_a = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign big_sign = swap ? b[31] : a[31];
  assign big_exponent = swap ? b[30:23] : a[30:23];

  // align with guard, round and sticky
  // equal exponents need no shift, so the magnitude order is applied after the shifter
  logic [54:0] shifted;
  logic [26:0] aligned;
  logic        subtract;

  assign shifted = {exponent_less ? significand_a : significand_b, 31'd0} >> shift;
  assign aligned = swap & !exponent_less ? {significand_a, 3'd0} : {shifted[54:29], |shifted[28:0]};
  assign subtract = a[31] ^ b[31];

  // stage 1
  logic        sign_1;
  logic        zero_sign_1;
  logic        nan_1;
  logic        infinity_1;
  logic        subtract_1;
  logic [7:0]  exponent_1;
  logic [23:0] significand_1;
  logic [27:0] addend_1;

  always_ff @(posedge clk) begin
    sign_1 <= a_special ? a[31] : b_special ? b[31] : big_sign;
    zero_sign_1 <= a[31] & b[31];
    nan_1 <= a_nan | b_nan | (a_special & b_special & subtract);
    infinity_1 <= a_special | b_special;
    subtract_1 <= subtract;
    exponent_1 <= big_exponent;
    significand_1 <= swap ? significand_b : significand_a;
    addend_1 <= {1'b0, aligned} ^ {28{subtract}};
  end

  // stage 2: add and count leading zeros
  logic [27:0] total;
  logic [4:0]  count;

  assign total = {1'b0, significand_1, 3'd0} + addend_1 + 28'(subtract_1);

  // the appended one bounds the count at 28 for a zero total
  gemv_fp32_lzc #(
    .WIDTH_LOG2 (5)
  ) u_lzc (
    .value ({total, 4'b1000}),
    .count (count)
  );

  logic        sign_2;
  logic        zero_sign_2;
  logic        nan_2;
  logic        infinity_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic [4:0]  count_2;
  logic        shift_one_2;
  logic        shift_two_2;
  logic        short_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    zero_sign_2 <= zero_sign_1;
    nan_2 <= nan_1;
    infinity_2 <= infinity_1;
    exponent_2 <= exponent_1;
    total_2 <= total;
    count_2 <= count;
    shift_one_2 <= count == 5'd1;
    shift_two_2 <= count == 5'd2;
    short_2 <= count < 5'd3;
    zero_2 <= count == 5'd28;
  end

  // stage 3: round, normalize and specials
  // a left shift by two or more needs an exponent difference of at most one, which
  // leaves nothing below the guard position, so only the short shifts are rounded
  logic signed [9:0] exponent;
  logic [26:0]       window;
  logic [22:0]       normalized;
  logic [31:0]       rounded;
  logic [31:0]       exact;

  assign exponent = $signed({2'b00, exponent_2}) + 10'sd1 - $signed({5'd0, count_2});
  assign window = shift_two_2 ? {total_2[24:0], 2'b00} : shift_one_2 ? {total_2[25:0], 1'b0} : total_2[26:0];
  assign normalized = 23'(total_2 << count_2 >> 4);

  gemv_fp32_round u_round (
    .sign     (sign_2),
    .exponent (exponent),
    .fraction (window[26:4]),
    .guard    (window[3]),
    .sticky   (|window[2:0]),
    .result   (rounded)
  );

  gemv_fp32_round u_round_exact (
    .sign     (sign_2),
    .exponent (exponent),
    .fraction (normalized),
    .guard    (1'b0),
    .sticky   (1'b0),
    .result   (exact)
  );

  always_ff @(posedge clk) begin
    if (nan_2) begin
      sum <= 32'h7fc00000;
    end else if (infinity_2) begin
      sum <= {sign_2, 8'hff, 23'd0};
    end else if (zero_2) begin
      sum <= {zero_sign_2, 31'd0};
    end else if (short_2) begin
      sum <= rounded;
    end else begin
      sum <= exact;
    end
  end

endmodule
