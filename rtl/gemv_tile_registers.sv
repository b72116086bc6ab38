module gemv_tile_registers #(
  parameter int ROWS = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [3:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        result_taken,
  input  logic        vector_loaded,
  input  logic        act_dropped,
  input  logic        pair_dropped,
  input  logic        results_waiting,
  input  logic [1:0]  pending_builds
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] SCRATCH = 4'h1;
  localparam logic [3:0] RESULT_COUNT = 4'h2;
  localparam logic [3:0] VECTOR_COUNT = 4'h3;
  localparam logic [3:0] ACT_DROP_COUNT = 4'h4;
  localparam logic [3:0] PAIR_DROP_COUNT = 4'h5;
  localparam logic [3:0] STATUS = 4'h6;

  localparam logic [31:0] ID_VALUE = {16'h4147, 8'h00, 8'(ROWS)};

  logic        write;
  logic [31:0] scratch;
  logic [31:0] result_count;
  logic [31:0] vector_count;
  logic [31:0] act_drop_count;
  logic [31:0] pair_drop_count;

  assign write = access && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end
    else if (write && access_address == SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  // event counters, a write clears
  gemv_tile_counter u_result_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (result_taken),
    .clear     (write && access_address == RESULT_COUNT),
    .count     (result_count)
  );

  gemv_tile_counter u_vector_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (vector_loaded),
    .clear     (write && access_address == VECTOR_COUNT),
    .count     (vector_count)
  );

  gemv_tile_counter u_act_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (act_dropped),
    .clear     (write && access_address == ACT_DROP_COUNT),
    .count     (act_drop_count)
  );

  gemv_tile_counter u_pair_drop_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (pair_dropped),
    .clear     (write && access_address == PAIR_DROP_COUNT),
    .count     (pair_drop_count)
  );

  // read data
  always_comb begin
    case (access_address)
      ID:              access_rdata = ID_VALUE;
      SCRATCH:         access_rdata = scratch;
      RESULT_COUNT:    access_rdata = result_count;
      VECTOR_COUNT:    access_rdata = vector_count;
      ACT_DROP_COUNT:  access_rdata = act_drop_count;
      PAIR_DROP_COUNT: access_rdata = pair_drop_count;
      STATUS:          access_rdata = {29'd0, pending_builds, results_waiting};
      default:         access_rdata = 32'd0;
    endcase
  end

endmodule
