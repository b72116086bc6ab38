module gemv_tile_reset #(
  parameter int PARTITIONS = 5,
  parameter int REGIONS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  scan_mode,
  output logic                  core_rst_n,
  output logic [PARTITIONS-1:0] partition_rst_n,
  output logic [REGIONS-1:0]    region_rst_n,
  output logic                  register_rst_n,
  output logic                  register_settled
);

  logic                  core_sync_n;
  logic                  register_sync_n;
  logic                  core_q;
  logic [PARTITIONS-1:0] partition_q;
  logic [REGIONS-1:0]    region_q;
  logic                  register_q;

  // clk domain
  gemv_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // one register for the tile and one for every partition, so all leave reset in the same cycle
  // keep stops synthesis from merging the copies, which have the same input
  (* keep *) always_ff @(posedge clk) begin
    core_q <= core_sync_n;
  end

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_partition
    (* keep *) always_ff @(posedge clk) begin
      partition_q[i] <= core_sync_n;
    end
  end

  // Regions of the top whose clock-gate enables take the reset get copies of
  // their own, placed among their gates, since one register for the whole
  // tile left those enables up to 118.7 ps short at SS (signoff_07).
  for (genvar i = 0; i < REGIONS; i++) begin : g_region
    (* keep *) always_ff @(posedge clk) begin
      region_q[i] <= core_sync_n;
    end
  end

  // reg_clk domain
  gemv_sync u_register_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    register_q <= register_sync_n;
  end

  // scan_mode holds every reset inactive
  assign core_rst_n = core_q || scan_mode;
  assign partition_rst_n = partition_q | {PARTITIONS{scan_mode}};
  assign region_rst_n = region_q | {REGIONS{scan_mode}};
  assign register_rst_n = register_q || scan_mode;

  // requests wait while reg_rst_n passes the synchronizer and for three cycles after the reset,
  // so that an access begun just before it is acknowledged and cleared before a new one starts
  logic [2:0] settle;

  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      settle <= '0;
    end
    else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  assign register_settled = (register_sync_n && register_q && settle[2]) || scan_mode;

endmodule
