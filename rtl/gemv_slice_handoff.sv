module gemv_slice_handoff #(
  parameter int GRANT_LEAD = 12
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       w_valid,
  input  logic       w_last,
  input  logic       tb_valid,
  input  logic [7:0] tb_address,
  output logic       tb_ready,
  output logic [1:0] build_grant,
  output logic       write_accept,
  output logic       write_side,
  output logic [1:0] factor_load,
  output logic [7:0] beat_group,
  output logic       beat_side
);

  logic [7:0] group;
  logic       read_side;
  logic       build_side;
  logic       building;
  logic [1:0] busy;

  // port beat
  logic last_read;
  logic grant_window;

  assign last_read = w_valid && w_last && group == 8'd255;
  assign grant_window = w_valid && w_last && group >= 8'(256 - GRANT_LEAD);

  // table word
  logic accept;
  logic accept_first;
  logic accept_last;

  assign accept = tb_valid && tb_ready;
  assign accept_first = accept && tb_address == 8'd0;
  assign accept_last = accept && tb_address == 8'd255;

  // next state
  logic [1:0] busy_next;
  logic       build_side_next;
  logic       building_next;
  logic [1:0] grant_next;

  // The last read of a side clears its busy bit while the beat is still on
  // the ports, one cycle ahead of the read itself. This lets tb_ready rise in
  // the cycle of the last read, so the next write follows it directly.
  for (genvar s = 0; s < 2; s++) begin : g_side
    assign busy_next[s] = (busy[s] && !(last_read && read_side == 1'(s))) || (accept_last && build_side == 1'(s));
    assign grant_next[s] = (!busy_next[s] && !(building_next && build_side_next == 1'(s))) || (grant_window && busy[s] && read_side == 1'(s));
  end

  assign build_side_next = build_side ^ accept_last;
  assign building_next = (building || accept_first) && !accept_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      group <= 8'd0;
      read_side <= 1'b0;
      build_side <= 1'b0;
      building <= 1'b0;
      busy <= 2'b00;
      tb_ready <= 1'b0;
      build_grant <= 2'b00;
    end
    else begin
      if (w_valid) begin
        group <= group + 8'd1;
      end
      if (last_read) begin
        read_side <= !read_side;
      end
      build_side <= build_side_next;
      building <= building_next;
      busy <= busy_next;
      tb_ready <= !busy_next[build_side_next];
      build_grant <= grant_next;
    end
  end

  assign write_accept = accept;
  assign write_side = build_side;
  assign factor_load[0] = accept_last && !build_side;
  assign factor_load[1] = accept_last && build_side;
  assign beat_group = group;
  assign beat_side = read_side;

endmodule
