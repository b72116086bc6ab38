module gemv_tile_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  // a clear in the cycle of an increment wins
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 32'd0;
    end
    else if (increment) begin
      count <= count + 32'd1;
    end
  end

endmodule
