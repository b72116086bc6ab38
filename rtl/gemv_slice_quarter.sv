module gemv_slice_quarter #(
  parameter int ROW_COUNT = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    table_valid,
  input  logic [97:0]             table_word,
  input  logic                    weight_valid,
  input  logic [16*ROW_COUNT-1:0] weights,
  output logic [44*ROW_COUNT-1:0] entries,
  output logic [10*ROW_COUNT-1:0] group_sums
);

  // clock gates
  logic table_clk;
  logic entry_clk;

  gemv_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  gemv_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (weight_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // table word copy
  // Every quarter keeps its own copy beside its selects, so synthesis must
  // not merge the four copies into one register.
  (* keep *) logic [97:0] table_copy;

  always_ff @(posedge table_clk) begin
    table_copy <= table_word;
  end

  logic [10:0] table_entry [8];

  for (genvar k = 0; k < 8; k++) begin : g_entry
    assign table_entry[k] = table_copy[11*k +: 11];
  end

  // selects
  for (genvar row = 0; row < ROW_COUNT; row++) begin : g_row
    for (genvar plane = 0; plane < 4; plane++) begin : g_plane
      logic [3:0]  nibble;
      logic [2:0]  index;
      logic [7:0]  pick;
      logic [10:0] selected;
      logic [10:0] entry;

      assign nibble = weights[16*row + 4*plane +: 4];
      assign index = nibble[2:0] ^ {3{!nibble[3]}};

      // one-hot and-or select, far smaller than a mux tree here
      always_comb begin
        selected = '0;
        for (int k = 0; k < 8; k++) begin
          pick[k] = index == 3'(k);
          selected = selected | (table_entry[k] & {11{pick[k]}});
        end
      end

      always_ff @(posedge entry_clk) begin
        entry <= nibble[3] ? selected : -selected;
      end

      assign entries[44*row + 11*plane +: 11] = entry;
    end
  end

  // group sum
  logic [9:0] group_sum;

  always_ff @(posedge entry_clk) begin
    group_sum <= table_copy[97:88];
  end

  assign group_sums = {ROW_COUNT{group_sum}};

endmodule
