module gemv_tile_skid #(
  parameter int WIDTH = 8,
  parameter int GROUPS = 1,
  parameter int GROUP_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             out_load,
  output logic             spare_full,
  output logic [WIDTH-1:0] spare_out
);

  // main register drives the output, the spare register takes the beat that arrives while main is stalled
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             spare_load;
  logic             spare_next;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign main_load = pop || !out_valid;
  assign spare_load = !spare_valid && out_valid && !pop;
  assign spare_next = (spare_load && push) || (spare_valid && !pop);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      out_valid <= spare_valid || push || (out_valid && !pop);
      spare_valid <= spare_next;
      in_ready <= !spare_next;
    end
  end

  // what out_data takes at the next edge, for decisions taken a cycle ahead
  // out_data loads spare_out when spare_full, else in_data, and holds otherwise
  assign out_load = main_load || !rst_n;
  assign spare_full = spare_valid;
  assign spare_out = spare_data;

  // data registers
  // Each group of GROUP_WIDTH bits has a gate pair of its own, the last group
  // taking the remainder, so that a wide beat whose fields fan out over the
  // tile is gated in banks that each stay near their own fields.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP_WIDTH;
    localparam int HIGH = (g == GROUPS - 1) ? WIDTH : (g + 1) * GROUP_WIDTH;

    logic main_clk;
    logic spare_clk;

    gemv_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (main_clk)
    );

    gemv_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data[HIGH-1:LOW] <= spare_valid ? spare_data[HIGH-1:LOW] : in_data[HIGH-1:LOW];
    end

    always_ff @(posedge spare_clk) begin
      spare_data[HIGH-1:LOW] <= in_data[HIGH-1:LOW];
    end
  end

endmodule
