// Included inside a unit bench's module after it has set ERROR_LIMIT (failures printed) and
// CYCLE_IN_ERRORS (failure text begins with the cycle)

  // Clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic test_mode = 1'b0;

  always #4.1665 clk = ~clk;

  task automatic release_resets(input int por_cycles, input int rst_cycles, input int settle_cycles);
    repeat (por_cycles) @(negedge clk);
    por_n = 1'b1;
    repeat (rst_cycles) @(negedge clk);
    rst_n = 1'b1;
    repeat (settle_cycles) @(negedge clk);
  endtask

  // Check counts
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= ERROR_LIMIT) begin
        if (CYCLE_IN_ERRORS) begin
          $error("cycle %0d: %s", cycle, what);
        end else begin
          $error("%s", what);
        end
      end
    end
  endtask

  task automatic finish_bench();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask
