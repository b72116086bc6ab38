module gemv_front_lane (
  input  logic        clk,
  input  logic [15:0] activation,
  input  logic [23:0] factor,
  input  logic [25:0] factor_triple,
  input  logic [4:0]  factor_zeros,
  input  logic [8:0]  shift_base,
  input  logic        zero,
  output logic [7:0]  level
);

  function automatic logic [25:0] multiple(input logic [1:0] digit, input logic [23:0] value, input logic [25:0] triple);
    case (digit)
      2'd0: return 26'd0;
      2'd1: return {2'b00, value};
      2'd2: return {1'b0, value, 1'b0};
      default: return triple;
    endcase
  endfunction

  // top nine bits of a + b, from the carry out of the low 23 bits and a prefix tree above them
  function automatic logic [8:0] prefix_sum_high(input logic [31:0] a, input logic [31:0] b);
    logic [22:0] low_g;
    logic [22:0] low_p;
    logic [7:0]  high_g;
    logic [7:0]  high_p;
    logic [8:0]  carry;
    low_g = a[22:0] & b[22:0];
    low_p = a[22:0] | b[22:0];
    for (int width = 1; width < 23; width = width * 2) begin
      for (int i = 0; i + width < 23; i = i + 2 * width) begin
        low_g[i] = low_g[i+width] || (low_p[i+width] && low_g[i]);
        low_p[i] = low_p[i+width] && low_p[i];
      end
    end
    high_g = a[30:23] & b[30:23];
    high_p = a[30:23] | b[30:23];
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      for (int i = 7; i >= distance; i--) begin
        high_g[i] = high_g[i] || (high_p[i] && high_g[i-distance]);
        high_p[i] = high_p[i] && high_p[i-distance];
      end
    end
    carry = {high_g | (high_p & {8{low_g[0]}}), low_g[0]};
    return a[31:23] ^ b[31:23] ^ carry;
  endfunction

  // exact product, radix 4 on the activation significand
  logic [6:0]  mantissa;
  logic [31:0] row0;
  logic [31:0] row1;
  logic [31:0] row2;
  logic [31:0] row3;
  logic [31:0] sum1;
  logic [31:0] carry1;
  logic [31:0] sum2;
  logic [31:0] carry2;
  logic [8:0]  product_top;

  assign mantissa = activation[6:0];

  // the hidden bit adds 2 to the top digit
  assign row0 = {6'd0, multiple(mantissa[1:0], factor, factor_triple)};
  assign row1 = {4'd0, multiple(mantissa[3:2], factor, factor_triple), 2'd0};
  assign row2 = {2'd0, multiple(mantissa[5:4], factor, factor_triple), 4'd0};
  assign row3 = {multiple({1'b1, mantissa[6]}, factor, factor_triple), 6'd0};

  assign sum1 = row0 ^ row1 ^ row2;
  assign carry1 = {(row0[30:0] & row1[30:0]) | (row0[30:0] & row2[30:0]) | (row1[30:0] & row2[30:0]), 1'b0};
  assign sum2 = sum1 ^ carry1 ^ row3;
  assign carry2 = {(sum1[30:0] & carry1[30:0]) | (sum1[30:0] & row3[30:0]) | (carry1[30:0] & row3[30:0]), 1'b0};
  assign product_top = prefix_sum_high(sum2, carry2);

  // the low 23 product bits are zero exactly when the trailing zeros of both factors reach 23
  logic [2:0] mantissa_zeros;
  logic [5:0] product_zeros;
  logic [8:0] shift;

  always_comb begin
    mantissa_zeros = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (mantissa[i]) begin
        mantissa_zeros = 3'(i);
      end
    end
  end

  assign product_zeros = {3'd0, mantissa_zeros} + {1'b0, factor_zeros};
  assign shift = shift_base - {1'b0, activation[14:7]};

  logic [8:0] product_high;
  logic       product_sticky;
  logic [3:0] product_shift;
  logic       product_zero;
  logic       product_sign;

  always_ff @(posedge clk) begin
    product_high <= product_top;
    product_sticky <= {3'd0, product_zeros} < 9'd23 + shift;
    product_shift <= shift[3:0];
    product_zero <= zero || activation[14:7] == 8'd0 || shift > 9'd8;
    product_sign <= activation[15];
  end

  // round half even, clamp, sign
  logic [8:0]  aligned;
  logic [7:0]  whole;
  logic        round;
  logic        increment;
  logic        saturate;
  logic [7:0]  signed_level;

  assign aligned = product_high >> product_shift;
  assign whole = aligned[8:1];
  assign round = aligned[0];
  assign increment = round && (product_sticky || whole[0]);
  assign saturate = whole[7] || (whole[6:0] == 7'h7f && increment);

  // negation folded into the rounding increment: -(w + i) = ~w + (1 - i)
  assign signed_level = (whole ^ {8{product_sign}}) + {7'd0, product_sign ^ increment};

  always_ff @(posedge clk) begin
    if (product_zero) begin
      level <= 8'd0;
    end else if (saturate) begin
      level <= product_sign ? 8'h81 : 8'h7f;
    end else begin
      level <= signed_level;
    end
  end

endmodule
