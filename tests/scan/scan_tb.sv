// Scan shift through the eight stitched chains of the placed netlist
`timescale 1ns/1ps

package scan_watch;
  bit shifting;
  int reset_hits;
  int probe;
  int held_in_reset;
  int enable_rises;
  bit used_spare[string];
endpackage

// Bound into every scan flop: a reset pin that leaves 1 while the chains shift is a failure
// Spare flops (instances spare_*) are on no chain and their reset is tied high, so the watch leaves them out,
// except those that a metal-only ECO has put to use (+used_spares=FILE, one instance name a line).
module scan_reset_watch (
  input logic reset_n
);
  localparam string DUT_PATH = "scan_tb.dut.";
  localparam string SPARE_PATH = "scan_tb.dut.spare_";
  localparam string WATCH_NAME = ".u_reset_watch";
  string path;
  bit spare;

  initial begin
    path = $sformatf("%m");
    spare = path.len() > SPARE_PATH.len() && path.substr(0, SPARE_PATH.len() - 1) == SPARE_PATH;
  end

  function automatic bit left_out();
    return spare && !scan_watch::used_spare.exists(
      path.substr(DUT_PATH.len(), path.len() - WATCH_NAME.len() - 1));
  endfunction

  always @(scan_watch::probe) begin
    if (!left_out() && reset_n === 1'b0) begin
      scan_watch::held_in_reset++;
    end
  end

  always @(reset_n) begin
    if (!left_out() && scan_watch::shifting && reset_n !== 1'b1) begin
      scan_watch::reset_hits++;
      if (scan_watch::reset_hits <= 10) begin
        $display("reset pin at %b while shifting: %m at %t", reset_n, $realtime);
      end
    end
  end
endmodule

// Bound into every SRAM port: counts the enables that the shifted pattern raises
module scan_enable_watch (
  input logic enable
);
  always @(posedge enable) begin
    if (scan_watch::shifting) begin
      scan_watch::enable_rises++;
    end
  end
endmodule

bind sg13g2_sdfrbpq_1 scan_reset_watch u_reset_watch (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_2 scan_reset_watch u_reset_watch (.reset_n(RESET_B));
bind sg13g2_sdfbbp_1 scan_reset_watch u_reset_watch (.reset_n(RESET_B));
bind RM_IHPSG13_2P_512x32_c2_bm_bist scan_enable_watch u_write_enable_watch (.enable(A_MEN));
bind RM_IHPSG13_2P_512x32_c2_bm_bist scan_enable_watch u_read_enable_watch (.enable(B_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist scan_enable_watch u_enable_watch (.enable(A_MEN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_enable_watch u_enable_watch (.enable(A_MEN));

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_CYCLES = 64;
  localparam real SCAN_HALF_NS = 20.0;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_out = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_clk = 1'b0;
  logic por_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic stop_ack;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;

  rivulet_das dut (
    .clk_core(clk_core),
    .stop_req(1'b0),
    .stop_ack(stop_ack),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .por_n(por_n),
    .clk_apb(clk_apb),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_adc(clk_adc),
    .adc_clk_ok(1'b1),
    .adc_i(12'd0),
    .adc_q(12'd0),
    .adc_marker(1'b0),
    .clk_out(clk_out),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(1'b0)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;
  int passed = 0;
  int failed = 0;

  // Chain lengths from the stitching report
  task automatic read_lengths();
    string path;
    string line;
    string domain;
    int file;
    int chain;
    int flops;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", chain, domain, flops) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
      end
    end
    $fclose(file);

    // Spares that a metal-only ECO uses are flops like any other
    if ($value$plusargs("used_spares=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $fatal(1, "cannot open %s", path);
      end
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%s", domain) == 1) begin
          scan_watch::used_spare[domain] = 1'b1;
        end
      end
      $fclose(file);
      $display("%0d spares in use watched as flops", scan_watch::used_spare.size());
    end
  endtask

  // Shortest length that explains what came out over at least the last EXTRA_CYCLES shifts, 0 if none does
  function automatic int apparent_length(int chain);
    for (int candidate = 1; candidate <= cycles - EXTRA_CYCLES + 1; candidate++) begin
      bit fits = 1'b1;
      for (int n = candidate - 1; n < cycles && fits; n++) begin
        if (observed[chain][n] !== logic'(pattern[chain][n - candidate + 1])) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return candidate;
      end
    end
    return 0;
  endfunction

  initial begin
    int seed;
    int longest;
    int total;

    $timeformat(-9, 0, " ns", 0);
    read_lengths();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    longest = 0;
    total = 0;
    foreach (length[i]) begin
      total += length[i];
      if (length[i] == 0) begin
        $fatal(1, "chain %0d missing from the report", i);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than the bench holds");
    end

    // Pattern: 0011 0101, then random bits
    foreach (length[chain]) begin
      for (int n = 0; n < cycles; n++) begin
        pattern[chain][n] = (n < 8) ? 1'(8'b1010_1100 >> n) : 1'($urandom);
      end
    end

    // Power-on pulse in mode shift, functional clocks held low
    // por_n starts high for a moment, so that a two-state simulator sees a falling edge on every reset pin
    #(SCAN_HALF_NS);
    por_n = 1'b0;
    #(10 * SCAN_HALF_NS);
    scan_watch::probe++;
    #(SCAN_HALF_NS);
    por_n = 1'b1;
    #(4 * SCAN_HALF_NS);
    scan_watch::shifting = 1'b1;

    // Shift: scan_in changes and scan_out is sampled while scan_clk is low
    for (int n = 0; n < cycles; n++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][n];
      end
      #(SCAN_HALF_NS);
      scan_clk = 1'b1;
      #(SCAN_HALF_NS);
      scan_clk = 1'b0;
      #(SCAN_HALF_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][n] = scan_out[chain];
      end
    end
    scan_watch::shifting = 1'b0;

    // Bit n of the pattern leaves chain c after edge n + length - 1; before that the reset contents (0)
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int n = 0; n < cycles; n++) begin
        logic expected;
        expected = (n >= length[chain] - 1) ? logic'(pattern[chain][n - length[chain] + 1]) : 1'b0;
        if (observed[chain][n] !== expected) begin
          errors++;
          if (first < 0) begin
            first = n;
          end
        end
      end
      if (errors == 0) begin
        passed++;
        $display("chain %0d: %0d flops, pattern out after %0d shifts", chain, length[chain], length[chain]);
      end else begin
        failed++;
        $error("chain %0d: %0d of %0d bits wrong, first after shift %0d, length %0d expected, output fits %0d",
               chain, errors, cycles, first + 1, length[chain], apparent_length(chain));
      end
    end

    if (scan_watch::held_in_reset == total) begin
      passed++;
      $display("power-on pulse reached all %0d flops", total);
    end else begin
      failed++;
      $error("power-on pulse held %0d of %0d flops in reset", scan_watch::held_in_reset, total);
    end

    if (scan_watch::reset_hits == 0) begin
      passed++;
      $display("no flop reset while shifting");
    end else begin
      failed++;
      $error("%0d reset pin events while shifting", scan_watch::reset_hits);
    end

    // Not a pass criterion: the macro enables come from chain flops, so shifting moves them
    $display("note: %0d rising SRAM enables while shifting", scan_watch::enable_rises);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
