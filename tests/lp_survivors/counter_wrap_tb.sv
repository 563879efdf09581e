// Status counters of the APB register block through bit 15 and the wrap at 2^16
`timescale 1ns/1ps

module counter_wrap_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real APB_HALF = 10.0;

  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_por_rst_n = 1'b0;
  logic core_por_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic ctrl_core_rst;
  logic ctrl_adc_rst;
  logic ctrl_out_rst;
  logic core_in_reset = 1'b0;
  logic adc_in_reset = 1'b0;
  logic out_in_reset = 1'b0;
  logic stop_req = 1'b0;
  logic stop_ack = 1'b0;
  logic adc_clk_lost = 1'b0;
  logic out_clk_lost = 1'b0;

  logic [6:0] cfg_k_c;
  logic [3:0] cfg_gm1;
  logic [1:0] cfg_factor;
  logic [3:0] cfg_run_limit;
  logic cfg_changed;
  logic cfg_taken = 1'b0;

  logic ev_frame_start = 1'b0;
  logic ev_frame_abort = 1'b0;
  logic ev_frame_cut = 1'b0;
  logic ev_frame_primed = 1'b0;
  logic ev_frame_done = 1'b0;
  logic [12:0] frame_cycles = '0;
  logic ev_frame_sent = 1'b0;
  logic ev_frame_dropped = 1'b0;
  logic fr_end = 1'b0;
  logic fr_abort = 1'b0;
  logic [10:0] fr_count = '0;

  apb_regs dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(APB_HALF) clk_apb = ~clk_apb;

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

  // APB read, inputs driven 1 ns after the edge
  task automatic read_reg(input logic [11:0] addr, input logic [15:0] expected, input string name);
    int waits;

    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = addr;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    @(posedge clk_apb);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      waits++;
      @(posedge clk_apb);
    end
    check(apb_pready === 1'b1 && apb_pslverr === 1'b0, $sformatf("%s: completes without PSLVERR", name));
    check(apb_prdata === {16'd0, expected},
          $sformatf("%s: read 0x%08h, expected 0x%08h", name, apb_prdata, {16'd0, expected}));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Frame events, one clk_core cycle each with an idle cycle between; aborts alternate with core-reset cuts
  int frames = 0;

  task automatic frame_events(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #1;
      ev_frame_start = 1'b1;
      ev_frame_sent = 1'b1;
      ev_frame_dropped = 1'b1;
      ev_frame_primed = 1'b1;
      ev_frame_abort = frames[0];
      ev_frame_cut = ~frames[0];
      frames++;
      @(posedge clk_core);
      #1;
      {ev_frame_start, ev_frame_sent, ev_frame_dropped, ev_frame_primed, ev_frame_abort, ev_frame_cut} = '0;
    end
  endtask

  // Every 16-bit counter after the events so far; the snapshot reaches clk_apb within a few handshakes
  task automatic read_counters();
    logic [15:0] expected;

    expected = 16'(frames);
    repeat (64) @(posedge clk_apb);
    read_reg(12'h010, expected, $sformatf("FRAMES_SENT after %0d frames", frames));
    read_reg(12'h014, expected, $sformatf("FRAMES_ABORTED after %0d frames", frames));
    read_reg(12'h018, expected, $sformatf("FRAMES_DROPPED after %0d frames", frames));
    read_reg(12'h01C, expected, $sformatf("FRAMES_PRIMED after %0d frames", frames));
    read_reg(12'h028, expected, $sformatf("FRAMES_STARTED after %0d frames", frames));
  endtask

  initial begin
    repeat (8) @(posedge clk_apb);
    #1;
    {apb_rst_n, apb_por_rst_n, core_por_rst_n} = '1;
    repeat (8) @(posedge clk_apb);
    read_counters();

    // Up to bit 15, across it, up to the wrap and past it
    frame_events(32767);
    read_counters();
    frame_events(1);
    read_counters();
    frame_events(32767);
    read_counters();
    frame_events(1);
    read_counters();
    frame_events(1);
    read_counters();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("counter wrap: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
