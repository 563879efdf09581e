// Unit testbench of the 16-point pass against the reference model's vectors
`timescale 1ns / 1ps

module tb;

  localparam int LATENCY = 23;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic test_mode = 1'b0;
  logic in_start = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic out_start;
  logic out_valid;
  logic [31:0] out_data;

  logic [33:0] stimulus [MAX_CYCLES];
  logic [33:0] expected [MAX_CYCLES];
  logic [31:0] length [1];

  always #4.1665 clk = ~clk;

  fft_pass16 dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .test_mode(test_mode),
    .in_start(in_start),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_start(out_start),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  int passed = 0;
  int failed = 0;
  int words = 0;

  // Outputs are compared on the falling edge with the input line LATENCY cycles earlier
  initial begin
    int cycles;
    logic [33:0] want;

    $readmemh("fft_pass16_in.hex", stimulus);
    $readmemh("fft_pass16_expected.hex", expected);
    $readmemh("fft_pass16_length.hex", length);
    cycles = int'(length[0]);

    // Reset
    repeat (3) @(negedge clk);
    por_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < cycles + LATENCY + 8; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < cycles) begin
        want = expected[cycle - LATENCY];
      end else begin
        want = '0;
      end
      if (out_start === want[33] && out_valid === want[32] && (!want[32] || out_data === want[31:0])) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $error("cycle %0d: start %b valid %b data %08x, expected start %b valid %b data %08x",
                 cycle, out_start, out_valid, out_data, want[33], want[32], want[31:0]);
        end
      end
      if (want[32]) begin
        words++;
      end
      if (cycle < cycles) begin
        {in_start, in_valid, in_data} = stimulus[cycle];
      end else begin
        {in_start, in_valid, in_data} = '0;
      end
    end

    $display("%0d valid words compared", words);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
