// Unit testbench of the reset and clock controller
module rst_clk_ctrl_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real ADC_HALF = 6.25;
  localparam real OUT_HALF = 5.0;
  localparam real APB_HALF = 10.0;
  localparam real SCAN_HALF = 20.0;
  localparam real PULSE_MIN = 2.0;

  logic clk_core_in = 1'b0;
  logic clk_adc_in = 1'b0;
  logic clk_out_in = 1'b0;
  logic clk_apb_in = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic por_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic adc_clk_ok = 1'b1;
  logic ctrl_core_rst = 1'b0;
  logic ctrl_adc_rst = 1'b0;
  logic ctrl_out_rst = 1'b0;
  logic ring_clear_done;
  logic out_clear_done;
  logic adc_clk_toggle;
  logic out_clk_toggle;
  logic stop_req = 1'b0;

  logic clk_core;
  logic clk_adc;
  logic clk_out;
  logic clk_apb;
  logic apb_rst_n;
  logic core_rst_n;
  logic adc_rst_n;
  logic out_rst_n;
  logic apb_por_rst_n;
  logic core_por_rst_n;
  logic adc_por_rst_n;
  logic out_por_rst_n;
  logic core_quiesce;
  logic adc_reset_req;
  logic out_reset_req;
  logic stop_req_sync;
  logic core_in_reset;
  logic adc_in_reset;
  logic out_in_reset;
  logic adc_clk_lost;
  logic out_clk_lost;

  rst_clk_ctrl dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s at %0t", what, $time);
    end
  endtask

  // Clocks with random start phases; a stopped clock rests low
  bit core_run = 1'b1;
  bit adc_run = 1'b1;
  bit out_run = 1'b1;
  realtime last_adc_rise = 0;
  realtime last_out_rise = 0;
  realtime adc_run_since = 0;
  realtime out_run_since = 0;

  initial begin
    #($urandom_range(0, 8000) / 1000.0);
    forever begin
      #(CORE_HALF);
      if (core_run || clk_core_in) begin
        clk_core_in = ~clk_core_in;
      end
    end
  end

  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever begin
      #(ADC_HALF);
      if (adc_run || clk_adc_in) begin
        clk_adc_in = ~clk_adc_in;
        if (clk_adc_in) begin
          last_adc_rise = $realtime;
        end
      end
    end
  end

  initial begin
    #($urandom_range(0, 10000) / 1000.0);
    forever begin
      #(OUT_HALF);
      if (out_run || clk_out_in) begin
        clk_out_in = ~clk_out_in;
        if (clk_out_in) begin
          last_out_rise = $realtime;
        end
      end
    end
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever begin
      #(APB_HALF);
      clk_apb_in = ~clk_apb_in;
    end
  end

  initial begin
    forever begin
      #(SCAN_HALF);
      scan_clk = ~scan_clk;
    end
  end

  // Edge counts per domain
  int core_edges = 0;
  int core_edges_at_adc_rise;
  int core_edges_at_out_rise;
  int adc_edges = 0;
  int out_edges = 0;
  int apb_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_adc) adc_edges++;
  always @(posedge clk_out) out_edges++;
  always @(posedge clk_apb) apb_edges++;

  always @(posedge clk_adc_in) core_edges_at_adc_rise = core_edges;
  always @(posedge clk_out_in) core_edges_at_out_rise = core_edges;

  // Partner toggles as adc_capture and axis_tx make them
  always_ff @(posedge clk_adc or negedge adc_por_rst_n) begin
    if (!adc_por_rst_n) begin
      adc_clk_toggle <= 1'b0;
    end else begin
      adc_clk_toggle <= ~adc_clk_toggle;
    end
  end

  always_ff @(posedge clk_out or negedge out_por_rst_n) begin
    if (!out_por_rst_n) begin
      out_clk_toggle <= 1'b0;
    end else begin
      out_clk_toggle <= ~out_clk_toggle;
    end
  end

  // Clear handshakes as seg_reader and out_writer answer them, after a random number of cycles
  int ring_delay = 6;
  int out_delay = 6;
  int ring_wait;
  int out_wait;
  bit adc_owes_clear = 1'b1;
  bit out_owes_clear = 1'b1;
  int ring_clears = 0;
  int out_clears = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_clear_done <= 1'b0;
      out_clear_done <= 1'b0;
      ring_wait = 0;
      out_wait = 0;
    end else begin
      if (!adc_reset_req) begin
        ring_clear_done <= 1'b0;
        ring_wait = 0;
      end else if (!ring_clear_done) begin
        if (ring_wait == ring_delay) begin
          ring_clear_done <= 1'b1;
          ring_clears++;
          if (!adc_rst_n) begin
            adc_owes_clear = 1'b0;
          end
          ring_delay = $urandom_range(4, 40);
        end
        ring_wait++;
      end

      if (!out_reset_req) begin
        out_clear_done <= 1'b0;
        out_wait = 0;
      end else if (!out_clear_done) begin
        if (out_wait == out_delay) begin
          out_clear_done <= 1'b1;
          out_clears++;
          if (!out_rst_n) begin
            out_owes_clear = 1'b0;
          end
          out_delay = $urandom_range(4, 40);
        end
        out_wait++;
      end
    end
  end

  // Event times in edges of each domain
  int apb_release_core = 0;
  int core_release_core = 0;
  int core_release_adc = 0;
  int core_release_out = 0;
  int core_assert_core = 0;
  int adc_assert_adc = 0;
  int out_assert_out = 0;
  int apb_assert_apb = 0;
  int quiesce_rise_core = -100;
  int core_gap_min = 1000;
  int core_gap_max = 0;
  int adc_gap_min = 1000;
  int out_gap_min = 1000;
  int core_len_min = 1000;
  int adc_len_min = 1000;
  int out_len_min = 1000;
  int apb_len_min = 1000;
  int apb_falls = 0;
  int core_falls = 0;
  int adc_falls = 0;
  int out_falls = 0;
  bit order_checks = 1'b1;

  always @(negedge apb_rst_n) begin
    #0.001;
    apb_falls++;
    apb_assert_apb = apb_edges;
  end

  always @(posedge apb_rst_n) begin
    #0.001;
    apb_release_core = core_edges;
    if (apb_edges - apb_assert_apb < apb_len_min) apb_len_min = apb_edges - apb_assert_apb;
  end

  // Internal release points, for the exact counter lengths
  int core_ready_core = 0;
  int adc_allow_adc = 0;
  int out_allow_out = 0;

  always @(posedge dut.apb_ready or negedge dut.core_quiesce_q) begin
    #0.001;
    core_ready_core = core_edges;
  end

  always @(posedge dut.adc_allow_q) begin
    #0.001;
    adc_allow_adc = adc_edges;
  end

  always @(posedge dut.out_allow_q) begin
    #0.001;
    out_allow_out = out_edges;
  end

  always @(posedge core_quiesce) begin
    #0.001;
    quiesce_rise_core = core_edges;
  end

  always @(negedge core_rst_n) begin
    #0.001;
    core_falls++;
    core_assert_core = core_edges;
    if (order_checks && por_n) begin
      check(core_edges - quiesce_rise_core == 1, "quiesce one cycle before the core reset");
    end
  end

  always @(posedge core_rst_n) begin
    #0.001;
    if (order_checks) begin
      check(apb_rst_n === 1'b1, "core released after APB");
      if (core_edges - apb_release_core < core_gap_min) core_gap_min = core_edges - apb_release_core;
      if (core_edges - apb_release_core > core_gap_max) core_gap_max = core_edges - apb_release_core;
      check(core_edges - apb_release_core >= 16, "core released 16 cycles after APB");
      check(core_edges - core_ready_core == 16, "core counter releases on the 16th edge");
      if (core_edges - core_assert_core < core_len_min) core_len_min = core_edges - core_assert_core;
      check(core_edges - core_assert_core >= 16, "core reset at least 16 cycles");
    end
    core_release_core = core_edges;
    core_release_adc = adc_edges;
    core_release_out = out_edges;
  end

  always @(negedge adc_rst_n) begin
    #0.001;
    adc_falls++;
    adc_owes_clear = 1'b1;
    adc_assert_adc = adc_edges;
  end

  always @(posedge adc_rst_n) begin
    #0.001;
    if (order_checks) begin
      check(core_rst_n === 1'b1, "ADC released after core");
      check(!adc_owes_clear, "ring cleared before ADC release");
      check(!adc_reset_req, "ADC request low at release");
      if (adc_edges - core_release_adc < adc_gap_min) adc_gap_min = adc_edges - core_release_adc;
      check(adc_edges - core_release_adc >= 16, "ADC released 16 of its cycles after the core");
      check(adc_edges - adc_allow_adc == 18, "ADC released on the 18th clk_adc edge after the permit");
      if (adc_edges - adc_assert_adc < adc_len_min) adc_len_min = adc_edges - adc_assert_adc;
      check(adc_edges - adc_assert_adc >= 16, "ADC reset at least 16 cycles");
    end
  end

  always @(negedge out_rst_n) begin
    #0.001;
    out_falls++;
    out_owes_clear = 1'b1;
    out_assert_out = out_edges;
  end

  always @(posedge out_rst_n) begin
    #0.001;
    if (order_checks) begin
      check(core_rst_n === 1'b1, "output released after core");
      check(!out_owes_clear, "output buffer cleared before output release");
      check(!out_reset_req, "output request low at release");
      if (out_edges - core_release_out < out_gap_min) out_gap_min = out_edges - core_release_out;
      check(out_edges - core_release_out >= 16, "output released 16 of its cycles after the core");
      check(out_edges - out_allow_out == 18, "output released on the 18th clk_out edge after the permit");
      if (out_edges - out_assert_out < out_len_min) out_len_min = out_edges - out_assert_out;
      check(out_edges - out_assert_out >= 16, "output reset at least 16 cycles");
    end
  end

  // No false alarm while a clock runs, and a lost clock holds its domain in reset
  always @(posedge clk_core) begin
    if (!test_mode && core_por_rst_n) begin
      if (adc_run && ($realtime - adc_run_since > 100.0) && adc_clk_lost) begin
        check(1'b0, "clk_adc reported lost while running");
      end
      if (out_run && ($realtime - out_run_since > 100.0) && out_clk_lost) begin
        check(1'b0, "clk_out reported lost while running");
      end
    end
  end

  // Common tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_all_released(input string what);
    int waited;
    waited = 0;
    while (!(apb_rst_n === 1'b1 && core_rst_n === 1'b1 && adc_rst_n === 1'b1 && out_rst_n === 1'b1)
           && waited < 20000) begin
      #10;
      waited += 10;
    end
    check(waited < 20000, {what, ": every domain released"});
    #50;
  endtask

  task automatic pulse_por(input real width);
    #($urandom_range(0, 20000) / 1000.0);
    por_n = 1'b0;
    #(width);
    por_n = 1'b1;
    wait_all_released("por_n");
  endtask

  task automatic ctrl_pulse(input int which);
    @(posedge clk_apb);
    #1;
    if (which == 0) ctrl_core_rst = 1'b1;
    if (which == 1) ctrl_adc_rst = 1'b1;
    if (which == 2) ctrl_out_rst = 1'b1;
    repeat (2) @(posedge clk_apb);
    #1;
    ctrl_core_rst = 1'b0;
    ctrl_adc_rst = 1'b0;
    ctrl_out_rst = 1'b0;
  endtask

  // Each source alone: record which domains fell
  task automatic source_alone(input int which, input string what);
    int apb_before;
    int core_before;
    int adc_before;
    int out_before;
    apb_before = apb_falls;
    core_before = core_falls;
    adc_before = adc_falls;
    out_before = out_falls;
    #($urandom_range(0, 20000) / 1000.0);
    case (which)
      0: begin
        apb_presetn = 1'b0;
        #(PULSE_MIN);
        apb_presetn = 1'b1;
      end
      1: ctrl_pulse(0);
      2: ctrl_pulse(1);
      3: ctrl_pulse(2);
      4: begin
        adc_clk_ok = 1'b0;
        #(PULSE_MIN);
        adc_clk_ok = 1'b1;
      end
      default: ;
    endcase
    #30;
    wait_all_released(what);
    check((apb_falls - apb_before) == (which == 0 ? 1 : 0), {what, ": APB reset as expected"});
    check((core_falls - core_before) == (which == 1 ? 1 : 0), {what, ": core reset as expected"});
    check((adc_falls - adc_before) == ((which == 1 || which == 2 || which == 4) ? 1 : 0),
          {what, ": ADC reset as expected"});
    check((out_falls - out_before) == ((which == 1 || which == 3) ? 1 : 0), {what, ": output reset as expected"});
  endtask

  // Clock stop at a random phase, detection measured in clk_core cycles
  int detect_max = 0;
  int detect_min = 1000;

  task automatic stop_clock(input bit adc);
    int edges_at_last;
    int detect;
    int quiet;
    int falls_before;
    falls_before = adc ? adc_falls : out_falls;
    #($urandom_range(0, 15000) / 1000.0);
    if (adc) adc_run = 1'b0;
    else out_run = 1'b0;
    wait ((adc ? clk_adc_in : clk_out_in) == 1'b0);
    for (int k = 0; k < 40; k++) begin
      if ((adc ? adc_clk_lost : out_clk_lost) === 1'b1) break;
      @(posedge clk_core);
      #0.001;
    end
    edges_at_last = adc ? core_edges_at_adc_rise : core_edges_at_out_rise;
    detect = core_edges - edges_at_last;
    check((adc ? adc_clk_lost : out_clk_lost) === 1'b1, adc ? "clk_adc loss detected" : "clk_out loss detected");
    quiet = adc ? dut.adc_quiet : dut.out_quiet;
    check(quiet == 8, "monitor counts 8 quiet cycles");
    if (detect > detect_max) detect_max = detect;
    if (detect < detect_min) detect_min = detect;
    check(detect <= 12, "loss detected within 12 clk_core edges of the last clock edge");
    wait_core(2);
    #0.001;
    check((adc ? adc_rst_n : out_rst_n) === 1'b0, "lost clock holds its domain in reset");
    check((adc ? adc_reset_req : out_reset_req) === 1'b1, "lost clock raises the core request");
    #($urandom_range(100, 2000));
    if (adc) begin
      adc_run = 1'b1;
      adc_run_since = $realtime;
    end else begin
      out_run = 1'b1;
      out_run_since = $realtime;
    end
    wait_all_released(adc ? "clk_adc restart" : "clk_out restart");
    check((adc ? adc_falls : out_falls) - falls_before == 1, "one domain reset per clock stop");
    check(core_rst_n === 1'b1 && apb_rst_n === 1'b1, "clock stop leaves the core and APB running");
  endtask

  // Sources that come and go while clk_core is stopped
  task automatic stopped_core_pulses();
    int adc_before;
    int out_before;
    adc_before = adc_falls;
    out_before = out_falls;
    #($urandom_range(0, 9000) / 1000.0);
    core_run = 1'b0;
    #50;
    adc_clk_ok = 1'b0;
    #(PULSE_MIN);
    adc_clk_ok = 1'b1;
    #1;
    check(adc_rst_n === 1'b0, "adc_clk_ok asserts the ADC reset with clk_core stopped");
    ctrl_pulse(2);
    #1;
    check(out_rst_n === 1'b0, "CTRL.OUT_RST asserts the output reset with clk_core stopped");
    #500;
    check(adc_rst_n === 1'b0 && out_rst_n === 1'b0, "partners held while clk_core is stopped");
    core_run = 1'b1;
    wait_all_released("pulses while clk_core stopped");
    check(adc_falls - adc_before == 1 && out_falls - out_before == 1, "one reset each, cleared before release");
  endtask

  // Test mode bypass
  task automatic test_mode_bypass();
    order_checks = 1'b0;
    test_mode = 1'b1;
    repeat (3) begin
      #($urandom_range(1000, 30000) / 1000.0);
      check(clk_core === scan_clk && clk_adc === scan_clk && clk_out === scan_clk && clk_apb === scan_clk,
            "test_mode selects scan_clk at every root");
      check({apb_rst_n, core_rst_n, adc_rst_n, out_rst_n} === {4{por_n}}, "generated resets follow por_n");
      check({apb_por_rst_n, core_por_rst_n, adc_por_rst_n, out_por_rst_n} === {4{por_n}},
            "power-on resets follow por_n");
    end
    ctrl_core_rst = 1'b1;
    ctrl_adc_rst = 1'b1;
    ctrl_out_rst = 1'b1;
    apb_presetn = 1'b0;
    adc_clk_ok = 1'b0;
    #100;
    check({apb_rst_n, core_rst_n, adc_rst_n, out_rst_n} === 4'b1111, "other sources have no effect in test_mode");
    por_n = 1'b0;
    #1;
    check({apb_rst_n, core_rst_n, adc_rst_n, out_rst_n} === 4'b0000, "por_n resets every domain in test_mode");
    #100;
    por_n = 1'b1;
    #1;
    check({apb_rst_n, core_rst_n, adc_rst_n, out_rst_n} === 4'b1111, "por_n releases every domain in test_mode");
    ctrl_core_rst = 1'b0;
    ctrl_adc_rst = 1'b0;
    ctrl_out_rst = 1'b0;
    apb_presetn = 1'b1;
    adc_clk_ok = 1'b1;
    test_mode = 1'b0;
    por_n = 1'b0;
    #(PULSE_MIN);
    por_n = 1'b1;
    wait_all_released("after test_mode");
    order_checks = 1'b1;
  endtask

  // Stop request synchronizer
  task automatic stop_sync();
    int start;
    @(posedge clk_apb);
    stop_req = ~stop_req;
    start = core_edges;
    wait (stop_req_sync === stop_req);
    #0.001;
    check(core_edges - start >= 2 && core_edges - start <= 3, "stop_req seen after two or three clk_core edges");
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-on at the minimum length
    #($urandom_range(5000, 40000) / 1000.0);
    por_n = 1'b0;
    #(PULSE_MIN);
    por_n = 1'b1;
    wait_all_released("first por_n");
    for (int i = 0; i < 4; i++) begin
      pulse_por(PULSE_MIN);
    end

    // Each source alone at its minimum length
    for (int i = 0; i < 3; i++) begin
      source_alone(0, "apb_presetn");
      source_alone(1, "CTRL.CORE_RST");
      source_alone(2, "CTRL.ADC_RST");
      source_alone(3, "CTRL.OUT_RST");
      source_alone(4, "adc_clk_ok");
    end

    // All at once
    for (int i = 0; i < 3; i++) begin
      #($urandom_range(0, 20000) / 1000.0);
      apb_presetn = 1'b0;
      adc_clk_ok = 1'b0;
      ctrl_core_rst = 1'b1;
      ctrl_adc_rst = 1'b1;
      ctrl_out_rst = 1'b1;
      #(PULSE_MIN);
      apb_presetn = 1'b1;
      adc_clk_ok = 1'b1;
      ctrl_core_rst = 1'b0;
      ctrl_adc_rst = 1'b0;
      ctrl_out_rst = 1'b0;
      wait_all_released("together");
    end

    // Clock monitors
    for (int i = 0; i < 8; i++) begin
      stop_clock(1'b1);
      stop_clock(1'b0);
    end

    stopped_core_pulses();
    for (int i = 0; i < 4; i++) begin
      stop_sync();
    end
    test_mode_bypass();

    $display("INFO core release after APB release: %0d to %0d clk_core edges", core_gap_min, core_gap_max);
    $display("INFO ADC release after core release: at least %0d clk_adc edges", adc_gap_min);
    $display("INFO output release after core release: at least %0d clk_out edges", out_gap_min);
    $display("INFO shortest domain resets: APB %0d clk_apb, core %0d clk_core, ADC %0d clk_adc, out %0d clk_out",
             apb_len_min, core_len_min, adc_len_min, out_len_min);
    $display("INFO clock loss detected %0d to %0d clk_core edges after the last edge", detect_min, detect_max);
    $display("INFO clears run: ring %0d, output %0d", ring_clears, out_clears);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog");
  end

endmodule
