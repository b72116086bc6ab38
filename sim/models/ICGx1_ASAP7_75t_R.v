// simulation model for the project's own benches
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule
