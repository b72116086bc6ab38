`timescale 1ns/1ps

// ROWS must equal the design's own (package gemv_config), which the ID register reads back
module gemv_tile_tb #(
  parameter int ROWS = 12
);

  localparam int CASE_ROWS = 12;
  localparam int GROUPS = 256;
  localparam int ACT_CAPACITY = 8192;
  localparam int WEIGHT_CAPACITY = 16384;
  localparam int RESULT_CAPACITY = 4096;
  localparam int VECTOR_CAPACITY = 64;
  localparam int PLAN_CAPACITY = 96;
  localparam int HISTORY = 256;
  localparam logic [31:0] ID_VALUE = {16'h4147, 8'h00, 8'(ROWS)};

  // a counter may lag the port event that it counts by this many cycles
  localparam int COUNTER_LAG = 16;

  // A reset input acts on the tile RESET_DELAY edges after the first edge that samples it low, and the tile
  // leaves reset RESET_DELAY edges after the first edge that samples it high.
  localparam int RESET_DELAY = 3;
  localparam int RESET_SETTLE = RESET_DELAY + 1;

  // reg_ack rises at the earliest on this edge of reg_clk after the one that samples reg_req high
  localparam int ACK_EDGES = 3;

  // the clk side makes an access on this clk edge after the reg_clk edge that samples reg_req high
  localparam int ACCESS_EDGES = 3;

  // a waiting stream beat must be taken this soon after rst_n rises
  localparam int RESTART_LIMIT = 8;
  localparam int PROGRESS_LIMIT = 12000;

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] SCRATCH = 4'h1;
  localparam logic [3:0] RESULT_COUNT = 4'h2;
  localparam logic [3:0] VECTOR_COUNT = 4'h3;
  localparam logic [3:0] ACT_DROP_COUNT = 4'h4;
  localparam logic [3:0] PAIR_DROP_COUNT = 4'h5;
  localparam logic [3:0] STATUS = 4'h6;

  // clocks

  real clk_period = 0.909;
  real reg_clk_period = 4.0;
  int clk_period_ps = 909;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_period_ps = int'(clk_period * 1000.0);
    forever begin
      #((clk_period_ps - clk_period_ps / 2) / 1000.0) clk = 1'b1;
      #((clk_period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // Rising clk edge n, the one at which cycle reads n, comes at (clk_period_ps - clk_period_ps / 2) + n * clk_period_ps.
  // This returns the first edge after a time, or -1 when an edge lies within 20 ps of it, because which side of
  // the edge the time falls on is then a race.
  function automatic int clk_edge_after(realtime when);
    longint when_ps;
    longint first_ps;
    longint index;
    longint elapsed;
    when_ps = longint'(when * 1000.0);
    first_ps = clk_period_ps - clk_period_ps / 2;
    if (when_ps < first_ps)
      return 0;
    index = (when_ps - first_ps) / clk_period_ps;
    elapsed = when_ps - (first_ps + index * clk_period_ps);
    if (elapsed < 20 || clk_period_ps - elapsed < 20)
      return -1;
    return int'(index + 1);
  endfunction

  // unrelated phase to clk
  initial begin
    #1.37;
    forever begin
      #(reg_clk_period / 2.0) reg_clk = 1'b1;
      #(reg_clk_period / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // design

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  logic w_valid = 1'b0;
  wire w_ready;
  logic w_first = 1'b0;
  logic w_last = 1'b0;
  logic [7:0] w_tag = '0;
  logic [64*ROWS-1:0] w_data = '0;
  logic [2*ROWS-1:0] w_scale = '0;

  logic act_valid = 1'b0;
  wire act_ready;
  logic act_first = 1'b0;
  logic [7:0] act_tag = '0;
  logic [255:0] act_data = '0;

  wire fwd_valid;
  logic fwd_ready = 1'b1;
  wire fwd_first;
  wire [7:0] fwd_tag;
  wire [255:0] fwd_data;

  wire res_valid;
  logic res_ready = 1'b1;
  wire [63:0] res_data;

  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;

  gemv_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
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

  // resets as the tile sees them
  // Read on an edge, past[k] is the level that the edge k edges before sampled, so the tile is in reset on
  // every edge with past[RESET_DELAY] low. Both start high so that nothing is judged before the first reset acts.
  logic [RESET_SETTLE+1:1] rst_n_past = '1;
  logic [RESET_SETTLE+1:1] reg_rst_n_past = '1;
  int core_resets = 0;

  always @(posedge clk) begin
    if (!rst_n && rst_n_past[1])
      core_resets <= core_resets + 1;
    rst_n_past <= {rst_n_past[RESET_SETTLE:1], rst_n};
  end

  always @(posedge reg_clk)
    reg_rst_n_past <= {reg_rst_n_past[RESET_SETTLE:1], reg_rst_n};

  // verdict

  string test_name = "workload";
  int errors = 0;
  string first_error = "";

  // a run stops at this many errors; +test=rows raises it so that it still reads the registers at the end
  int error_limit = 50;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %s stopped after %0d errors, first: %s", test_name, error_limit, first_error);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %s, %0d errors, first: %s", test_name, errors, first_error);
    end
    $finish;
  endtask

  // case files

  logic [267:0] act_memory [ACT_CAPACITY];
  logic [1067:0] weight_memory [WEIGHT_CAPACITY];
  logic [63:0] result_memory [RESULT_CAPACITY];
  logic [31:0] length_memory [3];

  int act_total = 0;
  int weight_total = 0;
  int result_total = 0;
  int vector_total = 0;
  int vector_act_start [VECTOR_CAPACITY];
  int vector_weight_start [VECTOR_CAPACITY];
  int vector_weight_beats [VECTOR_CAPACITY];
  int vector_result_start [VECTOR_CAPACITY];
  int vector_result_count [VECTOR_CAPACITY];
  logic [7:0] vector_tag [VECTOR_CAPACITY];

  task automatic load_case(string directory, string name);
    string base;
    int weight_vectors;
    int results;
    int next;

    base = {directory, "/", name};
    length_memory[0] = '0;
    length_memory[1] = '0;
    length_memory[2] = '0;
    $readmemh({base, ".len.hex"}, length_memory);
    act_total = int'(length_memory[0]);
    weight_total = int'(length_memory[1]);
    result_total = int'(length_memory[2]);
    if (act_total == 0 || weight_total == 0 || result_total == 0 || act_total > ACT_CAPACITY
        || weight_total > WEIGHT_CAPACITY || result_total > RESULT_CAPACITY) begin
      fail($sformatf("case %s: lengths %0d, %0d, %0d are empty or too long", base, act_total, weight_total, result_total));
      finish_run();
    end
    $readmemh({base, ".act.hex"}, act_memory);
    $readmemh({base, ".w.hex"}, weight_memory);
    $readmemh({base, ".res.hex"}, result_memory);

    for (int i = 0; i < act_total; i++) begin
      if (act_memory[i][264]) begin
        if (vector_total == VECTOR_CAPACITY) begin
          fail($sformatf("case %s has over %0d vectors", base, VECTOR_CAPACITY));
          finish_run();
        end
        vector_act_start[vector_total] = i;
        vector_tag[vector_total] = act_memory[i][263:256];
        vector_total++;
      end
    end
    if (act_total != vector_total * GROUPS || !act_memory[0][264])
      fail($sformatf("case %s: activation vectors are not 256 beats each", base));

    weight_vectors = 0;
    for (int i = 0; i < weight_total; i++) begin
      if (weight_memory[i][1058]) begin
        if (weight_vectors < VECTOR_CAPACITY)
          vector_weight_start[weight_vectors] = i;
        weight_vectors++;
      end
    end
    if (weight_vectors != vector_total || !weight_memory[0][1058])
      fail($sformatf("case %s: %0d weight vectors for %0d activation vectors", base, weight_vectors, vector_total));

    results = 0;
    for (int v = 0; v < vector_total && errors == 0; v++) begin
      next = v + 1 < vector_total ? vector_weight_start[v + 1] : weight_total;
      vector_weight_beats[v] = next - vector_weight_start[v];
      vector_result_start[v] = results;
      vector_result_count[v] = vector_weight_beats[v] / GROUPS * ROWS;
      results += vector_result_count[v];
      if (vector_weight_beats[v] % GROUPS != 0 || weight_memory[vector_weight_start[v]][1067:1060] != vector_tag[v])
        fail($sformatf("case %s: weight vector %0d has %0d beats or a wrong tag", base, v, vector_weight_beats[v]));
      else if (results > result_total || result_memory[vector_result_start[v]][63:56] != vector_tag[v])
        fail($sformatf("case %s: results of vector %0d are missing or tagged wrong", base, v));
    end
    if (results != result_total)
      fail($sformatf("case %s: %0d results listed, %0d expected from the weights", base, result_total, results));
    if (errors != 0)
      finish_run();
    $display("case %s: %0d vectors, %0d activation beats, %0d weight beats, %0d results",
             name, vector_total, act_total, weight_total, result_total);
  endtask

  // plan: the vectors in the order that the sources send them

  int plan_total = 0;
  int plan_vector [PLAN_CAPACITY];
  logic [7:0] plan_tag [PLAN_CAPACITY];
  int plan_act_beats [PLAN_CAPACITY];
  bit plan_weights [PLAN_CAPACITY];
  bit plan_results [PLAN_CAPACITY];
  int plan_order [PLAN_CAPACITY];
  int first_result_cycle [PLAN_CAPACITY];

  // Slice k of the tile gets slice SLICE_ORDER[order][k] of the case vector. The row result is (P0 + P1) + (P2 + P3),
  // and these orders only swap the operands of one or more of its commutative additions, so the results stay exact.
  localparam int SLICE_ORDER [8][4] = '{'{0, 1, 2, 3}, '{1, 0, 2, 3}, '{0, 1, 3, 2}, '{1, 0, 3, 2},
                                        '{2, 3, 0, 1}, '{3, 2, 1, 0}, '{2, 3, 1, 0}, '{3, 2, 0, 1}};

  function automatic logic [255:0] ordered_act(logic [255:0] data, int order);
    logic [255:0] ordered;
    for (int k = 0; k < 4; k++)
      ordered[64*k +: 64] = data[64*SLICE_ORDER[order][k] +: 64];
    return ordered;
  endfunction

  function automatic logic [1055:0] ordered_weight(logic [1055:0] beat, int order);
    logic [1055:0] ordered;
    ordered = '0;
    for (int k = 0; k < 4; k++) begin
      ordered[16*ROWS*k +: 16*ROWS] = beat[16*ROWS*SLICE_ORDER[order][k] +: 16*ROWS];
      ordered[1024 + ROWS/2*k +: ROWS/2] = beat[1024 + ROWS/2*SLICE_ORDER[order][k] +: ROWS/2];
    end
    return ordered;
  endfunction

  logic [63:0] expected_results [$];
  int expected_owner [$];
  logic [264:0] expected_forward [$];

  function automatic void queue_results(int entry);
    logic [63:0] word;
    int v;
    v = plan_vector[entry];
    for (int j = 0; j < vector_result_count[v]; j++) begin
      word = result_memory[vector_result_start[v] + j];
      word[63:56] = plan_tag[entry];
      expected_results.push_back(word);
      expected_owner.push_back(entry);
    end
  endfunction

  function automatic void add_entry(int vector, int tag, int order = 0, int act_beats = GROUPS, bit weights = 1'b1, bit results = 1'b1);
    if (plan_total == PLAN_CAPACITY || vector >= vector_total) begin
      fail($sformatf("plan entry %0d of vector %0d does not fit", plan_total, vector));
      return;
    end
    plan_vector[plan_total] = vector;
    plan_tag[plan_total] = tag[7:0];
    plan_act_beats[plan_total] = act_beats;
    plan_weights[plan_total] = weights;
    plan_results[plan_total] = results;
    plan_order[plan_total] = order % 8;
    first_result_cycle[plan_total] = -1;
    if (results)
      queue_results(plan_total);
    plan_total++;
  endfunction

  // the case's vectors over and over, with new tags on every pass
  function automatic void add_next_entry();
    int v;
    v = plan_total % vector_total;
    add_entry(v, vector_tag[v] + plan_total - v, plan_total);
  endfunction

  function automatic bit entry_finished(int entry);
    return expected_owner.size() == 0 || expected_owner[0] > entry;
  endfunction

  // +test=rows: a stimulus built here, for any ROWS
  // Every activation is 1.0 and every block scale 1.0, and every weight of row r of case vector v is
  // rows_weight(v, r); vector 0 has every weight +1. Each vector is one row block, so w_first marks beat 0 and
  // w_last every beat (Weight stream).
  // Arithmetic (plan, Arithmetic): each slice's absmax is 1.0, so qf = 127 and every quantized activation is 127.
  // A group then gives 4 x 127 x w, a block of 32 groups 16,256 w, the scale 1.0 keeps it, and the eight blocks
  // add up exactly to 130,048 w = 1,024 x 127 w. With dq = FP32(1/127) = 0x3C010204 the product 130,048 w x dq
  // rounds to 1,024 w for every w from -8 to 7, and the four slice partials add exactly to 4,096 w (0x45800000 for
  // w = +1), whatever ROWS is. model/gemv_model.py gives the same words at ROWS 12, 16 and 20.
  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam int ROWS_VECTORS = 12;
  bit synthetic_weights = 1'b0;

  function automatic int rows_weight(int vector, int row);
    if (vector == 0)
      return 1;
    return (row + 5 * vector) % 16 - 8;
  endfunction

  // the FP32 word of an integer that it holds exactly
  function automatic logic [31:0] fp32_of_int(int value);
    int magnitude;
    int top;
    magnitude = value < 0 ? -value : value;
    if (magnitude == 0)
      return 32'h0;
    top = 0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    return {value < 0 ? 1'b1 : 1'b0, 8'(127 + top), 23'((longint'(magnitude) << (23 - top)) & 64'h7F_FFFF)};
  endfunction

  function automatic void rows_weight_beat(int vector, int beat, output logic first, output logic last,
                                           output logic [2*ROWS-1:0] scale, output logic [64*ROWS-1:0] data);
    logic [16*ROWS-1:0] field;
    logic [16*ROWS-1:0] scale_string;
    logic [3:0] code;
    for (int r = 0; r < ROWS; r++) begin
      // bit 16r + 4p + i is bit p of weight i of row r, and all four weights of the group are equal
      code = 4'(rows_weight(vector, r));
      for (int p = 0; p < 4; p++)
        field[16*r + 4*p +: 4] = {4{code[p]}};
      scale_string[16*r +: 16] = BF16_ONE;
    end
    first = beat == 0;
    last = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      data[16*ROWS*slice +: 16*ROWS] = field;
      scale[ROWS/2*slice +: ROWS/2] = scale_string[ROWS/2*(beat % 32) +: ROWS/2];
    end
  endfunction

  // the case arrays of load_case, filled for +test=rows
  task automatic build_rows_case(int vectors);
    logic [63:0] word;
    vector_total = vectors;
    act_total = vectors * GROUPS;
    weight_total = vectors * GROUPS;
    result_total = vectors * ROWS;
    for (int v = 0; v < vectors; v++) begin
      vector_tag[v] = 8'(5 + v);
      vector_act_start[v] = v * GROUPS;
      vector_weight_start[v] = v * GROUPS;
      vector_weight_beats[v] = GROUPS;
      vector_result_start[v] = v * ROWS;
      vector_result_count[v] = ROWS;
      for (int j = 0; j < GROUPS; j++)
        act_memory[v * GROUPS + j] = {3'b000, j == 0, vector_tag[v], {16{BF16_ONE}}};
      for (int r = 0; r < ROWS; r++) begin
        word[63:56] = vector_tag[v];
        word[55:32] = 24'(r);
        word[31:0] = fp32_of_int(4096 * rows_weight(v, r));
        result_memory[v * ROWS + r] = word;
      end
    end
    synthetic_weights = 1'b1;
    $display("case rows: %0d vectors of one row block at ROWS %0d, %0d activation beats, %0d weight beats, %0d results",
             vectors, ROWS, act_total, weight_total, result_total);
  endtask

  // sources and sinks

  bit sources_on = 1'b0;
  int act_gap_percent = 0;
  int weight_gap_percent = 0;
  int result_gap_percent = 0;
  int forward_gap_percent = 0;
  int act_pause_permille = 0;
  int weight_pause_permille = 0;
  int result_stall_permille = 0;
  int forward_stall_permille = 0;
  int pause_shortest = 20;
  int pause_longest = 150;
  int stall_shortest = 200;
  int stall_longest = 900;
  bit result_hold = 1'b0;
  bit forward_hold = 1'b0;
  int act_stop_entry = -1;
  int act_stop_beat = 0;
  int weight_stop_entry = -1;
  int weight_stop_beat = 0;

  // a source leaves out one cycle before each marked beat
  bit act_bubble [GROUPS] = '{default: 1'b0};
  bit weight_bubble [GROUPS] = '{default: 1'b0};
  bit act_bubbled = 1'b0;
  bit weight_bubbled = 1'b0;

  int act_entry = 0;
  int act_beat = 0;
  int weight_entry = 0;
  int weight_beat = 0;
  int act_pause = 0;
  int weight_pause = 0;
  int result_stall = 0;
  int forward_stall = 0;

  // Once rst_n acts both sources finish the vector that they are in, which the tile drops.
  // Both then go on from restart_entry, so that the pairing stays intact.
  int restart_entry = 0;
  bit restart_armed = 1'b0;
  bit act_jump = 1'b0;
  bit weight_jump = 1'b0;

  always @(posedge clk) begin
    logic [267:0] act_word;
    logic [1067:0] weight_word;
    logic weight_first;
    logic weight_last;
    logic [2*ROWS-1:0] weight_scale;
    logic [64*ROWS-1:0] weight_data;
    bit act_show;
    bit weight_show;

    // accepted beats
    if (act_valid && act_ready) begin
      act_bubbled = 1'b0;
      act_beat++;
      if (act_beat >= plan_act_beats[act_entry]) begin
        act_entry++;
        act_beat = 0;
      end
    end
    if (w_valid && w_ready) begin
      weight_bubbled = 1'b0;
      weight_beat++;
      if (weight_beat >= vector_weight_beats[plan_vector[weight_entry]]) begin
        weight_entry++;
        weight_beat = 0;
      end
    end

    // restart after rst_n
    if (!rst_n_past[RESET_DELAY] && !restart_armed) begin
      restart_armed = 1'b1;
      restart_entry = act_entry + (act_beat > 0 ? 1 : 0);
      if (weight_entry + (weight_beat > 0 ? 1 : 0) > restart_entry)
        restart_entry = weight_entry + (weight_beat > 0 ? 1 : 0);
      act_jump = 1'b1;
      weight_jump = 1'b1;
    end
    if (rst_n_past[RESET_DELAY])
      restart_armed = 1'b0;
    if (act_jump && act_beat == 0) begin
      act_entry = restart_entry;
      act_jump = !rst_n_past[RESET_DELAY];
    end
    if (weight_jump && weight_beat == 0) begin
      weight_entry = restart_entry;
      weight_jump = !rst_n_past[RESET_DELAY];
    end
    while (weight_entry < plan_total && weight_beat == 0 && !plan_weights[weight_entry])
      weight_entry++;

    // activation source
    act_show = sources_on && act_entry < plan_total && !(act_entry == act_stop_entry && act_beat == act_stop_beat);
    if (act_pause > 0) begin
      act_pause--;
      act_show = 1'b0;
    end
    else if (act_pause_permille > 0 && $urandom_range(999) < act_pause_permille) begin
      act_pause = $urandom_range(pause_longest, pause_shortest);
    end
    if (act_gap_percent > 0 && $urandom_range(99) < act_gap_percent)
      act_show = 1'b0;
    if (act_show && act_bubble[act_beat] && !act_bubbled) begin
      act_show = 1'b0;
      act_bubbled = 1'b1;
    end
    act_word = '0;
    if (act_entry < plan_total) begin
      act_word = act_memory[vector_act_start[plan_vector[act_entry]] + act_beat];
      act_word[255:0] = ordered_act(act_word[255:0], plan_order[act_entry]);
    end
    act_valid <= act_show;
    act_first <= act_show ? act_word[264] : !act_word[264];
    act_tag <= act_entry < plan_total ? plan_tag[act_entry] : 8'h00;
    act_data <= act_show ? act_word[255:0] : ~act_word[255:0];

    // weight source
    weight_show = sources_on && weight_entry < plan_total
                  && !(weight_entry == weight_stop_entry && weight_beat == weight_stop_beat);
    if (weight_pause > 0) begin
      weight_pause--;
      weight_show = 1'b0;
    end
    else if (weight_pause_permille > 0 && $urandom_range(999) < weight_pause_permille) begin
      weight_pause = $urandom_range(pause_longest, pause_shortest);
    end
    if (weight_gap_percent > 0 && $urandom_range(99) < weight_gap_percent)
      weight_show = 1'b0;
    if (weight_show && weight_bubble[weight_beat] && !weight_bubbled) begin
      weight_show = 1'b0;
      weight_bubbled = 1'b1;
    end
    weight_word = '0;
    if (weight_entry < plan_total && !synthetic_weights) begin
      weight_word = weight_memory[vector_weight_start[plan_vector[weight_entry]] + weight_beat];
      weight_word[1055:0] = ordered_weight(weight_word[1055:0], plan_order[weight_entry]);
    end
    weight_first = weight_word[1058];
    weight_last = weight_word[1059];
    weight_scale = weight_word[1055:1024];
    weight_data = weight_word[1023:0];
    if (weight_entry < plan_total && synthetic_weights)
      rows_weight_beat(plan_vector[weight_entry], weight_beat, weight_first, weight_last, weight_scale, weight_data);
    w_valid <= weight_show;
    w_first <= weight_show ? weight_first : !weight_first;
    w_last <= weight_show ? weight_last : !weight_last;
    w_tag <= weight_entry < plan_total ? plan_tag[weight_entry] : 8'h00;
    w_scale <= weight_show ? weight_scale : ~weight_scale;
    w_data <= weight_show ? weight_data : ~weight_data;

    // result and forward sinks
    if (result_stall > 0)
      result_stall--;
    else if (result_stall_permille > 0 && $urandom_range(999) < result_stall_permille)
      result_stall = $urandom_range(stall_longest, stall_shortest);
    res_ready <= !result_hold && result_stall == 0 && !(result_gap_percent > 0 && $urandom_range(99) < result_gap_percent);

    if (forward_stall > 0)
      forward_stall--;
    else if (forward_stall_permille > 0 && $urandom_range(999) < forward_stall_permille)
      forward_stall = $urandom_range(stall_longest, stall_shortest);
    fwd_ready <= !forward_hold && forward_stall == 0 && !(forward_gap_percent > 0 && $urandom_range(99) < forward_gap_percent);
  end

  // scoreboard

  bit checking = 1'b0;
  bit forward_dropping = 1'b1;
  bit act_loading = 1'b0;
  int act_loaded_beats = 0;
  int act_transfers = 0;
  int weight_transfers = 0;
  int result_mismatches = 0;
  int last_output_cycle = 0;
  logic [31:0] scratch_value = '0;
  logic [31:0] scratch_other = '0;
  bit scratch_other_valid = 1'b0;

  // port events behind RESULT_COUNT to PAIR_DROP_COUNT
  // No port shows a pairing drop, so the test sets that count itself once the streams are idle.
  int counter_events [4] = '{0, 0, 0, 0};
  int counter_history [4][HISTORY];
  int counter_base_low [4] = '{0, 0, 0, 0};
  int counter_base_high [4] = '{0, 0, 0, 0};

  // RESULT_COUNT counts a transfer on the second edge after it, so its value is known exactly
  // when the clk edge of every access is known
  bit result_exact = 1'b0;
  int result_base = 0;
  int exact_reads = 0;

  bit result_stalled = 1'b0;
  bit forward_stalled = 1'b0;
  logic [63:0] stalled_result;
  logic [264:0] stalled_forward;

  always @(posedge clk) begin
    logic [264:0] forward_word;
    logic [63:0] result_word;
    int owner;

    if (checking) begin
      if ($isunknown({w_ready, act_ready, res_valid, fwd_valid}))
        fail($sformatf("unknown handshake output: w_ready %b act_ready %b res_valid %b fwd_valid %b",
                       w_ready, act_ready, res_valid, fwd_valid));

      // activation beats taken
      if (act_valid && act_ready) begin
        act_transfers++;
        if (act_first) begin
          if (act_loading)
            counter_events[2]++;
          forward_dropping = 1'b0;
          act_loading = 1'b1;
          act_loaded_beats = 0;
        end
        if (!forward_dropping) begin
          expected_forward.push_back({act_first, act_tag, act_data});
          if (act_loading) begin
            act_loaded_beats++;
            if (act_loaded_beats == GROUPS) begin
              counter_events[1]++;
              act_loading = 1'b0;
            end
          end
        end
      end

      if (w_valid && w_ready)
        weight_transfers++;

      // forwarded beats
      if (fwd_valid && fwd_ready) begin
        last_output_cycle = cycle;
        if (expected_forward.size() == 0) begin
          fail($sformatf("forward beat with no activation beat to match: first %b tag %h", fwd_first, fwd_tag));
        end
        else begin
          forward_word = expected_forward.pop_front();
          if ({fwd_first, fwd_tag, fwd_data} !== forward_word)
            fail($sformatf("forward beat: first %b tag %h data %h, expected first %b tag %h data %h",
                           fwd_first, fwd_tag, fwd_data, forward_word[264], forward_word[263:256], forward_word[255:0]));
        end
      end

      // results
      if (res_valid && res_ready) begin
        last_output_cycle = cycle;
        counter_events[0]++;
        if (expected_results.size() == 0) begin
          fail($sformatf("result %h with none expected", res_data));
        end
        else begin
          result_word = expected_results.pop_front();
          owner = expected_owner.pop_front();
          if (first_result_cycle[owner] < 0)
            first_result_cycle[owner] = cycle;
          if (res_data !== result_word) begin
            result_mismatches++;
            fail($sformatf("result %h, expected %h (tag %h row %0d)", res_data, result_word, result_word[63:56], result_word[55:32]));
          end
        end
      end

      // an output holds while its ready is low, unless the tile was reset on the edge before
      if (rst_n_past[RESET_SETTLE]) begin
        if (result_stalled && !(res_valid && res_data === stalled_result))
          fail("res_valid or res_data changed while res_ready was low");
        if (forward_stalled && !(fwd_valid && {fwd_first, fwd_tag, fwd_data} === stalled_forward))
          fail("fwd_valid or the forward beat changed while fwd_ready was low");
      end

      if (!sources_on || result_hold || forward_hold)
        last_output_cycle = cycle;
      if ((expected_results.size() > 0 || expected_forward.size() > 0) && cycle - last_output_cycle > PROGRESS_LIMIT) begin
        fail($sformatf("no output for %0d cycles with %0d results and %0d forward beats outstanding; act entry %0d beat %0d, weight entry %0d beat %0d",
                       PROGRESS_LIMIT, expected_results.size(), expected_forward.size(), act_entry, act_beat, weight_entry, weight_beat));
        finish_run();
      end
    end

    result_stalled = res_valid && !res_ready;
    forward_stalled = fwd_valid && !fwd_ready;
    stalled_result = res_data;
    stalled_forward = {fwd_first, fwd_tag, fwd_data};

    // everything in the tile is lost to rst_n, from the first edge out of reset on it starts afresh
    if (rst_n_past[RESET_DELAY] && !rst_n_past[RESET_DELAY+1]) begin
      checking = 1'b1;
      expected_forward.delete();
      expected_results.delete();
      expected_owner.delete();
      for (int k = restart_entry; k < plan_total; k++)
        if (plan_results[k])
          queue_results(k);
      forward_dropping = 1'b1;
      act_loading = 1'b0;
      last_output_cycle = cycle;
      scratch_value = '0;
      scratch_other_valid = 1'b0;
      for (int c = 0; c < 4; c++) begin
        counter_base_low[c] = counter_events[c];
        counter_base_high[c] = counter_events[c];
      end
      result_base = counter_events[0];
      result_exact = 1'b1;
    end

    for (int c = 0; c < 4; c++)
      counter_history[c][cycle % HISTORY] = counter_events[c];
  end

  function automatic int events_at(int counter, int when);
    if (when >= cycle)
      return counter_events[counter];
    if (when < 0)
      return 0;
    if (when <= cycle - HISTORY)
      when = cycle - HISTORY + 1;
    return counter_history[counter][when % HISTORY];
  endfunction

`ifdef SLICE_PORT_CHECKS
  // first weight beats against table completion
  // The slice ports are read through the hierarchy, which the sign-off bench rules forbid, so only tb/run.sh
  // defines SLICE_PORT_CHECKS and the sign-off and gate-level builds leave the check out. A slice builds and reads
  // its two table sides in the same alternating order from its reset on, so the k-th first beat after a reset
  // reads the table of the k-th group 255 write. The margin counts the cycles after the earliest allowed one, the
  // cycle after that write is issued.
  localparam int SLICES = 4;

  logic slice_reset [SLICES];
  logic slice_beat [SLICES];
  logic slice_beat_last [SLICES];
  logic slice_last_write [SLICES];

  assign slice_reset[0] = !dut.u_slice0.rst_n && !dut.u_slice0.scan_mode;
  assign slice_reset[1] = !dut.u_slice1.rst_n && !dut.u_slice1.scan_mode;
  assign slice_reset[2] = !dut.u_slice2.rst_n && !dut.u_slice2.scan_mode;
  assign slice_reset[3] = !dut.u_slice3.rst_n && !dut.u_slice3.scan_mode;

  assign slice_beat[0] = dut.u_slice0.w_valid;
  assign slice_beat[1] = dut.u_slice1.w_valid;
  assign slice_beat[2] = dut.u_slice2.w_valid;
  assign slice_beat[3] = dut.u_slice3.w_valid;

  assign slice_beat_last[0] = dut.u_slice0.w_last;
  assign slice_beat_last[1] = dut.u_slice1.w_last;
  assign slice_beat_last[2] = dut.u_slice2.w_last;
  assign slice_beat_last[3] = dut.u_slice3.w_last;

  assign slice_last_write[0] = dut.u_slice0.tb_valid && dut.u_slice0.tb_ready && dut.u_slice0.tb_address == 8'd255;
  assign slice_last_write[1] = dut.u_slice1.tb_valid && dut.u_slice1.tb_ready && dut.u_slice1.tb_address == 8'd255;
  assign slice_last_write[2] = dut.u_slice2.tb_valid && dut.u_slice2.tb_ready && dut.u_slice2.tb_address == 8'd255;
  assign slice_last_write[3] = dut.u_slice3.tb_valid && dut.u_slice3.tb_ready && dut.u_slice3.tb_address == 8'd255;

  int slice_group [SLICES] = '{default: 0};
  bit slice_reading [SLICES] = '{default: 1'b0};
  int slice_tables [SLICES][$];
  int slice_early_beats [SLICES][$];
  int slice_first_beats [SLICES] = '{default: 0};
  int first_beat_margin = 0;
  bit first_beat_seen = 1'b0;

  function automatic void note_margin(int slice, int margin);
    if (!first_beat_seen || margin < first_beat_margin)
      first_beat_margin = margin;
    first_beat_seen = 1'b1;
    if (margin < 0)
      fail($sformatf("slice %0d: first weight beat with margin %0d, ahead of the cycle after its table's last write",
                     slice, margin));
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (slice_reset[s]) begin
        if (slice_early_beats[s].size() != 0)
          fail($sformatf("slice %0d: reset with %0d first weight beats still short of a complete table",
                         s, slice_early_beats[s].size()));
        slice_group[s] = 0;
        slice_reading[s] = 1'b0;
        slice_tables[s].delete();
        slice_early_beats[s].delete();
      end
      else begin
        if (slice_last_write[s]) begin
          if (slice_early_beats[s].size() != 0)
            note_margin(s, slice_early_beats[s].pop_front() - cycle - 1);
          else
            slice_tables[s].push_back(cycle);
        end

        if (slice_beat[s]) begin
          if (!slice_reading[s]) begin
            slice_reading[s] = 1'b1;
            slice_first_beats[s]++;
            if (slice_tables[s].size() != 0)
              note_margin(s, cycle - slice_tables[s].pop_front() - 1);
            else
              slice_early_beats[s].push_back(cycle);
          end
          if (slice_beat_last[s] && slice_group[s] == GROUPS - 1)
            slice_reading[s] = 1'b0;
          slice_group[s] = (slice_group[s] + 1) % GROUPS;
        end
      end
    end
  end

  // the check must have seen first beats on every slice once the tile has returned results
  function automatic void report_first_beats();
    string counts;
    counts = "";
    for (int s = 0; s < SLICES; s++) begin
      counts = {counts, $sformatf(" %0d", slice_first_beats[s])};
      if (slice_early_beats[s].size() != 0)
        fail($sformatf("slice %0d: %0d first weight beats never met a complete table", s, slice_early_beats[s].size()));
      if (counter_events[0] > 0 && slice_first_beats[s] == 0)
        fail($sformatf("slice %0d: %0d results returned but no first weight beat seen at the slice", s, counter_events[0]));
    end
    $display("%s: first weight beats checked at slices 0 to 3:%s", test_name, counts);
    if (first_beat_seen)
      $display("FIGURE first_beat_margin %0d", first_beat_margin);
  endfunction
`endif

  // stream protocol

  int register_reset_recent = 0;

  always @(posedge reg_clk)
    register_reset_recent <= reg_rst_n ? (register_reset_recent > 0 ? register_reset_recent - 1 : 0) : RESET_SETTLE + 1;

  // outputs are low after every edge on which the tile is in reset, and both readies are up after the first one out
  assert property (@(posedge clk) !rst_n_past[RESET_SETTLE] |-> !w_ready && !act_ready && !res_valid && !fwd_valid)
    else fail($sformatf("under rst_n: w_ready %b act_ready %b res_valid %b fwd_valid %b", w_ready, act_ready, res_valid, fwd_valid));

  assert property (@(posedge clk) rst_n_past[RESET_SETTLE] && !rst_n_past[RESET_SETTLE+1] |-> w_ready && act_ready)
    else fail($sformatf("first cycle out of rst_n: w_ready %b act_ready %b", w_ready, act_ready));

  // register port requester, four-phase on reg_clk

  typedef struct {
    int number;
    bit write;
    logic [3:0] address;
    logic [31:0] data;
    bit check;
  } register_access_t;

  register_access_t register_queue [$];
  register_access_t requester_access;
  int register_issued = 0;
  int register_finished = 0;
  logic [31:0] register_result [256];
  int register_request_cycle [256];
  int register_ack_cycle [256];
  realtime register_request_time [256];
  realtime register_ack_time [256];
  int register_raise_edge [256];
  int register_access_edge [256];
  bit register_clean [256];
  int register_core_resets [256];
  int ack_edges_least = 1000;
  int ack_edges_most = 0;

  // requester states
  localparam int IDLE = 0;
  localparam int WAITING = 1;
  localparam int HOLDING = 2;
  localparam int RELEASING = 3;
  int requester_state = IDLE;
  int requester_hold_edges = 0;
  int requester_count = 0;
  bit requester_follows_reset = 1'b0;
  bit register_checking = 1'b0;
  int register_edge = 0;
  int release_edge = 0;
  int status_expected = -1;

  // the access was made on the clk edge that the requester worked out, with no reset of either domain around it
  function automatic bit access_timed(int slot);
    return register_clean[slot] && register_access_edge[slot] >= 0 && register_core_resets[slot] == core_resets;
  endfunction

  function automatic void check_register(register_access_t access, logic [31:0] value, int slot);
    int counter;
    int low;
    int high;
    int expected;
    int request_cycle;
    int ack_cycle;

    request_cycle = register_request_cycle[slot];
    ack_cycle = register_ack_cycle[slot];
    if (access.write) begin
      if (access.address == SCRATCH) begin
        scratch_value = access.data;
        scratch_other_valid = 1'b0;
      end
      else if (access.address >= RESULT_COUNT && access.address <= PAIR_DROP_COUNT) begin
        counter = int'(access.address) - 2;
        counter_base_low[counter] = events_at(counter, request_cycle - COUNTER_LAG);
        counter_base_high[counter] = events_at(counter, ack_cycle);

        // the clear wins over the increment of the transfer one edge before it
        if (counter == 0 && access_timed(slot)) begin
          result_base = events_at(0, register_access_edge[slot] - 1);
          result_exact = 1'b1;
        end
        else if (counter == 0 && register_core_resets[slot] == core_resets) begin
          result_exact = 1'b0;
        end
      end
      return;
    end

    if ($isunknown(value)) begin
      fail($sformatf("read of address %h returned %h", access.address, value));
      return;
    end
    case (access.address)
      ID: begin
        if (value !== ID_VALUE)
          fail($sformatf("ID read %h, expected %h", value, ID_VALUE));
      end
      SCRATCH: begin
        if (value !== scratch_value && !(scratch_other_valid && value === scratch_other))
          fail($sformatf("SCRATCH read %h, expected %h", value, scratch_value));
        scratch_value = value;
        scratch_other_valid = 1'b0;
      end
      RESULT_COUNT, VECTOR_COUNT, ACT_DROP_COUNT, PAIR_DROP_COUNT: begin
        counter = int'(access.address) - 2;
        low = events_at(counter, request_cycle - COUNTER_LAG) - counter_base_high[counter];
        high = events_at(counter, ack_cycle) - counter_base_low[counter];
        if (low < 0)
          low = 0;
        if (int'(value) < low || int'(value) > high)
          fail($sformatf("counter at address %h read %0d, expected %0d to %0d", access.address, value, low, high));
        if (counter == 0 && result_exact && access_timed(slot)) begin
          expected = events_at(0, register_access_edge[slot] - 2) - result_base;
          exact_reads++;
          if (int'(value) != expected)
            fail($sformatf("RESULT_COUNT read %0d on clk edge %0d, expected %0d", value, register_access_edge[slot], expected));
        end
      end
      STATUS: begin
        if (value[31:3] != 0)
          fail($sformatf("STATUS read %h, bits 31:3 must be 0", value));
        if (status_expected >= 0 && value != status_expected)
          fail($sformatf("STATUS read %h, expected %h", value, status_expected));
      end
      default: begin
        if (value != 0)
          fail($sformatf("unmapped address %h read %h", access.address, value));
      end
    endcase
  endfunction

  // reg_ack is read only once a reg_rst_n pulse has passed its synchronizer, since it may lag the pulse by two edges
  always @(posedge reg_clk) begin
    int slot;
    bit settled;

    register_edge++;
    settled = reg_rst_n && register_reset_recent == 0;
    slot = requester_access.number % 256;
    if (!reg_rst_n && requester_state != IDLE)
      register_clean[slot] = 1'b0;
    if (requester_follows_reset && !reg_rst_n) begin
      if (requester_state != IDLE)
        register_finished++;
      reg_req <= 1'b0;
      requester_state = IDLE;
    end
    else begin
      // a request held through reg_rst_n is acknowledged after it
      if (!reg_rst_n && requester_state == HOLDING)
        requester_state = WAITING;

      if (requester_state == WAITING && reg_ack && settled) begin
        if (register_clean[slot]) begin
          if (register_edge - register_raise_edge[slot] < ACK_EDGES + 2)
            fail($sformatf("reg_ack seen %0d reg_clk edges after reg_req rose, %0d at the least",
                           register_edge - register_raise_edge[slot], ACK_EDGES + 2));
          if (register_edge - register_raise_edge[slot] < ack_edges_least)
            ack_edges_least = register_edge - register_raise_edge[slot];
          if (register_edge - register_raise_edge[slot] > ack_edges_most)
            ack_edges_most = register_edge - register_raise_edge[slot];
        end
        register_result[slot] = reg_rdata;
        register_ack_cycle[slot] = cycle;
        register_ack_time[slot] = $realtime;
        requester_count = requester_hold_edges;
        requester_state = HOLDING;
      end
      if (requester_state == HOLDING) begin
        if (requester_count == 0) begin
          reg_req <= 1'b0;
          requester_state = RELEASING;
          release_edge = register_edge;
        end
        else begin
          requester_count--;
        end
      end
      if (requester_state == RELEASING && !reg_ack && settled && register_edge > release_edge) begin
        if (requester_access.check)
          check_register(requester_access, register_result[slot], slot);
        register_finished++;
        requester_state = IDLE;
      end
      if (requester_state == IDLE && register_queue.size() > 0 && !reg_ack && !(requester_follows_reset && !reg_rst_n)) begin
        requester_access = register_queue.pop_front();
        slot = requester_access.number % 256;
        register_request_cycle[slot] = cycle;
        register_request_time[slot] = $realtime;

        // reg_req is sampled on the next edge, and the clk side makes the access ACCESS_EDGES clk edges later
        register_raise_edge[slot] = register_edge;
        register_access_edge[slot] = clk_edge_after($realtime + reg_clk_period);
        if (register_access_edge[slot] >= 0)
          register_access_edge[slot] += ACCESS_EDGES - 1;
        register_clean[slot] = settled && rst_n && &rst_n_past;
        register_core_resets[slot] = core_resets;
        reg_req <= 1'b1;
        reg_write <= requester_access.write;
        reg_addr <= requester_access.address;
        reg_wdata <= requester_access.data;
        requester_state = WAITING;
      end
    end
  end

  assert property (@(posedge reg_clk) !reg_rst_n_past[RESET_SETTLE] |-> !reg_ack)
    else fail("reg_ack high under reg_rst_n");

  assert property (@(posedge reg_clk) disable iff (!register_checking || register_reset_recent != 0 || !reg_rst_n)
                   $rose(reg_ack) |-> requester_state == WAITING)
    else fail($sformatf("reg_ack rose with no request waiting (requester state %0d)", requester_state));

  assert property (@(posedge reg_clk) disable iff (!register_checking || register_reset_recent != 0 || !reg_rst_n)
                   $fell(reg_ack) |-> requester_state == RELEASING)
    else fail("reg_ack fell while reg_req was high");

  assert property (@(posedge reg_clk) disable iff (!register_checking || register_reset_recent != 0 || !reg_rst_n)
                   reg_ack && $past(reg_ack) && !reg_write |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  // one acknowledge per request
  // These checks also hold in the cycles around a reg_rst_n pulse, which the assertions above leave out. Every level
  // is the one sampled on a reg_clk edge, so reg_ack may fall only on an edge after the one that samples reg_req low.
  // A request that reg_rst_n cuts may be made again, so its acknowledges are not counted.
  bit request_open = 1'b0;
  bit request_cut = 1'b0;
  int request_acks = 0;
  int requests_counted = 0;
  logic req_before = 1'b0;
  logic ack_before = 1'b0;
  // The checks start once the first reg_rst_n has acted, which is from edge
  // E + 3 of the first edge E that samples it low: before that, the port holds
  // whatever state it powered up in (a gate-level run starts from random or
  // all-ones states).
  int reset_edges_seen = 0;
  bit acknowledge_checking = 1'b0;

  always @(negedge reg_rst_n)
    if (request_open)
      request_cut = 1'b1;

  always @(posedge reg_clk) begin
    if (!reg_rst_n && !acknowledge_checking) begin
      reset_edges_seen++;
      if (reset_edges_seen == 4)
        acknowledge_checking = 1'b1;
    end

    if (acknowledge_checking && !request_open && reg_req) begin
      request_open = 1'b1;
      request_cut = 1'b0;
      request_acks = 0;
    end

    if (acknowledge_checking && reg_ack && !ack_before) begin
      if (request_open) begin
        request_acks++;
        if (!request_cut && !reg_rst_n)
          fail("reg_ack rose under reg_rst_n for a request raised during the reset");
      end
      else if (!request_cut) begin
        fail("reg_ack rose again after its request had ended");
      end
    end
    if (acknowledge_checking && !reg_ack && ack_before && req_before && !request_cut)
      fail($sformatf("reg_ack fell while reg_req was high, after %0d rises", request_acks));

    if (request_open && !reg_req && !reg_ack) begin
      if (!request_cut && request_acks != 1)
        fail($sformatf("%0d acknowledges for one request", request_acks));
      if (!request_cut)
        requests_counted++;
      request_open = 1'b0;
    end
    req_before = reg_req;
    ack_before = reg_ack;
  end

  task automatic register_push(bit write, logic [3:0] address, logic [31:0] data, bit check, output int number);
    register_access_t access;
    access.number = register_issued;
    access.write = write;
    access.address = address;
    access.data = data;
    access.check = check;
    number = register_issued;
    register_issued++;
    register_queue.push_back(access);
  endtask

  task automatic register_wait(int number);
    int start;
    start = cycle;
    while (register_finished <= number) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("register access %0d to address %h not finished after 4000 cycles", number, requester_access.address));
        finish_run();
      end
    end
  endtask

  // Queues a request that the idle requester raises on the next reg_clk edge, so that the clk edge of its access
  // is known about ten cycles ahead. access is -1 when that edge cannot be told.
  task automatic register_timed(bit write, logic [3:0] address, logic [31:0] data, bit check, output int number, output int access);
    @(posedge reg_clk);
    #0.1;
    access = clk_edge_after($realtime - 0.1 + 2.0 * reg_clk_period);
    if (access >= 0)
      access += ACCESS_EDGES - 1;
    if (requester_state != IDLE || reg_ack)
      fail($sformatf("timed request to address %h with the requester busy", address));
    register_push(write, address, data, check, number);
  endtask

  function automatic void check_timed(int number, int access);
    if (register_access_edge[number % 256] != access)
      fail($sformatf("request %0d raised on another reg_clk edge than planned", number));
  endfunction

  task automatic register_started(int number);
    while (!(requester_state != IDLE && requester_access.number == number) && register_finished <= number)
      @(posedge clk);
  endtask

  task automatic register_read(logic [3:0] address, output logic [31:0] value, input bit check = 1'b1);
    int number;
    register_push(1'b0, address, '0, check, number);
    register_wait(number);
    value = register_result[number % 256];
  endtask

  task automatic register_write(logic [3:0] address, logic [31:0] data, bit check = 1'b1);
    int number;
    register_push(1'b1, address, data, check, number);
    register_wait(number);
  endtask

  task automatic register_sweep_reads();
    int number;
    for (int a = 0; a < 16; a++)
      register_push(1'b0, a[3:0], '0, 1'b1, number);
    register_wait(number);
  endtask

  // test steps

  int pair_drops_expected = 0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stream_done();
    return act_entry >= plan_total && weight_entry >= plan_total && expected_results.size() == 0 && expected_forward.size() == 0;
  endfunction

  task automatic wait_done(int limit);
    int start;
    start = cycle;
    while (!stream_done()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("streams not done after %0d cycles: act entry %0d beat %0d, weight entry %0d beat %0d, %0d results and %0d forward beats outstanding",
                       limit, act_entry, act_beat, weight_entry, weight_beat, expected_results.size(), expected_forward.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_entry(int entry, int limit);
    int start;
    start = cycle;
    while (!entry_finished(entry)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("results of plan entry %0d not done after %0d cycles", entry, limit));
        finish_run();
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b1;
    repeat (RESET_SETTLE) @(posedge reg_clk);
    register_checking = 1'b1;
    wait_cycles(4);
    #0.3;
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic set_gaps(int act, int weight, int result, int forward);
    act_gap_percent = act;
    weight_gap_percent = weight;
    result_gap_percent = result;
    forward_gap_percent = forward;
  endtask

  task automatic set_stalls(int pause_permille, int stall_permille);
    act_pause_permille = pause_permille;
    weight_pause_permille = pause_permille;
    result_stall_permille = stall_permille;
    forward_stall_permille = stall_permille;
  endtask

  // counters and status with every stream idle
  task automatic final_registers();
    wait_cycles(2 * COUNTER_LAG + 64);
    counter_events[3] = pair_drops_expected + counter_base_high[3];
    wait_cycles(2 * COUNTER_LAG);
    status_expected = 0;
    register_sweep_reads();
    status_expected = -1;
    $display("%s: counters read back: results %0d, vectors %0d, act drops %0d, pair drops %0d",
             test_name, counter_events[0] - counter_base_low[0], counter_events[1] - counter_base_low[1],
             counter_events[2] - counter_base_low[2], counter_events[3] - counter_base_low[3]);
  endtask

  task automatic test_workload();
    int first;
    int last;
    real per_block;
    string intervals;

    for (int v = 0; v < vector_total; v++)
      add_entry(v, vector_tag[v]);
    start_up();
    sources_on = 1'b1;
    wait_done(40000);

    // The steady state starts at the third vector and spans whole pairs of one-block vectors, since the table sides alternate.
    first = 2;
    last = first;
    if (plan_total > first && vector_weight_beats[plan_vector[first]] == GROUPS)
      while (last + 1 < plan_total && vector_weight_beats[plan_vector[last + 1]] == GROUPS)
        last++;
    if ((last - first) % 2 != 0)
      last--;
    if (last - first < 4) begin
      fail($sformatf("workload case has %0d back-to-back one-block vectors after the first two; at least five are needed", last - first + 1));
    end
    else begin
      per_block = real'(first_result_cycle[last] - first_result_cycle[first]) / real'(last - first);
      intervals = "";
      for (int k = 1; k < plan_total; k++)
        intervals = {intervals, $sformatf(" %0d", first_result_cycle[k] - first_result_cycle[k - 1])};

      // one row block every GROUPS cycles at full rate, back-to-back one-block vectors included
      for (int k = 1; k < plan_total; k++)
        if (first_result_cycle[k] - first_result_cycle[k - 1] > vector_weight_beats[plan_vector[k - 1]])
          fail($sformatf("first results of plan entries %0d and %0d are %0d cycles apart, %0d at the most",
                         k - 1, k, first_result_cycle[k] - first_result_cycle[k - 1], vector_weight_beats[plan_vector[k - 1]]));
      $display("workload: cycles between the first results of consecutive vectors:%s", intervals);
      $display("workload: steady state over entries %0d to %0d, first results at cycles %0d and %0d",
               first, last, first_result_cycle[first], first_result_cycle[last]);
      $display("FIGURE cycles_per_block %.2f", per_block);
    end
    final_registers();
  endtask

  task automatic test_multiblock();
    int pass_order [4] = '{0, 7, 5, 1};

    // each pass moves the second slice of the extreme vector to another slice of the tile
    for (int pass = 0; pass < 4; pass++)
      for (int v = 0; v < vector_total; v++)
        add_entry(v, vector_tag[v] + pass * vector_total, pass_order[pass]);
    set_gaps(25, 20, 15, 15);
    set_stalls(3, 2);
    start_up();
    sources_on = 1'b1;
    wait_done(200000);
    final_registers();
  endtask

  task automatic test_two_passes();
    for (int v = 0; v < vector_total; v++)
      add_entry(v, vector_tag[v]);
    start_up();
    sources_on = 1'b1;
    wait_done(40000);

    set_gaps(20, 20, 10, 10);
    set_stalls(2, 1);
    for (int v = 0; v < vector_total; v++)
      add_entry(v, vector_tag[v] + vector_total, 5);
    wait_done(100000);

    set_gaps(0, 0, 0, 0);
    set_stalls(0, 0);
    for (int v = 0; v < vector_total; v++)
      add_entry(v, vector_tag[v] + 2 * vector_total, v + 1);
    wait_done(40000);
    final_registers();
  endtask

  // The lost activations are 160 tags older than the next build and the flushed table set is 100 tags older than its
  // weights, so that both comparisons depend on bit 7 of the difference. Tags 255 and 0 meet across the wrap.
  task automatic test_pairing();
    add_entry(0, 250, 0);
    add_entry(1 % vector_total, 251, 1, 100, 1'b1, 1'b0);
    add_entry(2 % vector_total, 91, 2);
    add_entry(3 % vector_total, 92, 3, GROUPS, 1'b0, 1'b0);
    add_entry(4 % vector_total, 192, 4);
    add_entry(5 % vector_total, 255, 5, GROUPS - 1, 1'b1, 1'b0);
    add_entry(0, 0, 6, GROUPS, 1'b0, 1'b0);
    add_entry(1 % vector_total, 1, 7, GROUPS, 1'b0, 1'b0);
    add_entry(2 % vector_total, 2, 6);
    add_entry(3 % vector_total, 3, 7);
    add_entry(4 % vector_total, 4, 0, 1, 1'b0, 1'b0);
    add_entry(5 % vector_total, 5, 5);
    pair_drops_expected = 5;
    set_gaps(5, 5, 5, 5);
    start_up();
    sources_on = 1'b1;
    wait_done(100000);
    final_registers();
  endtask

  task automatic check_restart(int acts_before, int weights_before);
    wait_cycles(RESTART_LIMIT);
    if (act_transfers == acts_before)
      fail($sformatf("no activation beat taken within %0d cycles after rst_n rose", RESTART_LIMIT));
    if (weight_transfers == weights_before)
      fail($sformatf("no weight beat taken within %0d cycles after rst_n rose", RESTART_LIMIT));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int number;
    int identity;
    int acts_before;
    int weights_before;
    bit results_pending;
    bit forward_pending;
    realtime rise_time;

    for (int pass = 0; pass < 3; pass++)
      for (int v = 0; v < vector_total; v++)
        add_entry(v, vector_tag[v] + pass * vector_total, plan_total);
    start_up();
    sources_on = 1'b1;
    register_write(SCRATCH, 32'h1234_5678);
    register_read(SCRATCH, value);
    wait_entry(1, 20000);

    // idle with a row block half done so that the clock gates close
    weight_stop_entry = 3;
    weight_stop_beat = 100;
    act_stop_entry = 5;
    act_stop_beat = 60;
    while (!(weight_entry == 3 && weight_beat == 100)) begin
      @(posedge clk);
      if (cycle > 40000) begin
        fail("weight source never reached its stop point");
        finish_run();
      end
    end
    wait_cycles(400);

    // rst_n in mid-vector while the sources resume, and a read raised under it
    weight_stop_entry = -1;
    act_stop_entry = -1;
    wait_cycles(3);
    #0.31;
    rst_n = 1'b0;
    wait_cycles(6);
    register_push(1'b0, SCRATCH, '0, 1'b0, number);
    wait_cycles(30);
    #0.53;
    rst_n = 1'b1;
    rise_time = $realtime;
    acts_before = act_transfers;
    weights_before = weight_transfers;
    check_restart(acts_before, weights_before);
    register_wait(number);
    if (register_ack_time[number % 256] < rise_time)
      fail("a read raised under rst_n was acknowledged before rst_n rose");
    if (register_result[number % 256] !== 32'h0)
      fail($sformatf("SCRATCH read raised under rst_n returned %h, expected the reset value 0", register_result[number % 256]));
    $display("reset_core: first reset at the idle point, sources restart at plan entry %0d", restart_entry);
    register_sweep_reads();
    register_write(SCRATCH, 32'hCAFE_F00D);
    register_read(SCRATCH, value);

    // rst_n with both outputs stalled and full
    wait_entry(restart_entry + 1, 20000);
    result_hold = 1'b1;
    forward_hold = 1'b1;
    wait_cycles(600);
    results_pending = res_valid;
    forward_pending = fwd_valid;
    #0.27;
    rst_n = 1'b0;
    wait_cycles(8);
    register_push(1'b0, ID, '0, 1'b1, identity);
    wait_cycles(12);
    result_hold = 1'b0;
    forward_hold = 1'b0;
    wait_cycles(10);
    #0.61;
    rst_n = 1'b1;
    check_restart(act_transfers, weight_transfers);
    register_wait(identity);
    if (!results_pending || !forward_pending)
      fail($sformatf("second reset did not meet pending outputs: res_valid %b fwd_valid %b", results_pending, forward_pending));
    $display("reset_core: second reset with both outputs stalled, sources restart at plan entry %0d", restart_entry);

    wait_done(60000);
    final_registers();
  endtask

  // one access cut by reg_rst_n while the requester holds reg_req
  // The access must be acknowledged after the reset, and a write must have been made.
  task automatic register_cut(bit write, logic [31:0] data, int delay_edges, bit after_ack, bit releasing, real reset_ns);
    int number;
    int identity;
    logic [31:0] prior;
    realtime reset_end;

    prior = scratch_value;
    requester_hold_edges = after_ack ? 12 : 0;
    register_push(write, SCRATCH, data, 1'b0, number);
    register_started(number);
    if (releasing) begin
      while (requester_state != RELEASING)
        @(posedge reg_clk);
    end
    else if (after_ack) begin
      while (requester_state != HOLDING)
        @(posedge reg_clk);
    end
    else begin
      repeat (delay_edges) @(posedge reg_clk);
    end
    #1.1;
    reg_rst_n = 1'b0;
    #(reset_ns);
    reg_rst_n = 1'b1;
    reset_end = $realtime;
    requester_hold_edges = 0;
    register_push(1'b0, ID, '0, 1'b1, identity);
    register_wait(identity);

    if (!releasing && register_ack_time[number % 256] < reset_end)
      fail($sformatf("access cut by reg_rst_n at %0d edges was not acknowledged after the reset", delay_edges));
    if (write) begin
      scratch_value = data;
    end
    else if (register_result[number % 256] !== prior) begin
      fail($sformatf("read cut by reg_rst_n returned %h, expected %h", register_result[number % 256], prior));
    end
    register_read(SCRATCH, prior);
  endtask

  // reg_rst_n low for width reg_clk edges and one SCRATCH access raised on edge raise_edge, both counted from the
  // first edge that samples reg_rst_n low, so raise_edge = width is the first edge that samples it high again
  task automatic register_pulse_request(int width, int raise_edge, bit write);
    logic [31:0] prior;
    logic [31:0] data;
    logic [31:0] value;
    int number;
    int slot;
    int planned_edge;
    int errors_before;
    realtime reset_end;

    while (plan_total < weight_entry + 3)
      add_next_entry();
    prior = 32'h9000_0000 | (width << 8) | (raise_edge << 4) | write;
    data = 32'hC000_0000 | (width << 8) | (raise_edge << 4) | write;
    register_write(SCRATCH, prior);
    if (stream_done())
      fail("streams idle before a reg_rst_n pulse");
    errors_before = errors;

    @(posedge reg_clk);
    #0.7;
    reg_rst_n = 1'b0;
    for (int i = 0; i <= width || i <= raise_edge; i++) begin
      if (i == width) begin
        reg_rst_n = 1'b1;
        reset_end = $realtime;
      end
      if (i == raise_edge) begin
        if (requester_state != IDLE || register_queue.size() != 0)
          fail("requester busy at a planned request");
        register_push(write, SCRATCH, data, 1'b0, number);
        planned_edge = register_edge + 1;
      end
      @(posedge reg_clk);
      #0.7;
    end
    register_wait(number);

    slot = number % 256;
    if (register_raise_edge[slot] != planned_edge)
      fail($sformatf("request for edge %0d of a %0d-edge reg_rst_n pulse raised on another edge", raise_edge, width));
    if (register_ack_time[slot] < reset_end)
      fail($sformatf("request raised on edge %0d of a %0d-edge reg_rst_n pulse acknowledged under the reset", raise_edge, width));
    if (write) begin
      register_read(SCRATCH, value, 1'b0);
      if (value !== data)
        fail($sformatf("write raised on edge %0d of a %0d-edge reg_rst_n pulse: SCRATCH reads %h, expected %h",
                       raise_edge, width, value, data));
      scratch_value = data;
    end
    else if (register_result[slot] !== prior) begin
      fail($sformatf("read raised on edge %0d of a %0d-edge reg_rst_n pulse returned %h, expected %h",
                     raise_edge, width, register_result[slot], prior));
    end
    repeat (8) @(posedge reg_clk);
    if (errors > errors_before && write)
      $display("reset_reg: errors above came with a write raised on edge %0d of a %0d-edge reg_rst_n pulse", raise_edge, width);
    if (errors > errors_before && !write)
      $display("reset_reg: errors above came with a read raised on edge %0d of a %0d-edge reg_rst_n pulse", raise_edge, width);
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    int number;
    int identity;

    for (int pass = 0; pass < 2; pass++)
      for (int v = 0; v < vector_total; v++)
        add_entry(v, vector_tag[v] + pass * vector_total, plan_total);
    set_gaps(10, 10, 10, 10);
    start_up();
    sources_on = 1'b1;
    register_write(SCRATCH, 32'h0F0F_0F0F);
    register_read(SCRATCH, value);

    register_cut(1'b1, 32'h1111_0001, 1, 1'b0, 1'b0, 32.0);
    register_cut(1'b1, 32'h2222_0002, 2, 1'b0, 1'b0, 32.0);
    register_cut(1'b1, 32'h3333_0003, 0, 1'b1, 1'b0, 32.0);
    register_cut(1'b0, '0, 2, 1'b0, 1'b0, 32.0);
    register_cut(1'b1, 32'h5555_0005, 2, 1'b0, 1'b0, 5.0);
    register_cut(1'b0, '0, 0, 1'b1, 1'b0, 5.0);
    register_cut(1'b1, 32'h6666_0006, 0, 1'b0, 1'b1, 5.0);

    // A requester that is reset as well drops its request, so the write is made once or not at all.
    requester_follows_reset = 1'b1;
    register_push(1'b1, SCRATCH, 32'h7777_0007, 1'b0, number);
    register_started(number);
    repeat (2) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b0;
    register_push(1'b0, ID, '0, 1'b1, identity);
    #32.0;
    reg_rst_n = 1'b1;
    register_wait(identity);
    requester_follows_reset = 1'b0;
    scratch_other = 32'h7777_0007;
    scratch_other_valid = 1'b1;
    register_read(SCRATCH, value);
    $display("reset_reg: SCRATCH after a dropped write reads %h", value);

    // requests on the first edge out of reg_rst_n pulses of one to four edges, and on later edges
    for (int width = 1; width <= 4; width++)
      for (int write = 1; write >= 0; write--)
        for (int late = 0; late < (width == 1 ? 6 : 2); late++)
          register_pulse_request(width, width + late, write[0]);

    // requests raised under reg_rst_n
    for (int width = 1; width <= 4; width++)
      for (int write = 1; write >= 0; write--)
        register_pulse_request(width, width - 1, write[0]);
    register_pulse_request(8, 0, 1'b1);
    register_pulse_request(8, 0, 1'b0);

    register_sweep_reads();
    wait_done(60000);
    final_registers();
  endtask

  // the rst_n edge falls from 1 ns to 5 ns after the reg_clk edge that raises reg_req, around the edge that registers it
  task automatic test_reset_sweep();
    localparam int STEPS = 20;
    logic [31:0] prior;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    int number;
    int access;
    int planned;
    int rise;
    int taken_count [2];
    int waited_count [2];
    bit taken;
    bit previous_taken;
    string outcome;
    real offset;
    realtime target;
    realtime rise_time;

    for (int v = 0; v < vector_total && v < 4; v++)
      add_entry(v, vector_tag[v], 7 - v);
    start_up();
    taken_count = '{0, 0};
    waited_count = '{0, 0};

    for (int write = 1; write >= 0; write--) begin
      for (int step = 0; step < STEPS; step++) begin
        offset = -3.0 + step * reg_clk_period / STEPS;
        prior = 32'h5000_0000 | (step << 8) | write;
        data = 32'hA000_0000 | (step << 8) | write;
        register_write(SCRATCH, prior);
        register_read(SCRATCH, value);
        wait_cycles(4);

        register_push(write[0], SCRATCH, data, 1'b0, number);
        register_started(number);
        target = register_request_time[number % 256] + reg_clk_period + offset;
        if (target < $realtime)
          fail($sformatf("sweep point %.2f ns passed before the request was seen", reg_clk_period + offset));
        else
          #(target - $realtime);
        rst_n = 1'b0;
        wait_cycles(48);
        #0.29;
        rst_n = 1'b1;
        rise_time = $realtime;
        register_wait(number);
        taken = register_ack_time[number % 256] < rise_time;
        outcome = "waited";
        if (taken)
          outcome = "taken";

        if (write) begin
          register_read(SCRATCH, value, 1'b0);
          expected = taken ? 32'h0 : data;
          if (value !== expected)
            fail($sformatf("write with rst_n %.2f ns after the request edge (%s): SCRATCH reads %h, expected %h",
                           reg_clk_period + offset, outcome, value, expected));
          scratch_value = value;
        end
        else begin
          value = register_result[number % 256];
          expected = taken ? prior : 32'h0;
          if (value !== expected)
            fail($sformatf("read with rst_n %.2f ns after the request edge (%s): returned %h, expected %h",
                           reg_clk_period + offset, outcome, value, expected));
        end
        if (taken)
          taken_count[write]++;
        else
          waited_count[write]++;
        if (step > 0 && taken != previous_taken && write)
          $display("reset_sweep: writes are taken with rst_n falling %.2f ns or more after the request edge", reg_clk_period + offset);
        if (step > 0 && taken != previous_taken && !write)
          $display("reset_sweep: reads are taken with rst_n falling %.2f ns or more after the request edge", reg_clk_period + offset);
        previous_taken = taken;
        wait_cycles(8);
      end
    end
    $display("reset_sweep: writes taken %0d, waited %0d; reads taken %0d, waited %0d",
             taken_count[1], waited_count[1], taken_count[0], waited_count[0]);
    if (taken_count[0] == 0 || taken_count[1] == 0 || waited_count[0] == 0 || waited_count[1] == 0)
      fail("the sweep did not cross the point at which the clk side takes a request");

    // rst_n rising so that the tile leaves reset from three edges after the access edge to four edges before it
    // Every access is made after the reset, on the first edge out of it at the earliest.
    for (int write = 1; write >= 0; write--) begin
      for (int offset = -3; offset <= 4; offset++) begin
        prior = 32'h6000_0000 | ((offset + 8) << 8) | write;
        data = 32'hB000_0000 | ((offset + 8) << 8) | write;
        register_write(SCRATCH, prior);
        @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        wait_cycles(12);

        register_timed(write[0], SCRATCH, data, 1'b0, number, planned);
        access = planned < 0 ? cycle + 11 : planned;
        rise = access - offset - RESET_DELAY;
        if (rise - 1 <= cycle)
          fail($sformatf("rising sweep point %0d passed before the request was raised", offset));
        while (cycle < rise - 1)
          @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        register_wait(number);
        check_timed(number, planned);

        if (write) begin
          register_read(SCRATCH, value, 1'b0);
          if (value !== data)
            fail($sformatf("write made %0d edges after the end of rst_n: SCRATCH reads %h, expected %h", offset, value, data));
          scratch_value = value;
        end
        else if (register_result[number % 256] !== 32'h0) begin
          fail($sformatf("read made %0d edges after the end of rst_n returned %h, expected the reset value 0",
                         offset, register_result[number % 256]));
        end
        wait_cycles(8);
      end
    end

    sources_on = 1'b1;
    wait_done(20000);
    final_registers();
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] again;
    int number;
    int access;
    int reads_before;
    bit met;

    start_up();

    // idle port
    register_sweep_reads();
    register_write(SCRATCH, 32'hFFFF_FFFF);
    register_read(SCRATCH, value);
    register_write(SCRATCH, 32'h0000_0000);
    register_read(SCRATCH, value);
    register_write(SCRATCH, 32'hA5A5_A5A5);
    register_read(SCRATCH, value);
    register_write(SCRATCH, 32'h5A5A_5A5A);
    register_write(ID, 32'hFFFF_FFFF);
    register_write(STATUS, 32'hFFFF_FFFF);
    for (int a = 7; a < 16; a++)
      register_write(a[3:0], 32'hFFFF_FFFF);
    register_sweep_reads();

    // back to back while the core streams
    for (int v = 0; v < 4 && v < vector_total; v++)
      add_entry(v, vector_tag[v], v + 2);
    sources_on = 1'b1;
    while (!stream_done()) begin
      for (int a = 0; a < 16; a++)
        register_push(1'b0, a[3:0], '0, 1'b1, number);
      register_push(1'b1, SCRATCH, $urandom, 1'b1, number);
      register_push(1'b0, SCRATCH, '0, 1'b1, number);
      register_wait(number);
    end

    // back to back while results stall
    result_hold = 1'b1;
    for (int v = 4; v < 6 && v < vector_total; v++)
      add_entry(v, vector_tag[v], v + 2);
    wait_cycles(1500);
    register_sweep_reads();
    register_read(STATUS, value, 1'b0);
    if (!value[0])
      fail($sformatf("STATUS %h with results waiting in the FIFO", value));
    register_read(RESULT_COUNT, value);
    wait_cycles(200);
    register_read(RESULT_COUNT, again);
    if (again != value)
      fail($sformatf("RESULT_COUNT moved from %0d to %0d with res_ready low", value, again));
    register_write(RESULT_COUNT, 32'h0);
    register_read(RESULT_COUNT, value);
    register_write(VECTOR_COUNT, 32'h1);
    register_read(VECTOR_COUNT, value);
    result_hold = 1'b0;
    wait_done(20000);
    wait_cycles(2 * COUNTER_LAG + 64);
    status_expected = 0;
    register_sweep_reads();
    status_expected = -1;

    // builds whose weights have not started
    weight_stop_entry = plan_total;
    weight_stop_beat = 0;
    add_entry(6 % vector_total, vector_tag[6 % vector_total] + 64, 3);
    wait_cycles(800);
    status_expected = 3'b010;
    register_sweep_reads();
    add_entry(7 % vector_total, vector_tag[7 % vector_total] + 64, 6);
    wait_cycles(800);
    status_expected = 3'b100;
    register_sweep_reads();
    status_expected = -1;
    weight_stop_entry = -1;
    wait_done(20000);

    // a clear on the edge of an increment, with a burst of results over it
    met = 1'b0;
    for (int attempt = 0; attempt < 4 && !met; attempt++) begin
      result_hold = 1'b1;
      for (int v = 0; v < 2; v++)
        add_entry(v, vector_tag[v] + 96 + 2 * attempt, 4);
      wait_cycles(1500);
      register_timed(1'b1, RESULT_COUNT, '0, 1'b1, number, access);
      if (access >= 0)
        while (cycle < access - 8)
          @(posedge clk);
      result_hold = 1'b0;
      register_wait(number);
      check_timed(number, access);
      if (access >= 0) begin
        met = events_at(0, access - 1) - events_at(0, access - 2) == 1;
        if (!met)
          fail($sformatf("no result transfer on clk edge %0d, the edge before the clear", access - 1));
      end
      wait_done(20000);
      reads_before = exact_reads;
      register_read(RESULT_COUNT, value);
      if (access >= 0 && exact_reads != reads_before + 1)
        fail("RESULT_COUNT after the clear was not checked exactly");
      $display("regport: clear on clk edge %0d met an increment, RESULT_COUNT reads %0d after the burst", access, value);
    end
    if (!met)
      fail("no clear met an increment");

    // write clears
    wait_cycles(2 * COUNTER_LAG + 64);
    for (int a = 2; a < 6; a++)
      register_write(a[3:0], 32'hFFFF_FFFF);
    register_sweep_reads();
    final_registers();
  endtask

  // The weights stop at a vector boundary until both table sides and both activation sides are full, then go on
  // for one vector at a time. Each build then frees one activation side while the other still waits for its build.
  task automatic test_vector_holds();
    int holds [6] = '{1000, 1000, 1000, 1000, 300, 40};

    while (plan_total < 4)
      add_next_entry();
    start_up();
    sources_on = 1'b1;
    foreach (holds[k]) begin
      while (plan_total < weight_entry + 8)
        add_next_entry();
      weight_stop_entry = weight_entry + 1;
      weight_stop_beat = 0;
      wait_weight_beat(weight_stop_entry, 0);
      wait_cycles(holds[k]);
    end
    weight_stop_entry = -1;
    wait_done(40000);
    final_registers();
  endtask

  // a failure of +test=rows that is printed even past the first errors of fail(), which the result words may fill
  function automatic void rows_fail(string message);
    $display("rows: FAIL %s", message);
    fail(message);
  endfunction

  // Twelve one-block vectors at full rate, built in the bench (build_rows_case), checked at the bench's ROWS: every
  // result word (value, row and tag), the result count of ROWS a vector, no input stream held up for good, both
  // readies high once everything is sent, and ID, RESULT_COUNT, VECTOR_COUNT and STATUS read at the end.
  task automatic test_rows();
    localparam int VECTORS = ROWS_VECTORS;
    // at full rate a stream waits at most about two vectors' time: the first weights for their tables, the
    // activations while two vectors wait for their tables
    localparam int STALL_LIMIT = 4 * GROUPS;
    int limit;
    int start;
    int w_stall;
    int act_stall;
    int w_stall_most;
    int act_stall_most;
    int interval_most;
    bit done;
    logic [31:0] id_value;
    logic [31:0] result_count;
    logic [31:0] vector_count;
    logic [31:0] status;

    // a wrong design may get every result wrong, and the registers are still to be read at the end
    error_limit = 100000;
    for (int v = 0; v < VECTORS; v++)
      add_entry(v, vector_tag[v]);
    start_up();
    sources_on = 1'b1;

    limit = (VECTORS + 8) * 2 * GROUPS;
    start = cycle;
    w_stall = 0;
    act_stall = 0;
    w_stall_most = 0;
    act_stall_most = 0;
    while (!stream_done() && cycle - start < limit && w_stall <= STALL_LIMIT && act_stall <= STALL_LIMIT) begin
      @(posedge clk);
      w_stall = w_valid && !w_ready ? w_stall + 1 : 0;
      act_stall = act_valid && !act_ready ? act_stall + 1 : 0;
      if (w_stall > w_stall_most)
        w_stall_most = w_stall;
      if (act_stall > act_stall_most)
        act_stall_most = act_stall;
    end
    done = stream_done();
    if (!done) begin
      if (w_stall > STALL_LIMIT || act_stall > STALL_LIMIT)
        rows_fail($sformatf("inputs held up for good: w_ready low for %0d cycles with w_valid high, act_ready low for %0d with act_valid high",
                            w_stall, act_stall));
      else
        rows_fail($sformatf("streams not done after %0d cycles", limit));
      // the sources stop, so that only the registers are left to read
      sources_on = 1'b0;
    end
    wait_cycles(2 * COUNTER_LAG + 64);
    if (done && !(w_ready && act_ready))
      rows_fail($sformatf("w_ready %b act_ready %b with every input sent and every result returned", w_ready, act_ready));
    $display("rows: ROWS %0d: %0d of %0d results returned, %0d wrong, %0d not returned",
             ROWS, counter_events[0], VECTORS * ROWS, result_mismatches, expected_results.size());

    // one row block every GROUPS cycles at full rate (interface, Throughput)
    interval_most = 0;
    for (int k = 1; k < plan_total; k++)
      if (first_result_cycle[k] >= 0 && first_result_cycle[k - 1] >= 0
          && first_result_cycle[k] - first_result_cycle[k - 1] > interval_most)
        interval_most = first_result_cycle[k] - first_result_cycle[k - 1];
    if (done && interval_most > GROUPS)
      rows_fail($sformatf("first results of consecutive vectors up to %0d cycles apart, %0d at the most", interval_most, GROUPS));
    if (done)
      $display("rows: first results of consecutive vectors at most %0d cycles apart", interval_most);
    $display("rows: %0d of %0d weight beats and %0d of %0d activation beats taken; w_ready %b act_ready %b at the end; longest wait w %0d act %0d cycles",
             weight_transfers, VECTORS * GROUPS, act_transfers, VECTORS * GROUPS, w_ready, act_ready, w_stall_most, act_stall_most);

    register_read(ID, id_value);
    register_read(RESULT_COUNT, result_count);
    register_read(VECTOR_COUNT, vector_count);
    register_read(STATUS, status, 1'b0);
    $display("rows: ID %h RESULT_COUNT %0d VECTOR_COUNT %0d STATUS %h; expected %h, %0d, %0d, 0",
             id_value, result_count, vector_count, status, ID_VALUE, VECTORS * ROWS, VECTORS);
    if (result_mismatches != 0)
      rows_fail($sformatf("%0d result words wrong (value, row or tag)", result_mismatches));
    if (result_count !== 32'(VECTORS * ROWS))
      rows_fail($sformatf("RESULT_COUNT %0d at the end, expected %0d", result_count, VECTORS * ROWS));
    if (vector_count !== 32'(VECTORS))
      rows_fail($sformatf("VECTOR_COUNT %0d at the end, expected %0d", vector_count, VECTORS));
    if (status !== 32'h0)
      rows_fail($sformatf("STATUS %h at the end, expected 0 (no result waiting, no table set built without its weights)", status));
  endtask

  // rst_n low for exactly this many rising clk edges
  task automatic pulse_reset(int edges);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic wait_weight_beat(int entry, int beat);
    int start;
    start = cycle;
    while (!(weight_entry >= entry && weight_beat == beat)) begin
      @(posedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("weight source never reached beat %0d of plan entry %0d", beat, entry));
        finish_run();
      end
    end
  endtask

  // The pulses fall from beat 240 of a row block to past its results, so that one reset meets the block and the next
  // build in every stage, and some of them last a single edge.
  task automatic test_reset_pulse();
    int offsets [16] = '{0, 5, 10, 14, 17, 20, 23, 26, 30, 35, 41, 48, 56, 65, 75, 88};
    int widths [16] = '{1, 1, 2, 1, 1, 3, 1, 1, 2, 1, 1, 4, 1, 1, 2, 1};
    int weight_groups [11] = '{0, 1, 2, 31, 32, 33, 127, 128, 224, 254, 255};
    int act_groups [6] = '{0, 1, 2, 128, 254, 255};
    int next;
    int number;

    while (plan_total < 12)
      add_next_entry();
    start_up();

    // idle with every clock gate closed, then traffic with single bubbles at block and vector edges
    wait_cycles(300);
    foreach (weight_groups[k])
      weight_bubble[weight_groups[k]] = 1'b1;
    foreach (act_groups[k])
      act_bubble[act_groups[k]] = 1'b1;
    sources_on = 1'b1;
    wait_entry(1, 20000);
    weight_bubble = '{default: 1'b0};
    act_bubble = '{default: 1'b0};

    // both table sides built while the weights wait at a vector boundary, then back to back
    weight_stop_entry = weight_entry + 2;
    weight_stop_beat = 0;
    wait_weight_beat(weight_stop_entry, 0);
    wait_cycles(900);
    weight_stop_entry = -1;

    next = weight_entry + 1;
    for (int i = 0; i < 16; i++) begin
      while (plan_total < next + 4)
        add_next_entry();
      wait_weight_beat(next, 240);
      wait_cycles(offsets[i]);
      pulse_reset(widths[i]);
      register_push(1'b0, ID, '0, 1'b1, number);
      wait_cycles(RESET_SETTLE + 1);
      next = restart_entry + 1;
    end
    while (plan_total < restart_entry + 4)
      add_next_entry();
    $display("reset_pulse: %0d pulses, sources restart at plan entry %0d of %0d after the last", 16, restart_entry, plan_total);
    register_wait(number);

    wait_done(60000);
    final_registers();
  endtask

  // run

  initial begin
    string case_name;
    string case_directory;
    int seed;

    case_directory = "tests/cases";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload", "regport", "vector_holds":
        case_name = "workload";
      "multiblock", "absmax", "special", "pairing", "arith":
        case_name = test_name;
      "reset_core", "reset_reg", "reset_sweep", "reset_pulse":
        case_name = "reset";
      "rows":
        case_name = "";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (test_name != "rows" && ROWS != CASE_ROWS) begin
      fail($sformatf("the cases of %s hold results of %0d rows, not ROWS %0d; only +test=rows runs at other row counts",
                     case_directory, CASE_ROWS, ROWS));
      finish_run();
      // $finish ends the run at the end of this time step; nothing after it may run
      @(posedge clk);
    end
    void'($value$plusargs("case=%s", case_name));
    void'($urandom(seed));
    if (test_name == "rows")
      build_rows_case(ROWS_VECTORS);
    else
      load_case(case_directory, case_name);

    case (test_name)
      "workload": test_workload();
      "multiblock": test_multiblock();
      "absmax", "special", "arith": test_two_passes();
      "pairing": test_pairing();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_sweep": test_reset_sweep();
      "reset_pulse": test_reset_pulse();
      "regport": test_regport();
      "vector_holds": test_vector_holds();
      "rows": test_rows();
      default: ;
    endcase
    wait_cycles(16);
    if (register_queue.size() != 0 || requester_state != IDLE)
      fail("register accesses left over at the end");
    $display("%s: reg_ack seen %0d to %0d reg_clk edges after reg_req rose, %0d RESULT_COUNT reads checked exactly",
             test_name, ack_edges_least, ack_edges_most, exact_reads);
    $display("%s: %0d requests had their acknowledges counted", test_name, requests_counted);
`ifdef SLICE_PORT_CHECKS
    report_first_beats();
`endif
    finish_run();
  end

  initial begin
    real limit_us;
    limit_us = 80.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %.0f us; act entry %0d beat %0d, weight entry %0d beat %0d, %0d results outstanding",
                   limit_us, act_entry, act_beat, weight_entry, weight_beat, expected_results.size()));
    finish_run();
  end

endmodule
