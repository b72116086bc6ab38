`timescale 1ns/1ps

module reset_x_tb #(
  parameter int ROWS = 16
);

  localparam real CLK_HALF = 0.4545;
  localparam real REG_CLK_HALF = 2.0;
  localparam int RESET_CYCLES = 96;
  localparam int GATE_CHECK_FROM = 32;
  localparam int IDLE_CYCLES = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  // stream and register inputs: unknown in reset, idle after it
  logic                 w_valid;
  logic                 w_first;
  logic                 w_last;
  logic [7:0]           w_tag;
  logic [64*ROWS-1:0]   w_data;
  logic [2*ROWS-1:0]    w_scale;
  logic                 act_valid;
  logic                 act_first;
  logic [7:0]           act_tag;
  logic [255:0]         act_data;
  logic                 fwd_ready;
  logic                 res_ready;
  logic                 reg_req;
  logic                 reg_write;
  logic [3:0]           reg_addr;
  logic [31:0]          reg_wdata;

  logic                 w_ready;
  logic                 act_ready;
  logic                 fwd_valid;
  logic                 fwd_first;
  logic [7:0]           fwd_tag;
  logic [255:0]         fwd_data;
  logic                 res_valid;
  logic [63:0]          res_data;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic [11:0]          scan_out;

  gemv_tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (12'd0),
    .scan_out  (scan_out),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .w_first   (w_first),
    .w_last    (w_last),
    .w_tag     (w_tag),
    .w_data    (w_data),
    .w_scale   (w_scale),
    .act_valid (act_valid),
    .act_ready (act_ready),
    .act_first (act_first),
    .act_tag   (act_tag),
    .act_data  (act_data),
    .fwd_valid (fwd_valid),
    .fwd_ready (fwd_ready),
    .fwd_first (fwd_first),
    .fwd_tag   (fwd_tag),
    .fwd_data  (fwd_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // the checking clock gate model reads these
  logic check_gates = 1'b0;
  int   gates = 0;
  int   gates_checked = 0;
  int   gates_unknown = 0;

  // control outputs: bit 0 w_ready, 1 act_ready, 2 fwd_valid, 3 res_valid, 4 reg_ack
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"w_ready", "act_ready", "fwd_valid", "res_valid", "reg_ack"};
  logic  check_reset = 1'b0;
  logic  check_after = 1'b0;
  int    high_in_reset [OUTPUTS];
  int    unknown_after [OUTPUTS];
  int    samples_in_reset [OUTPUTS];
  int    samples_after [OUTPUTS];

  function automatic logic [OUTPUTS-1:0] outputs_now();
    return {reg_ack, res_valid, fwd_valid, act_ready, w_ready};
  endfunction

  task automatic sample(input int first, input int last);
    logic [OUTPUTS-1:0] value;
    value = outputs_now();
    for (int i = first; i <= last; i++) begin
      if (check_reset) begin
        samples_in_reset[i]++;
        if (value[i] !== 1'b0) begin
          high_in_reset[i]++;
        end
      end
      if (check_after) begin
        samples_after[i]++;
        if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
          unknown_after[i]++;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    sample(0, 3);
  end

  always @(negedge reg_clk) begin
    sample(4, 4);
  end

  task automatic drive_unknown();
    {w_valid, w_first, w_last, w_tag, w_data, w_scale} = 'x;
    {act_valid, act_first, act_tag, act_data, fwd_ready, res_ready} = 'x;
    {reg_req, reg_write, reg_addr, reg_wdata} = 'x;
  endtask

  task automatic drive_idle();
    w_valid = 1'b0;
    act_valid = 1'b0;
    fwd_ready = 1'b1;
    res_ready = 1'b1;
    reg_req = 1'b0;
  endtask

  initial begin
    int passed;
    int failed;

    for (int i = 0; i < OUTPUTS; i++) begin
      high_in_reset[i] = 0;
      unknown_after[i] = 0;
      samples_in_reset[i] = 0;
      samples_after[i] = 0;
    end
    drive_unknown();

    // both resets from an unknown start, checked once past the synchronizers
    repeat (GATE_CHECK_FROM) @(posedge clk);
    check_gates = 1'b1;
    check_reset = 1'b1;
    repeat (RESET_CYCLES - GATE_CHECK_FROM) @(posedge clk);
    check_gates = 1'b0;
    check_reset = 1'b0;

    // idle inputs take effect before the resets are released
    @(negedge clk);
    drive_idle();
    @(posedge reg_clk);
    #0.1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // outputs must stay known once the resets have passed the synchronizers
    repeat (8) @(posedge reg_clk);
    check_after = 1'b1;
    repeat (IDLE_CYCLES) @(posedge reg_clk);
    check_after = 1'b0;

    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples_in_reset[i] > 0 && high_in_reset[i] == 0) begin
        passed++;
        $display("pass  %s low in reset (%0d samples)", names[i], samples_in_reset[i]);
      end
      else begin
        failed++;
        $display("FAIL  %s not low in reset in %0d of %0d samples", names[i], high_in_reset[i], samples_in_reset[i]);
      end
      if (samples_after[i] > 0 && unknown_after[i] == 0) begin
        passed++;
        $display("pass  %s known after reset (%0d samples)", names[i], samples_after[i]);
      end
      else begin
        failed++;
        $display("FAIL  %s unknown after reset in %0d of %0d samples", names[i], unknown_after[i], samples_after[i]);
      end
    end
    if (gates > 0 && gates_checked == gates && gates_unknown == 0) begin
      passed++;
      $display("pass  %0d clock gate enables known in reset", gates);
    end
    else begin
      failed++;
      $display("FAIL  clock gate enables in reset: %0d gates, %0d clocked, %0d unknown", gates, gates_checked, gates_unknown);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
