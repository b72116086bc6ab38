module gemv_front_load (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  act_valid,
  output logic                  act_ready,
  input  logic                  act_first,
  input  logic [7:0]            act_tag,
  input  logic [255:0]          act_data,

  output logic                  fwd_valid,
  input  logic                  fwd_ready,
  output logic                  fwd_first,
  output logic [7:0]            fwd_tag,
  output logic [255:0]          fwd_data,

  output logic                  write_enable,
  output logic                  write_side,
  output logic [7:0]            write_address,
  input  logic [1:0]            write_free,

  input  logic [1:0]            factor_release,
  output logic [1:0][3:0][14:0] absmax,
  output logic [1:0][3:0]       special,
  output logic [1:0][7:0]       tag,

  output logic                  act_dropped,
  output logic                  vector_loaded
);

  typedef struct packed {
    logic         side;
    logic [7:0]   index;
    logic [7:0]   tag;
    logic         first;
    logic [255:0] data;
  } beat_t;

  function automatic logic [14:0] magnitude(input logic [14:0] value);
    return value[14:7] == 8'd0 ? 15'd0 : value;
  endfunction

  function automatic logic is_special(input logic [7:0] exponent);
    return exponent == 8'hff;
  endfunction

  // comparison tree, four levels deep
  function automatic logic at_least(input logic [14:0] a, input logic [14:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {1'b0, a & ~b};
    equal = {1'b1, ~(a ^ b)};
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        greater[i] = greater[i+width] || (equal[i+width] && greater[i]);
        equal[i] = equal[i+width] && equal[i];
      end
    end
    return greater[0] || equal[0];
  endfunction

  function automatic logic [14:0] larger(input logic [14:0] a, input logic [14:0] b);
    return at_least(a, b) ? a : b;
  endfunction

  function automatic logic [14:0] largest(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = at_least(a, b);
    a_over_c = at_least(a, c);
    b_over_c = at_least(b, c);
    if (a_over_b && a_over_c) begin
      return a;
    end
    return b_over_c ? b : c;
  endfunction

  // vector framing at acceptance
  // A beat outside a vector (after reset or after beat 255) is accepted and
  // dropped until act_first. An act_first inside a vector restarts it on the same side.
  logic       accept;
  logic       keep;
  logic       restart;
  logic       complete;
  logic [7:0] beat_index;
  logic [7:0] beat_count;
  logic       in_vector;
  logic       load_side;
  logic [1:0] held;

  logic       in_vector_next;
  logic       load_side_next;
  logic [1:0] held_next;
  logic [1:0] side_completed;

  assign accept = act_valid && act_ready;
  assign keep = accept && (act_first || in_vector);
  assign restart = accept && act_first && in_vector;
  assign beat_index = act_first ? 8'd0 : beat_count;
  assign complete = keep && beat_index == 8'd255;

  // A side is held from the acceptance of its beat 255 until its build has
  // looked up the factors. Only the tag and absmax registers wait for that.
  // The beats of the next vector may be accepted earlier and wait for their
  // write in the forward buffer.
  assign side_completed = complete ? (load_side ? 2'b10 : 2'b01) : 2'b00;
  assign in_vector_next = keep ? !complete : in_vector;
  assign load_side_next = load_side ^ complete;
  assign held_next = (held & ~factor_release) | side_completed;

  // two-entry forward buffer
  // Entry 0 drives fwd_ and the sram write. It is free once the beat has been
  // forwarded and written, in either order.
  beat_t incoming;
  beat_t entry0;
  beat_t entry1;
  logic  write_pending;
  logic  entry1_valid;
  logic  entry0_open;
  logic  entry0_fill;
  logic  entry1_valid_next;

  assign incoming = {load_side, beat_index, act_tag, act_first, act_data};
  assign write_enable = write_pending && write_free[entry0.side];
  assign entry0_open = (!fwd_valid || fwd_ready) && (!write_pending || write_enable);
  assign entry0_fill = entry0_open && (entry1_valid || keep);
  assign entry1_valid_next = entry1_valid ? !entry0_open : keep && !entry0_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      act_ready <= 1'b0;
      in_vector <= 1'b0;
      load_side <= 1'b0;
      beat_count <= 8'd0;
      held <= 2'b00;
      fwd_valid <= 1'b0;
      write_pending <= 1'b0;
      entry1_valid <= 1'b0;
      act_dropped <= 1'b0;
      vector_loaded <= 1'b0;
    end else begin
      // looks one beat ahead, since act_ready is a register
      act_ready <= !entry1_valid_next && (in_vector_next || !held_next[load_side_next]);
      in_vector <= in_vector_next;
      load_side <= load_side_next;
      held <= held_next;
      if (keep) begin
        beat_count <= beat_index + 8'd1;
      end
      if (entry0_fill) begin
        fwd_valid <= 1'b1;
        write_pending <= 1'b1;
      end else begin
        fwd_valid <= fwd_valid && !fwd_ready;
        write_pending <= write_pending && !write_enable;
      end
      entry1_valid <= entry1_valid_next;
      act_dropped <= restart;
      vector_loaded <= write_enable && entry0.index == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (entry0_open && entry1_valid) begin
      entry0 <= entry1;
    end else if (entry0_open && keep) begin
      entry0 <= incoming;
    end
    if (!entry0_open && !entry1_valid && keep) begin
      entry1 <= incoming;
    end
  end

  assign fwd_first = entry0.first;
  assign fwd_tag = entry0.tag;
  assign fwd_data = entry0.data;

  assign write_side = entry0.side;
  assign write_address = entry0.index;

  // vector tag
  logic [7:0] tag_store [2];

  always_ff @(posedge clk) begin
    if (keep && act_first) begin
      tag_store[load_side] <= act_tag;
    end
  end

  assign tag[0] = tag_store[0];
  assign tag[1] = tag_store[1];

  // absmax at acceptance, pair stage then running stage
  // The value is final two cycles after beat 255 is accepted, which is no
  // later than the cycle after its write, so the build's first read may follow
  // the write directly.
  logic pair_valid;
  logic pair_first;
  logic pair_side;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= act_first;
    pair_side <= load_side;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [14:0] pair_low;
    logic [14:0] pair_high;
    logic        pair_special;
    logic [14:0] running [2];
    logic        running_special [2];
    logic [14:0] prior;

    always_ff @(posedge clk) begin
      pair_low <= larger(magnitude(act_data[64*s +: 15]), magnitude(act_data[64*s+16 +: 15]));
      pair_high <= larger(magnitude(act_data[64*s+32 +: 15]), magnitude(act_data[64*s+48 +: 15]));
      pair_special <= is_special(act_data[64*s+7 +: 8]) || is_special(act_data[64*s+23 +: 8])
        || is_special(act_data[64*s+39 +: 8]) || is_special(act_data[64*s+55 +: 8]);
    end

    assign prior = pair_first ? 15'd0 : running[pair_side];

    always_ff @(posedge clk) begin
      if (pair_valid) begin
        running[pair_side] <= largest(prior, pair_low, pair_high);
        running_special[pair_side] <= pair_special || (!pair_first && running_special[pair_side]);
      end
    end

    assign absmax[0][s] = running[0];
    assign absmax[1][s] = running[1];
    assign special[0][s] = running_special[0];
    assign special[1][s] = running_special[1];
  end

endmodule
