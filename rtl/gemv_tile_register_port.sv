module gemv_tile_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_settled,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        req_q;
  logic        held_write;
  logic [3:0]  held_address;
  logic [31:0] held_wdata;
  logic        sync_ack;
  logic        ack_armed;
  logic        ack_rise;
  logic        sync_req;
  logic        ack_clk;
  logic [31:0] rdata_clk;

  // reg_clk side
  // address and data are held from the edge that registers the request until it is released
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end
    else begin
      req_q <= reg_req && reg_settled;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!req_q) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  gemv_sync u_ack_sync (
    .clk (reg_clk),
    .d   (ack_clk),
    .q   (sync_ack)
  );

  // after a reg_clk reset alone the clk side can still hold the acknowledge of a withdrawn request,
  // which therefore counts only after it has been seen low and only while a request is up
  assign ack_rise = ack_armed && sync_ack && req_q && !reg_ack;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_armed <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      ack_armed <= ack_armed || !sync_ack;
      reg_ack <= ack_rise || (reg_ack && sync_ack);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_rise) begin
      reg_rdata <= rdata_clk;
    end
  end

  // clk side
  gemv_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (sync_req)
  );

  assign access = rst_n && sync_req && !ack_clk;
  assign access_write = held_write;
  assign access_address = held_address;
  assign access_wdata = held_wdata;

  // a request taken before a clk reset still completes, one not yet taken waits for its end
  always_ff @(posedge clk) begin
    if (!sync_req) begin
      ack_clk <= 1'b0;
      rdata_clk <= 32'd0;
    end
    else if (access) begin
      ack_clk <= 1'b1;
      rdata_clk <= access_rdata;
    end
  end

endmodule
