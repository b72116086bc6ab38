module gemv_tile_weight_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  // Every stage keeps its own valid register, which synthesis would otherwise
  // share among the strips, whose stages have equal inputs, so that one flop
  // would drive the clock gates of all four strips across the tile.
  (* keep *) logic valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end
    else begin
      valid <= in_valid;
    end
  end

  assign out_valid = valid;

  // bubbles leave the data registers as they are
  gemv_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
