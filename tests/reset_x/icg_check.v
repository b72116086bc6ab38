// kit clock gate, with a check of its enable in reset
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;
  reg reported;
  reg checked;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      latched = ENA | SE;
  end

  // An unknown enable passes no edge, since a 0-to-x edge would reset the flops behind it in simulation only.
  assign GCLK = CLK & (latched === 1'b1);

  initial begin
    reported = 1'b0;
    checked = 1'b0;
    reset_x_tb.gates = reset_x_tb.gates + 1;
  end

  always @(posedge CLK) begin
    if (reset_x_tb.check_gates && !checked) begin
      checked = 1'b1;
      reset_x_tb.gates_checked = reset_x_tb.gates_checked + 1;
    end
    if (reset_x_tb.check_gates && ENA !== 1'b0 && ENA !== 1'b1 && !reported) begin
      reported = 1'b1;
      reset_x_tb.gates_unknown = reset_x_tb.gates_unknown + 1;
      $display("unknown enable in reset: %m");
    end
  end

endmodule
