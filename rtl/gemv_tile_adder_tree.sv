module gemv_tile_adder_tree (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         partial_valid,
  input  logic [127:0] partial,

  output logic         sum_valid,
  output logic [31:0]  sum
);

  localparam int ADD_LATENCY = 3;

  logic                     tree_clk;
  logic                     input_valid;
  logic [127:0]             operand;
  logic [31:0]              pair_sum [2];
  logic [2*ADD_LATENCY-1:0] valid_pipe;

  // the tree runs only while partials are in flight
  gemv_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (partial_valid || input_valid || |valid_pipe || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  // partials arrive from the far side of the tile
  always_ff @(posedge tree_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      valid_pipe <= '0;
    end
    else begin
      input_valid <= partial_valid;
      valid_pipe <= {valid_pipe[2*ADD_LATENCY-2:0], input_valid};
    end
  end

  always_ff @(posedge tree_clk) begin
    operand <= partial;
  end

  // (P0 + P1) + (P2 + P3)
  gemv_fp32_add u_add01 (
    .clk (tree_clk),
    .a   (operand[31:0]),
    .b   (operand[63:32]),
    .sum (pair_sum[0])
  );

  gemv_fp32_add u_add23 (
    .clk (tree_clk),
    .a   (operand[95:64]),
    .b   (operand[127:96]),
    .sum (pair_sum[1])
  );

  gemv_fp32_add u_add_final (
    .clk (tree_clk),
    .a   (pair_sum[0]),
    .b   (pair_sum[1]),
    .sum (sum)
  );

  assign sum_valid = valid_pipe[2*ADD_LATENCY-1];

endmodule
