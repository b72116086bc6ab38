module scan_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 16384;
  localparam int WARM_UP = 4;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef TILE
    .reg_clk   (clk),
    .reg_rst_n (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int          length [CHAINS];
  int          inversions [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  // chain report: chain length domain inversions first last
  task automatic read_chains();
    string      path;
    string      header;
    int         file;
    int         fields;
    int         number;
    int         chain_length;
    int         chain_inversions;
    logic [8*64-1:0]   domain;
    logic [8*1024-1:0] first;
    logic [8*1024-1:0] last;
    int         found;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fgets(header, file));
    found = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %s %d %s %s\n", number, chain_length, domain, chain_inversions, first, last);
      if (fields == 6 && number >= 0 && number < CHAINS) begin
        length[number] = chain_length;
        inversions[number] = chain_inversions;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, found, CHAINS);
    end
  endtask

  // xorshift32, one stream per chain
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    int cycles;
    int passed;
    int failed;

    read_chains();
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] + MARGIN > cycles) begin
        cycles = length[i] + MARGIN;
      end
      state[i] = 32'h1234_5678 + 32'h9e37_79b9 * (i + 1);
      compared[i] = 0;
      mismatches[i] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than %0d cycles", MAX_CYCLES - MARGIN);
    end

    // clock gates open on scan_en once the clock has been low
    repeat (WARM_UP) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // shift, then compare each chain after its own length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = next_state(state[i]);
        pattern[i][cycle] = state[i][0];
        scan_in[i] = state[i][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle + 1 >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pattern[i][cycle + 1 - length[i]] ^ inversions[i][0])) begin
            mismatches[i]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && compared[i] >= MARGIN) begin
        passed++;
        $display("pass  chain %0d  length %0d  %0d bits compared", i, length[i], compared[i]);
      end
      else begin
        failed++;
        $display("FAIL  chain %0d  length %0d  %0d of %0d bits wrong", i, length[i], mismatches[i], compared[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
