module gemv_tile_release #(
  parameter int ROWS = 12,
  parameter int STRIP_STAGES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        build_start,
  input  logic [7:0]  build_tag,

  input  logic        head_valid,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [7:0]  head_tag,
  input  logic        head_load,
  input  logic        spare_full,
  input  logic [7:0]  spare_tag,
  input  logic [7:0]  in_tag,
  output logic        head_pop,

  output logic        beat_valid,
  output logic        beat_last,
  output logic        beat_flush,

  input  logic        block_queue_full,
  output logic        block_start,
  output logic [7:0]  block_tag,
  output logic [23:0] block_row,
  output logic        block_discard,

  input  logic        result_taken,

  output logic        pair_dropped,
  output logic [1:0]  pending_builds
);

  // a table is complete for a first beat on the slice ports 255 cycles after build_start leaves the
  // front end, of which the build_start register, the timer load and the strip stages take their share
  localparam int RELEASE_DELAY = 255 - 2 - STRIP_STAGES;
  localparam int CREDITS = 2 * ROWS;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef enum logic [1:0] {
    SEEK,
    STREAM,
    FLUSH
  } mode_t;

  mode_t                  mode;
  logic [7:0]             group;
  logic [7:0]             vector_tag;
  logic [23:0]            next_row;
  logic [7:0]             pending_tag [2];
  logic [1:0]             pending_count;
  logic [7:0]             timer;
  logic                   timer_done;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  logic       build_pending;
  logic       build_complete;
  logic [1:0] pending_select;
  logic [2:0] equal_by_head;
  logic [2:0] older_by_head;
  logic [1:0] head_select;
  logic       tag_equal;
  logic       tag_older;
  logic       result_room;
  logic       block_room;
  logic       decide;
  logic       release_vector;
  logic       drop_vector;
  logic       start_flush;
  logic       continue_vector;
  logic       next_block;
  logic       drop_beat;
  logic       build_taken;

  // head against the oldest pending build
  // only the newest build can still be running, so with two pending the oldest is complete
  assign build_pending = pending_count != 2'd0;
  assign build_complete = pending_count == 2'd2 || timer_done;
  assign block_room = !block_queue_full;

  // The tag comparison is registered from the values that the head and the
  // oldest pending tag take at the next edge, so that the decisions below
  // start from a flop. Taken from the registers themselves, it set the
  // release logic's longest paths to the skid's and release stages'
  // clock-gate enables (missed by 30.7 ps at the tree stage). Every head
  // candidate (held, spare, input port) is compared with every pending
  // candidate (oldest, second, new build) and the results are selected
  // after, so that a tag from the port passes one comparator only.
  always_comb begin
    pending_select = 2'd0;
    if (build_taken) begin
      pending_select = 2'd1;
    end
    if (build_start && (pending_count == 2'd0 || (pending_count == 2'd1 && build_taken))) begin
      pending_select = 2'd2;
    end
  end

  for (genvar h = 0; h < 3; h++) begin : g_head
    logic [7:0] candidate;
    logic [2:0] equal;
    logic [2:0] older;

    assign candidate = h == 0 ? head_tag : (h == 1 ? spare_tag : in_tag);

    for (genvar p = 0; p < 3; p++) begin : g_pending
      logic [7:0] pending;
      logic [7:0] distance;

      assign pending = p == 0 ? pending_tag[0] : (p == 1 ? pending_tag[1] : build_tag);
      assign distance = candidate - pending;
      assign equal[p] = candidate == pending;
      assign older[p] = distance[7];
    end

    assign equal_by_head[h] = equal[pending_select];
    assign older_by_head[h] = older[pending_select];
  end

  assign head_select = !head_load ? 2'd0 : (spare_full ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    tag_equal <= equal_by_head[head_select];
    tag_older <= older_by_head[head_select];
  end

  // decisions
  assign decide = head_valid && head_first && mode != FLUSH && build_pending;
  assign release_vector = decide && tag_equal && build_complete && result_room && block_room;
  assign drop_vector = decide && tag_older;
  assign start_flush = decide && !tag_equal && !tag_older && build_complete && block_room;
  assign continue_vector = mode == STREAM && head_valid && !head_first && (group != 8'd0 || (result_room && block_room));
  assign next_block = continue_vector && group == 8'd0;
  assign drop_beat = mode == SEEK && head_valid && !head_first;
  assign build_taken = release_vector || start_flush;

  assign head_pop = release_vector || drop_vector || continue_vector || drop_beat;

  // beat to the strip stages
  assign beat_flush = start_flush || mode == FLUSH;
  assign beat_valid = release_vector || continue_vector || beat_flush;
  assign beat_last = head_last || beat_flush;

  // block label
  assign block_start = release_vector || next_block || start_flush;
  assign block_tag = release_vector ? head_tag : vector_tag;
  assign block_row = release_vector ? 24'd0 : next_row;
  assign block_discard = start_flush;

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SEEK;
      group <= 8'd0;
    end
    else if (release_vector) begin
      mode <= STREAM;
      group <= 8'd1;
    end
    else if (drop_vector) begin
      mode <= SEEK;
    end
    else if (start_flush) begin
      mode <= FLUSH;
      group <= 8'd1;
    end
    else if (mode == FLUSH) begin
      group <= group + 8'd1;
      if (group == 8'd255) begin
        mode <= SEEK;
      end
    end
    else if (continue_vector) begin
      group <= group + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_vector) begin
      vector_tag <= head_tag;
      next_row <= 24'(ROWS);
    end
    else if (next_block) begin
      next_row <= next_row + 24'(ROWS);
    end
  end

  // pending builds, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
    end
    else begin
      pending_count <= pending_count + 2'(build_start) - 2'(build_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (build_taken) begin
      pending_tag[0] <= pending_tag[1];
    end
    if (build_start) begin
      if (pending_count == 2'd0 || (pending_count == 2'd1 && build_taken)) begin
        pending_tag[0] <= build_tag;
      end
      else begin
        pending_tag[1] <= build_tag;
      end
    end
  end

  // build completion timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 8'd0;
      timer_done <= 1'b1;
    end
    else if (build_start) begin
      timer <= 8'(RELEASE_DELAY);
      timer_done <= 1'b0;
    end
    else if (!timer_done) begin
      timer <= timer - 8'd1;
      timer_done <= timer == 8'd1;
    end
  end

  // result credits
  // Room for a row block is registered from the next count, like the tag
  // comparison, since it too set a path into the skid's gate enables.
  assign credits_next = credits + CREDIT_BITS'(result_taken) - ((release_vector || next_block) ? CREDIT_BITS'(ROWS) : CREDIT_BITS'(0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      result_room <= 1'b1;
    end
    else begin
      credits <= credits_next;
      result_room <= credits_next >= CREDIT_BITS'(ROWS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_dropped <= 1'b0;
    end
    else begin
      pair_dropped <= drop_vector || start_flush;
    end
  end

  assign pending_builds = pending_count;

  // The checks hold from the first reset on, since a gate-level run starts
  // from whatever state its registers power up in. The flag has no load
  // outside the assertions and is not built.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(build_start && pending_count == 2'd2 && !build_taken));
      assert (!(build_start && !timer_done));
      assert (credits <= CREDIT_BITS'(CREDITS));
      assert (result_room == (credits >= CREDIT_BITS'(ROWS)));
      assert (!head_valid || !build_pending || tag_equal == (head_tag == pending_tag[0]));
      assert (!head_valid || !build_pending || tag_older == 1'((head_tag - pending_tag[0]) >> 7));
    end
  end

endmodule
