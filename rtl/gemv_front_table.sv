module gemv_front_table (
  input  logic [3:0][7:0] level,
  output logic [97:0]     word
);

  logic signed [10:0] level0;
  logic signed [10:0] level1;
  logic signed [10:0] level2;
  logic signed [10:0] level3;

  assign level0 = {{3{level[0][7]}}, level[0]};
  assign level1 = {{3{level[1][7]}}, level[1]};
  assign level2 = {{3{level[2][7]}}, level[2]};
  assign level3 = {{3{level[3][7]}}, level[3]};

  // pair sums
  logic signed [10:0] high_sum;
  logic signed [10:0] high_difference;
  logic signed [10:0] low_sum;
  logic signed [10:0] low_difference;

  assign high_sum = level3 + level2;
  assign high_difference = level3 - level2;
  assign low_sum = level1 + level0;
  assign low_difference = level1 - level0;

  // entry k holds S(8 + k)
  logic signed [7:0][10:0] entry;

  assign entry[0] = high_difference - low_sum;
  assign entry[1] = high_difference - low_difference;
  assign entry[2] = high_difference + low_difference;
  assign entry[3] = high_difference + low_sum;
  assign entry[4] = high_sum - low_sum;
  assign entry[5] = high_sum - low_difference;
  assign entry[6] = high_sum + low_difference;
  assign entry[7] = high_sum + low_sum;

  assign word = {entry[7][9:0], entry};

endmodule
