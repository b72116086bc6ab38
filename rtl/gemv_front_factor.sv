module gemv_front_factor (
  input  logic [14:0] absmax,
  input  logic        special,
  output logic [22:0] quantize_fraction,
  output logic [8:0]  quantize_shift,
  output logic        quantize_zero,
  output logic [31:0] dequantize
);

  logic [31:0] quantize_base;
  logic [31:0] dequantize_base;

  gemv_front_factor_rom u_rom (
    .mantissa   (absmax[6:0]),
    .quantize   (quantize_base),
    .dequantize (dequantize_base)
  );

  logic unused_base;

  assign unused_base = ^{quantize_base[31:24], dequantize_base[31:24]};

  logic [7:0] exponent;
  logic       tiny;
  logic [7:0] dequantize_exponent;

  assign exponent = absmax[14:7];
  assign tiny = exponent < 8'd8;

  // table exponents are 132 or 133 (quantize) and 120 or 121 (dequantize), told apart by bit 23
  assign quantize_fraction = quantize_base[22:0];
  assign quantize_shift = quantize_base[23] ? {1'b0, exponent} : {1'b0, exponent} + 9'd1;
  assign quantize_zero = special || tiny;

  assign dequantize_exponent = dequantize_base[23] ? exponent - 8'd6 : exponent - 8'd7;

  always_comb begin
    if (special) begin
      dequantize = 32'h7fc00000;
    end else if (tiny) begin
      dequantize = 32'h00000000;
    end else begin
      dequantize = {1'b0, dequantize_exponent, dequantize_base[22:0]};
    end
  end

endmodule
