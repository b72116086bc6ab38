module gemv_tile
  import gemv_config::ROWS;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out,

  input  logic                w_valid,
  output logic                w_ready,
  input  logic                w_first,
  input  logic                w_last,
  input  logic [7:0]          w_tag,
  input  logic [64*ROWS-1:0]  w_data,
  input  logic [2*ROWS-1:0]   w_scale,

  input  logic                act_valid,
  output logic                act_ready,
  input  logic                act_first,
  input  logic [7:0]          act_tag,
  input  logic [255:0]        act_data,

  output logic                fwd_valid,
  input  logic                fwd_ready,
  output logic                fwd_first,
  output logic [7:0]          fwd_tag,
  output logic [255:0]        fwd_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [63:0]         res_data,

  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [3:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata
);

  localparam int SLICES = 4;
  localparam int SLICE_DATA = 16 * ROWS;
  localparam int SLICE_SCALE = ROWS / 2;
  localparam int BEAT_WIDTH = 10 + 2 * ROWS + 64 * ROWS;
  localparam int STAGE_WIDTH = 1 + SLICE_SCALE + SLICE_DATA;
  localparam int ACT_WIDTH = 9 + 256;

  // resets
  logic                  core_rst_n;
  logic [SLICES:0]       partition_rst_n;
  logic [3*SLICES+2:0]   region_rst_n;
  logic                  register_rst_n;
  logic                  register_settled;

  // region resets: three strip stages for each slice, then the weight,
  // activation and forward skid buffers
  gemv_tile_reset #(
    .PARTITIONS (SLICES + 1),
    .REGIONS    (3 * SLICES + 3)
  ) u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .region_rst_n    (region_rst_n),
    .register_rst_n  (register_rst_n),
    .register_settled (register_settled)
  );

  // scan chains are stitched after placement: two per partition, then the tile's own clk and reg_clk chains
  logic [2*SLICES+1:0] partition_scan_out;

  assign scan_out = 12'd0;

  // weight input skid
  logic                  head_valid;
  logic                  head_pop;
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_first;
  logic                  head_last;
  logic [7:0]            head_tag;
  logic [2*ROWS-1:0]     head_scale;
  logic [64*ROWS-1:0]    head_data;

  // The beat is held with each slice's scale and data side by side, one gate
  // group a slice, since the four fields run to opposite sides of the tile.
  logic [BEAT_WIDTH-1:0] beat_in;

  for (genvar s = 0; s < SLICES; s++) begin : g_beat_field
    assign beat_in[(SLICE_SCALE+SLICE_DATA)*s +: SLICE_SCALE+SLICE_DATA] =
      {w_scale[SLICE_SCALE*s +: SLICE_SCALE], w_data[SLICE_DATA*s +: SLICE_DATA]};
    assign {head_scale[SLICE_SCALE*s +: SLICE_SCALE], head_data[SLICE_DATA*s +: SLICE_DATA]} =
      head[(SLICE_SCALE+SLICE_DATA)*s +: SLICE_SCALE+SLICE_DATA];
  end

  logic                  head_load;
  logic                  head_spare_full;
  logic [BEAT_WIDTH-1:0] head_spare;

  assign beat_in[BEAT_WIDTH-1 -: 10] = {w_first, w_last, w_tag};
  assign {head_first, head_last, head_tag} = head[BEAT_WIDTH-1 -: 10];

  gemv_tile_skid #(
    .WIDTH       (BEAT_WIDTH),
    .GROUPS      (SLICES),
    .GROUP_WIDTH (SLICE_SCALE + SLICE_DATA)
  ) u_weight_skid (
    .clk         (clk),
    .rst_n       (region_rst_n[3*SLICES]),
    .test_enable (scan_en),
    .in_valid    (w_valid),
    .in_ready    (w_ready),
    .in_data     (beat_in),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    (head),
    .out_load    (head_load),
    .spare_full  (head_spare_full),
    .spare_out   (head_spare)
  );


  // build starts from the front end
  logic       build_start;
  logic [7:0] build_tag;
  logic       build_start_q;
  logic [7:0] build_tag_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      build_start_q <= 1'b0;
    end
    else begin
      build_start_q <= build_start;
    end
  end

  always_ff @(posedge clk) begin
    build_tag_q <= build_tag;
  end

  // weight release
  logic        beat_valid;
  logic        beat_last;
  logic        beat_flush;
  logic        block_queue_full;
  logic        block_start;
  logic [7:0]  block_tag;
  logic [23:0] block_row;
  logic        block_discard;
  logic        result_taken;
  logic        pair_dropped;
  logic [1:0]  pending_builds;

  gemv_tile_release #(
    .ROWS         (ROWS),
    .STRIP_STAGES (3)
  ) u_release (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .build_start      (build_start_q),
    .build_tag        (build_tag_q),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_tag         (head_tag),
    .head_load        (head_load),
    .spare_full       (head_spare_full),
    .spare_tag        (head_spare[BEAT_WIDTH-3 -: 8]),
    .in_tag           (w_tag),
    .head_pop         (head_pop),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .beat_flush       (beat_flush),
    .block_queue_full (block_queue_full),
    .block_start      (block_start),
    .block_tag        (block_tag),
    .block_row        (block_row),
    .block_discard    (block_discard),
    .result_taken     (result_taken),
    .pair_dropped     (pair_dropped),
    .pending_builds   (pending_builds)
  );

  // strip stages, the same depth to every slice
  // The release stage registers the release outcome beside u_release: flush
  // beats carry zero weights and scales, masked ahead of its registers, so
  // that the release logic drives only registers of its own region. Each
  // strip has its own copy of every stage's valid register (kept in
  // synthesis), and the near and far stages carry the beat along the strip to
  // its slice, with nothing but a register at each end of a hop.
  logic                   slice_w_valid [SLICES];
  logic                   slice_w_last [SLICES];
  logic [SLICE_SCALE-1:0] slice_w_scale [SLICES];
  logic [SLICE_DATA-1:0]  slice_w_data [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_strip
    logic                   release_valid;
    logic [STAGE_WIDTH-1:0] release_data;
    logic                   near_valid;
    logic [STAGE_WIDTH-1:0] near_data;
    logic [STAGE_WIDTH-1:0] far_data;

    gemv_tile_weight_stage #(
      .WIDTH (STAGE_WIDTH)
    ) u_release_stage (
      .clk         (clk),
      .rst_n       (region_rst_n[3*s]),
      .test_enable (scan_en),
      .in_valid    (beat_valid),
      .in_data     ({beat_last, head_scale[SLICE_SCALE*s +: SLICE_SCALE] & {SLICE_SCALE{!beat_flush}}, head_data[SLICE_DATA*s +: SLICE_DATA] & {SLICE_DATA{!beat_flush}}}),
      .out_valid   (release_valid),
      .out_data    (release_data)
    );

    gemv_tile_weight_stage #(
      .WIDTH (STAGE_WIDTH)
    ) u_near (
      .clk         (clk),
      .rst_n       (region_rst_n[3*s+1]),
      .test_enable (scan_en),
      .in_valid    (release_valid),
      .in_data     (release_data),
      .out_valid   (near_valid),
      .out_data    (near_data)
    );

    gemv_tile_weight_stage #(
      .WIDTH (STAGE_WIDTH)
    ) u_far (
      .clk         (clk),
      .rst_n       (region_rst_n[3*s+2]),
      .test_enable (scan_en),
      .in_valid    (near_valid),
      .in_data     (near_data),
      .out_valid   (slice_w_valid[s]),
      .out_data    (far_data)
    );

    assign {slice_w_last[s], slice_w_scale[s], slice_w_data[s]} = far_data;
  end

  // front end
  logic                  front_act_valid;
  logic                  front_act_ready;
  logic [ACT_WIDTH-1:0]  front_act;
  logic                  front_fwd_valid;
  logic                  front_fwd_ready;
  logic                  front_fwd_first;
  logic [7:0]            front_fwd_tag;
  logic [255:0]          front_fwd_data;
  logic [SLICES-1:0]     tb_valid;
  logic [8*SLICES-1:0]   tb_address;
  logic [98*SLICES-1:0]  tb_data;
  logic [32*SLICES-1:0]  tb_factor;
  logic [SLICES-1:0]     tb_ready;
  logic [2*SLICES-1:0]   build_grant;
  logic                  act_dropped;
  logic                  vector_loaded;

  gemv_tile_skid #(
    .WIDTH (ACT_WIDTH)
  ) u_act_skid (
    .clk         (clk),
    .rst_n       (region_rst_n[3*SLICES+1]),
    .test_enable (scan_en),
    .in_valid    (act_valid),
    .in_ready    (act_ready),
    .in_data     ({act_first, act_tag, act_data}),
    .out_valid   (front_act_valid),
    .out_ready   (front_act_ready),
    .out_data    (front_act)
  );

  gemv_front u_front (
    .clk           (clk),
    .rst_n         (partition_rst_n[SLICES]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[2*SLICES +: 2]),
    .scan_out      (partition_scan_out[2*SLICES +: 2]),
    .act_valid     (front_act_valid),
    .act_ready     (front_act_ready),
    .act_first     (front_act[264]),
    .act_tag       (front_act[263:256]),
    .act_data      (front_act[255:0]),
    .fwd_valid     (front_fwd_valid),
    .fwd_ready     (front_fwd_ready),
    .fwd_first     (front_fwd_first),
    .fwd_tag       (front_fwd_tag),
    .fwd_data      (front_fwd_data),
    .tb_valid      (tb_valid),
    .tb_address    (tb_address),
    .tb_data       (tb_data),
    .tb_factor     (tb_factor),
    .tb_ready      (tb_ready),
    .build_grant   (build_grant),
    .build_start   (build_start),
    .build_tag     (build_tag),
    .act_dropped   (act_dropped),
    .vector_loaded (vector_loaded)
  );

  // activation forward skid
  gemv_tile_skid #(
    .WIDTH (ACT_WIDTH)
  ) u_fwd_skid (
    .clk         (clk),
    .rst_n       (region_rst_n[3*SLICES+2]),
    .test_enable (scan_en),
    .in_valid    (front_fwd_valid),
    .in_ready    (front_fwd_ready),
    .in_data     ({front_fwd_first, front_fwd_tag, front_fwd_data}),
    .out_valid   (fwd_valid),
    .out_ready   (fwd_ready),
    .out_data    ({fwd_first, fwd_tag, fwd_data})
  );

  // slices
  logic        p_valid [SLICES];
  logic [31:0] p_data [SLICES];

  gemv_slice u_slice0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (partition_scan_out[1:0]),
    .w_valid     (slice_w_valid[0]),
    .w_last      (slice_w_last[0]),
    .w_data      (slice_w_data[0]),
    .w_scale     (slice_w_scale[0]),
    .tb_valid    (tb_valid[0]),
    .tb_ready    (tb_ready[0]),
    .tb_address  (tb_address[7:0]),
    .tb_data     (tb_data[97:0]),
    .tb_factor   (tb_factor[31:0]),
    .build_grant (build_grant[1:0]),
    .p_valid     (p_valid[0]),
    .p_data      (p_data[0])
  );

  gemv_slice u_slice1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (partition_scan_out[3:2]),
    .w_valid     (slice_w_valid[1]),
    .w_last      (slice_w_last[1]),
    .w_data      (slice_w_data[1]),
    .w_scale     (slice_w_scale[1]),
    .tb_valid    (tb_valid[1]),
    .tb_ready    (tb_ready[1]),
    .tb_address  (tb_address[15:8]),
    .tb_data     (tb_data[195:98]),
    .tb_factor   (tb_factor[63:32]),
    .build_grant (build_grant[3:2]),
    .p_valid     (p_valid[1]),
    .p_data      (p_data[1])
  );

  gemv_slice u_slice2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (partition_scan_out[5:4]),
    .w_valid     (slice_w_valid[2]),
    .w_last      (slice_w_last[2]),
    .w_data      (slice_w_data[2]),
    .w_scale     (slice_w_scale[2]),
    .tb_valid    (tb_valid[2]),
    .tb_ready    (tb_ready[2]),
    .tb_address  (tb_address[23:16]),
    .tb_data     (tb_data[293:196]),
    .tb_factor   (tb_factor[95:64]),
    .build_grant (build_grant[5:4]),
    .p_valid     (p_valid[2]),
    .p_data      (p_data[2])
  );

  gemv_slice u_slice3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (partition_scan_out[7:6]),
    .w_valid     (slice_w_valid[3]),
    .w_last      (slice_w_last[3]),
    .w_data      (slice_w_data[3]),
    .w_scale     (slice_w_scale[3]),
    .tb_valid    (tb_valid[3]),
    .tb_ready    (tb_ready[3]),
    .tb_address  (tb_address[31:24]),
    .tb_data     (tb_data[391:294]),
    .tb_factor   (tb_factor[127:96]),
    .build_grant (build_grant[7:6]),
    .p_valid     (p_valid[3]),
    .p_data      (p_data[3])
  );

  // adder tree across the slices
  // the slices run in lockstep, so slice 0 stands for all four valids
  logic        sum_valid;
  logic [31:0] sum;

  gemv_tile_adder_tree u_adder_tree (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .partial_valid (p_valid[0]),
    .partial       ({p_data[3], p_data[2], p_data[1], p_data[0]}),
    .sum_valid     (sum_valid),
    .sum           (sum)
  );

  // labels and result fifo
  logic        result_valid;
  logic [63:0] result_data;
  logic        results_waiting;

  gemv_tile_label #(
    .ROWS (ROWS)
  ) u_label (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .block_start      (block_start),
    .block_tag        (block_tag),
    .block_row        (block_row),
    .block_discard    (block_discard),
    .block_queue_full (block_queue_full),
    .sum_valid        (sum_valid),
    .sum              (sum),
    .result_valid     (result_valid),
    .result_data      (result_data)
  );

  logic        fifo_valid;
  logic        fifo_ready;
  logic [63:0] fifo_data;
  logic        fifo_waiting;

  gemv_tile_result_fifo #(
    .DEPTH (2 * ROWS),
    .WIDTH (64)
  ) u_result_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .push        (result_valid),
    .push_data   (result_data),
    .out_valid   (fifo_valid),
    .out_ready   (fifo_ready),
    .out_data    (fifo_data),
    .not_empty   (fifo_waiting)
  );

  // result output skid
  // res_ready arrives late in the cycle, so it only steers this skid and never the FIFO's pointers
  gemv_tile_skid #(
    .WIDTH (64)
  ) u_result_skid (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .in_valid    (fifo_valid),
    .in_ready    (fifo_ready),
    .in_data     (fifo_data),
    .out_valid   (res_valid),
    .out_ready   (res_ready),
    .out_data    (res_data)
  );

  assign results_waiting = fifo_waiting || res_valid;

  // status events, registered where they arrive
  logic vector_loaded_q;
  logic act_dropped_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_taken <= 1'b0;
      vector_loaded_q <= 1'b0;
      act_dropped_q <= 1'b0;
    end
    else begin
      result_taken <= res_valid && res_ready;
      vector_loaded_q <= vector_loaded;
      act_dropped_q <= act_dropped;
    end
  end

  // register port
  logic        access;
  logic        access_write;
  logic [3:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  gemv_tile_register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .reg_settled    (register_settled),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  gemv_tile_registers #(
    .ROWS (ROWS)
  ) u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .result_taken    (result_taken),
    .vector_loaded   (vector_loaded_q),
    .act_dropped     (act_dropped_q),
    .pair_dropped    (pair_dropped),
    .results_waiting (results_waiting),
    .pending_builds  (pending_builds)
  );

  // The four slices run in lock step from the first core reset on. Before it,
  // each holds the state it powered up in (in a gate-level run, a netlist's
  // inverting scan flops start opposite to the RTL's), so the check is armed by
  // that reset. The flag has no load outside the assertion and is not built.
  logic lock_step_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lock_step_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && lock_step_armed) begin
      assert (p_valid[1] == p_valid[0] && p_valid[2] == p_valid[0] && p_valid[3] == p_valid[0]);
    end
  end

endmodule
