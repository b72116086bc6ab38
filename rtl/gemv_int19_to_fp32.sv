module gemv_int19_to_fp32 (
  input  logic [18:0] value,
  output logic [31:0] result
);

  logic [18:0] magnitude;
  logic [4:0]  count;
  logic [17:0] fraction;

  assign magnitude = value[18] ? 19'd0 - value : value;

  // the appended one bounds the count at 19 for zero
  gemv_fp32_lzc #(
    .WIDTH_LOG2 (5)
  ) u_lzc (
    .value ({magnitude, 1'b1, 12'd0}),
    .count (count)
  );

  assign fraction = 18'(magnitude << count);
  assign result = value == 19'd0 ? 32'd0 : {value[18], 8'd145 - {3'd0, count}, fraction, 5'd0};

endmodule
