module gemv_front_factor (
  input  logic [14:0] absmax,
  input  logic        special,
  output logic [22:0] quantize_fraction,
  output logic [8:0]  quantize_shift,
  output logic        quantize_zero
);

  logic [23:0] base;

  gemv_front_factor_rom #(
    .DEQUANTIZE (1'b0)
  ) u_rom (
    .mantissa (absmax[6:0]),
    .value    (base)
  );

  logic [7:0] exponent;

  assign exponent = absmax[14:7];

  // table exponents are 132 or 133, told apart by bit 23
  assign quantize_fraction = base[22:0];
  assign quantize_shift = base[23] ? {1'b0, exponent} : {1'b0, exponent} + 9'd1;
  assign quantize_zero = special || exponent < 8'd8;

endmodule
