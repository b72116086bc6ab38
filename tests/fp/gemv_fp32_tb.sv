module gemv_fp32_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [31:0] add_sum;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_product;
  logic [18:0] int_value = '0;
  logic [31:0] int_result;

  gemv_fp32_add u_add (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .sum (add_sum)
  );

  gemv_fp32_mul u_mul (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (mul_product)
  );

  gemv_int19_to_fp32 u_int19 (
    .value  (int_value),
    .result (int_result)
  );

  logic [95:0] add_cases [$];
  logic [95:0] mul_cases [$];
  logic [95:0] int_cases [$];
  int passed = 0;
  int failed = 0;

  task automatic load(input string path, input int columns, ref logic [95:0] cases [$]);
    int file;
    string line;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot open %s", path);
      failed++;
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      z = '0;
      if (columns == 2 ? $sscanf(line, "%h %h", x, y) != 2 : $sscanf(line, "%h %h %h", x, y, z) != 3) begin
        $display("%s: bad line: %s", path, line);
        failed++;
        continue;
      end
      cases.push_back({x, y, z});
    end
    $fclose(file);
    if (cases.size() == 0) begin
      $display("%s: no vectors", path);
      failed++;
    end
  endtask

  task automatic check(input string unit, input logic [95:0] vector, input logic [31:0] got, input logic [31:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("%s %08x %08x: got %08x expected %08x", unit, vector[95:64], vector[63:32], got, expected);
      end
    end
  endtask

  initial begin
    string directory;
    int cycles;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    load({directory, "/fp32_add.hex"}, 3, add_cases);
    load({directory, "/fp32_mul.hex"}, 3, mul_cases);
    load({directory, "/int19.hex"}, 2, int_cases);

    cycles = add_cases.size();
    if (mul_cases.size() > cycles) begin
      cycles = mul_cases.size();
    end
    if (int_cases.size() > cycles) begin
      cycles = int_cases.size();
    end

    // one vector per cycle, results checked LATENCY cycles later
    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < add_cases.size()) begin
        check("add", add_cases[cycle-LATENCY], add_sum, add_cases[cycle-LATENCY][31:0]);
      end
      if (cycle >= LATENCY && cycle - LATENCY < mul_cases.size()) begin
        check("mul", mul_cases[cycle-LATENCY], mul_product, mul_cases[cycle-LATENCY][31:0]);
      end
      if (cycle < add_cases.size()) begin
        add_a = add_cases[cycle][95:64];
        add_b = add_cases[cycle][63:32];
      end
      if (cycle < mul_cases.size()) begin
        mul_a = mul_cases[cycle][95:64];
        mul_b = mul_cases[cycle][63:32];
      end
      if (cycle < int_cases.size()) begin
        int_value = int_cases[cycle][82:64];
        #1;
        check("int19", int_cases[cycle], int_result, int_cases[cycle][63:32]);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
