module gemv_slice_row (
  input  logic        clk,
  input  logic [43:0] entries,
  input  logic [9:0]  group_sum,
  input  logic        valid,
  input  logic        block_start,
  output logic [18:0] block_sum
);

  // bit-plane combine
  // The five terms go through three carry-save levels and one carry-propagate
  // add. Both negations are folded in as inversions plus 2, set in a bit that
  // the shift of plane 2 leaves clear.
  logic [13:0] plane [4];
  logic [13:0] term [5];
  logic [13:0] sum0;
  logic [13:0] sum1;
  logic [13:0] sum2;
  logic [13:0] carry0;
  logic [13:0] carry1;
  logic [13:0] carry2;
  logic [13:0] total;
  logic [12:0] dot;

  for (genvar p = 0; p < 4; p++) begin : g_plane
    assign plane[p] = {{3{entries[11*p+10]}}, entries[11*p +: 11]};
  end

  assign term[0] = plane[0];
  assign term[1] = plane[1] << 1;
  assign term[2] = (plane[2] << 2) | 14'd2;
  assign term[3] = ~(plane[3] << 3);
  assign term[4] = ~{{4{group_sum[9]}}, group_sum};

  assign sum0 = term[0] ^ term[1] ^ term[2];
  assign carry0 = {(term[0][12:0] & term[1][12:0]) | (term[0][12:0] & term[2][12:0]) | (term[1][12:0] & term[2][12:0]), 1'b0};
  assign sum1 = sum0 ^ carry0 ^ term[3];
  assign carry1 = {(sum0[12:0] & carry0[12:0]) | (sum0[12:0] & term[3][12:0]) | (carry0[12:0] & term[3][12:0]), 1'b0};
  assign sum2 = sum1 ^ carry1 ^ term[4];
  assign carry2 = {(sum1[12:0] & carry1[12:0]) | (sum1[12:0] & term[4][12:0]) | (carry1[12:0] & term[4][12:0]), 1'b0};
  assign total = sum2 + carry2;

  // total is always even
  always_ff @(posedge clk) begin
    dot <= 13'(total >> 1);
  end

  // block accumulator
  logic [18:0] dot_wide;

  assign dot_wide = {{6{dot[12]}}, dot};

  always_ff @(posedge clk) begin
    if (valid) begin
      block_sum <= block_start ? dot_wide : block_sum + dot_wide;
    end
  end

endmodule
