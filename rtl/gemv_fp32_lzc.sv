module gemv_fp32_lzc #(
  parameter int WIDTH_LOG2 = 5
) (
  input  logic [2**WIDTH_LOG2-1:0] value,
  output logic [WIDTH_LOG2-1:0]    count
);

  localparam int WIDTH = 2 ** WIDTH_LOG2;

  // heap-ordered tree, node n merges nodes 2n (low half) and 2n+1 (high half)
  logic                  nonzero     [1:2*WIDTH-1];
  logic [WIDTH_LOG2-1:0] node_count  [1:2*WIDTH-1];

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign nonzero[WIDTH+i] = value[i];
    assign node_count[WIDTH+i] = '0;
  end

  for (genvar n = 1; n < WIDTH; n++) begin : g_node
    localparam int HEIGHT_BIT = WIDTH_LOG2 - $clog2(n + 1);

    assign nonzero[n] = nonzero[2*n+1] | nonzero[2*n];
    assign node_count[n] = nonzero[2*n+1] ? node_count[2*n+1] : node_count[2*n] | WIDTH_LOG2'(1 << HEIGHT_BIT);
  end

  assign count = node_count[1];

endmodule
