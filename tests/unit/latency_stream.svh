// Cycle stimulus from <VECTORS>_in.hex, outputs compared on the falling edge with the line of
// <VECTORS>_expected.hex LATENCY cycles earlier. The including bench sets VECTORS and LATENCY and
// instantiates the unit.

  localparam int MAX_CYCLES = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam bit CYCLE_IN_ERRORS = 1'b1;

  `include "unit_bench.svh"

  logic in_start = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic out_start;
  logic out_valid;
  logic [31:0] out_data;

  logic [33:0] stimulus [MAX_CYCLES];
  logic [33:0] expected [MAX_CYCLES];
  logic [31:0] length [1];

  int words = 0;

  initial begin
    int cycles;
    logic [33:0] want;

    $readmemh({VECTORS, "_in.hex"}, stimulus);
    $readmemh({VECTORS, "_expected.hex"}, expected);
    $readmemh({VECTORS, "_length.hex"}, length);
    cycles = int'(length[0]);

    release_resets(3, 2, 3);

    for (cycle = 0; cycle < cycles + LATENCY + 8; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < cycles) begin
        want = expected[cycle - LATENCY];
      end else begin
        want = '0;
      end
      check(out_start === want[33] && out_valid === want[32] && (!want[32] || out_data === want[31:0]),
            $sformatf("start %b valid %b data %08x, expected start %b valid %b data %08x",
                      out_start, out_valid, out_data, want[33], want[32], want[31:0]));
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
    finish_bench();
  end
