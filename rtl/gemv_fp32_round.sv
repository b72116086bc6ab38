module gemv_fp32_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,
  input  logic [22:0]       fraction,
  input  logic              guard,
  input  logic              sticky,
  output logic [31:0]       result
);

  logic        increment;
  logic        carry;
  logic [22:0] rounded;
  logic [7:0]  exponent_next;
  logic [7:0]  exponent_field;
  logic        overflow;
  logic        underflow;

  // round to nearest even, the hidden bit is one so a carry means 2.0
  assign increment = guard & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + 24'(increment);

  // range checks for both carry outcomes, selected late
  assign exponent_next = exponent[7:0] + 8'd1;
  assign exponent_field = carry ? exponent_next : exponent[7:0];
  assign overflow = carry ? exponent > 10'sd253 : exponent > 10'sd254;
  assign underflow = carry ? exponent < 10'sd0 : exponent < 10'sd1;

  always_comb begin
    if (overflow) begin
      result = {sign, 8'hff, 23'd0};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, exponent_field, rounded};
    end
  end

endmodule
