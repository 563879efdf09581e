// Unit testbench of the APB register map, the configuration transfer and the status snapshot
module apb_regs_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real APB_HALF = 10.0;

  logic clk_apb = 1'b0;
  logic clk_core = 1'b0;
  logic apb_rst_n = 1'b1;
  logic apb_por_rst_n = 1'b1;
  logic core_por_rst_n = 1'b1;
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
  logic stop_ack = 1'b0;
  logic adc_clk_lost = 1'b0;
  logic out_clk_lost = 1'b0;

  logic [6:0] cfg_k_c;
  logic [3:0] cfg_gm1;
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

  bit core_run = 1'b1;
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

  initial begin
    #($urandom_range(0, 8000) / 1000.0);
    forever begin
      #(CORE_HALF);
      if (core_run || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #($urandom_range(0, 20000) / 1000.0);
    forever #(APB_HALF) clk_apb = ~clk_apb;
  end

  // APB master, inputs driven 1 ns after the edge
  logic [31:0] read_value;
  logic read_error;
  int ready_waits;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = write ? strb : 4'b0000;
    apb_pprot = 3'($urandom_range(0, 7));
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    @(posedge clk_apb);
    // PREADY is low only in the first cycle after the APB domain leaves reset
    ready_waits = 0;
    while (apb_pready !== 1'b1 && ready_waits < 8) begin
      ready_waits++;
      @(posedge clk_apb);
    end
    check(apb_pready === 1'b1 && ready_waits <= 1, $sformatf("PREADY high after %0d wait states", ready_waits));
    read_value = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom();
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit expect_error, input string what);
    apb_access(1'b1, addr, data, strb);
    check(read_error == expect_error, {what, ": PSLVERR on write"});
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] expected, input bit expect_error,
                          input string what);
    apb_access(1'b0, addr, 32'd0, 4'd0);
    check(read_error == expect_error, {what, ": PSLVERR on read"});
    check(read_value === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, read_value, expected));
  endtask

  // Status events and the counters they should give
  bit events_on = 1'b0;
  int core_edges = 0;
  logic [103:0] live_history [0:4095];
  logic [15:0] sent_count = 0;
  logic [15:0] aborted_count = 0;
  logic [15:0] dropped_count = 0;
  logic [15:0] primed_count = 0;
  logic [15:0] started_count = 0;
  logic [12:0] cycles_value = 0;
  logic [10:0] channels_value = 0;

  function automatic logic [103:0] live_now();
    return {started_count, channels_value, cycles_value, primed_count, dropped_count, aborted_count, sent_count};
  endfunction

  always @(posedge clk_core) begin
    if (ev_frame_sent) sent_count++;
    if (ev_frame_abort || ev_frame_cut) aborted_count++;
    if (ev_frame_dropped) dropped_count++;
    if (ev_frame_primed) primed_count++;
    if (ev_frame_start) started_count++;
    if (ev_frame_done) cycles_value = frame_cycles;
    if (fr_end && fr_abort) channels_value = fr_count;
    core_edges++;
    live_history[core_edges % 4096] = live_now();
    #1;
    ev_frame_sent = events_on && ($urandom_range(0, 3) == 0);
    ev_frame_abort = events_on && ($urandom_range(0, 4) == 0);
    ev_frame_cut = events_on && !ev_frame_abort && ($urandom_range(0, 7) == 0);
    ev_frame_dropped = events_on && ($urandom_range(0, 5) == 0);
    ev_frame_primed = events_on && ($urandom_range(0, 6) == 0);
    ev_frame_start = events_on && ($urandom_range(0, 2) == 0);
    ev_frame_done = events_on && ($urandom_range(0, 3) == 0);
    frame_cycles = 13'($urandom());
    fr_end = events_on && ($urandom_range(0, 3) == 0);
    fr_abort = 1'($urandom());
    fr_count = 11'($urandom_range(0, 1023));
  end

  // Every snapshot that reaches clk_apb is the live set of one clk_core cycle, at most 64 cycles old
  int snapshots = 0;
  int snapshot_age_max = 0;

  always @(dut.snap_bank) begin
    if (core_por_rst_n && apb_por_rst_n) begin
      int found;
      found = -1;
      for (int age = 0; age < 64; age++) begin
        if (found < 0 && live_history[(core_edges - age) % 4096] == dut.snap_bank) found = age;
      end
      snapshots++;
      if (found > snapshot_age_max) snapshot_age_max = found;
      check(found >= 0, "snapshot equals the counters of one clk_core cycle");
    end
  end

  // The held bank may not move between the toggle and the copy in clk_apb
  realtime held_changed_at = 0;
  realtime req_toggled_at = 0;

  always @(dut.snap_held) held_changed_at = $realtime;
  always @(dut.snap_req_q) req_toggled_at = $realtime;

  always @(posedge clk_apb) begin
    if (core_por_rst_n && apb_por_rst_n && dut.snap_new) begin
      check(dut.snap_req_q == dut.snap_req_sync && held_changed_at <= req_toggled_at,
            "held bank stable while clk_apb copies it");
    end
  end

  // Working configuration watch: cfg_changed accompanies every change
  logic [10:0] last_working;
  int working_changes = 0;

  always @(posedge clk_core) begin
    #0.5;
    if (core_por_rst_n) begin
      if ({cfg_gm1, cfg_k_c} != last_working) begin
        working_changes++;
        check(cfg_changed === 1'b1, "cfg_changed set with a new working configuration");
      end
      last_working = {cfg_gm1, cfg_k_c};
    end
  end

  task automatic wait_apply_done(input string what);
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h004, 32'd0, 4'd0);
      polls++;
    end while (read_value[0] && polls < 50);
    check(!read_value[0], {what, ": APPLY completes"});
  endtask

  task automatic take_config();
    @(posedge clk_core);
    #1;
    cfg_taken = 1'b1;
    @(posedge clk_core);
    #1;
    cfg_taken = 1'b0;
  endtask

  int seed;
  logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'h001, 12'h006, 12'h00B, 12'h027};
  logic [31:0] expected_status;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-on, with a falling edge so that gated banks reset as well
    #1;
    apb_por_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_por_rst_n = 1'b0;
    #($urandom_range(30, 60));
    @(posedge clk_apb);
    #1;
    apb_por_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    @(posedge clk_core);
    #1;
    core_por_rst_n = 1'b1;
    last_working = {cfg_gm1, cfg_k_c};
    repeat (4) @(posedge clk_apb);

    // Reset values, first access right after release
    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID");
    read_reg(12'h004, 32'h0000_0000, 1'b0, "CTRL reset");
    read_reg(12'h008, 32'h0000_0320, 1'b0, "CONFIG reset");
    read_reg(12'h00C, 32'h0000_0000, 1'b0, "STATUS");
    for (int a = 'h10; a <= 'h28; a += 4) begin
      read_reg(12'(a), 32'd0, 1'b0, $sformatf("counter 0x%03h reset", a));
    end
    check(cfg_k_c == 7'd32 && cfg_gm1 == 4'd3, $sformatf("working configuration reset value %h %h", cfg_k_c, cfg_gm1));
    check(cfg_changed === 1'b1, "cfg_changed set at power-on");
    take_config();
    check(cfg_changed === 1'b0, "cfg_taken clears cfg_changed");

    // CONFIG and PSTRB
    write_reg(12'h008, 32'hFFFF_FFFF, 4'b1111, 1'b0, "CONFIG all ones");
    read_reg(12'h008, 32'h0000_0F7F, 1'b0, "CONFIG mask");
    write_reg(12'h008, 32'h0000_0512, 4'b0001, 1'b0, "CONFIG byte 0");
    read_reg(12'h008, 32'h0000_0F12, 1'b0, "CONFIG byte 0 only");
    write_reg(12'h008, 32'h0000_0A7F, 4'b0010, 1'b0, "CONFIG byte 1");
    read_reg(12'h008, 32'h0000_0A12, 1'b0, "CONFIG byte 1 only");
    write_reg(12'h008, 32'h0000_0000, 4'b1100, 1'b0, "CONFIG upper bytes");
    read_reg(12'h008, 32'h0000_0A12, 1'b0, "CONFIG upper strobes change nothing");
    for (int i = 0; i < 20; i++) begin
      value = $urandom();
      write_reg(12'h008, value, 4'b0011, 1'b0, "CONFIG random");
      read_reg(12'h008, value & 32'h0000_0F7F, 1'b0, "CONFIG random readback");
    end
    check(cfg_k_c == 7'd32 && cfg_gm1 == 4'd3, "CONFIG writes alone leave the working configuration");

    // CTRL reset bits and PSTRB
    write_reg(12'h004, 32'h0000_000E, 4'b0001, 1'b0, "CTRL reset bits");
    read_reg(12'h004, 32'h0000_000E, 1'b0, "CTRL readback");
    check({ctrl_out_rst, ctrl_adc_rst, ctrl_core_rst} == 3'b111, "CTRL drives the reset levels");
    write_reg(12'h004, 32'h0000_0000, 4'b1110, 1'b0, "CTRL without strobe 0");
    read_reg(12'h004, 32'h0000_000E, 1'b0, "CTRL unchanged without strobe 0");
    write_reg(12'h004, 32'h0000_0004, 4'b0001, 1'b0, "CTRL ADC_RST only");
    check({ctrl_out_rst, ctrl_adc_rst, ctrl_core_rst} == 3'b010, "CTRL ADC_RST alone");
    write_reg(12'h004, 32'h0000_0000, 4'b0001, 1'b0, "CTRL clear");
    check({ctrl_out_rst, ctrl_adc_rst, ctrl_core_rst} == 3'b000, "CTRL cleared");

    // PSLVERR: unmapped addresses and read-only writes
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], 32'd0, 1'b1, $sformatf("unmapped read 0x%03h", unmapped[i]));
      write_reg(unmapped[i], 32'hFFFF_FFFF, 4'b1111, 1'b1, $sformatf("unmapped write 0x%03h", unmapped[i]));
    end
    read_reg(12'hFFC, 32'd0, 1'b1, "unmapped read 0xFFC");
    for (int a = 'h00; a <= 'h28; a += 4) begin
      if (a != 'h04 && a != 'h08) begin
        write_reg(12'(a), 32'hFFFF_FFFF, 4'($urandom()), 1'b1, $sformatf("read-only write 0x%03h", a));
      end
    end
    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID after writes");
    read_reg(12'h004, 32'h0000_0000, 1'b0, "CTRL after refused writes");
    read_reg(12'h008, value & 32'h0000_0F7F, 1'b0, "CONFIG after refused writes");
    read_reg(12'h010, 32'd0, 1'b0, "FRAMES_SENT after refused write");

    // APPLY handshake across clocks
    write_reg(12'h008, 32'h0000_0725, 4'b0011, 1'b0, "CONFIG for apply");
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY");
    apb_access(1'b0, 12'h004, 32'd0, 4'd0);
    check(read_value[0] === 1'b1, "APPLY reads 1 while pending");
    apb_access(1'b0, 12'h00C, 32'd0, 4'd0);
    check(read_value[0] === 1'b1 || (cfg_k_c == 7'h25), "STATUS shows the pending apply");
    wait_apply_done("first apply");
    check(cfg_k_c == 7'h25 && cfg_gm1 == 4'h7, "working configuration loaded");
    check(cfg_changed === 1'b1, "cfg_changed after a change");
    take_config();
    check(cfg_changed === 1'b0, "cfg_taken clears after apply");

    // Same value again: no change reported
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY same value");
    wait_apply_done("same apply");
    check(cfg_changed === 1'b0, "an unchanged apply leaves cfg_changed low");

    // APPLY while pending is ignored, the held copy never changes mid-transfer; clk_core is held
    // stopped so that the transfer is certainly pending
    core_run = 1'b0;
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY A");
    write_reg(12'h008, 32'h0000_0210, 4'b0011, 1'b0, "CONFIG while pending");
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY while pending");
    check(dut.held_config == 11'h3A5, "held copy unchanged mid-transfer");
    apb_access(1'b0, 12'h004, 32'd0, 4'd0);
    check(read_value[0] === 1'b1, "APPLY pending while clk_core is stopped");
    core_run = 1'b1;
    wait_apply_done("apply while pending");
    check(cfg_k_c == 7'h25 && cfg_gm1 == 4'h7, "second APPLY ignored while pending");
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY B");
    wait_apply_done("apply B");
    check(cfg_k_c == 7'h10 && cfg_gm1 == 4'h2, "new apply after completion");

    // Take in the same cycle as a load: the load wins
    cfg_taken = 1'b1;
    write_reg(12'h008, 32'h0000_0F7F, 4'b0011, 1'b0, "CONFIG for take race");
    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY with take held");
    wait_apply_done("apply with take held");
    cfg_taken = 1'b0;
    check(cfg_k_c == 7'h7F && cfg_gm1 == 4'hF, "loaded with take held");

    // APPLY then an APB reset at once: the transfer completes
    write_reg(12'h008, 32'h0000_0433, 4'b0011, 1'b0, "CONFIG before APB reset");
    write_reg(12'h004, 32'h0000_0003, 4'b0001, 1'b0, "APPLY and CORE_RST before APB reset");
    #($urandom_range(0, 20));
    apb_rst_n = 1'b0;
    repeat (2) @(posedge clk_apb);
    // No transfer is taken and no output moves while the APB domain is in reset
    // A write held in its access phase waits: PREADY stays low and nothing is written
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = 12'h008;
    apb_pwdata = 32'h0000_0000;
    apb_pstrb = 4'b1111;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    repeat (6) begin
      @(negedge clk_apb);
      check(apb_prdata === 32'd0 && apb_pslverr === 1'b0 && apb_pready === 1'b0, "APB outputs quiet in reset");
    end
    // A read whose setup phase falls inside the reset is served once the domain is out of it
    @(posedge clk_apb);
    #1;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h008;
    apb_pstrb = 4'b0000;
    apb_penable = 1'b0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    apb_rst_n = 1'b1;
    ready_waits = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && ready_waits < 8) begin
      ready_waits++;
      @(posedge clk_apb);
    end
    check(ready_waits == 1 && apb_prdata === 32'h0000_0320 && !apb_pslverr,
          $sformatf("read held across the APB reset release: %0d waits, 0x%08h", ready_waits, apb_prdata));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_reg(12'h008, 32'h0000_0320, 1'b0, "CONFIG default in the first cycle after APB reset");
    apb_access(1'b0, 12'h004, 32'd0, 4'd0);
    check(read_value[31:1] == 31'd0 && !read_error, "CTRL reset bits default after APB reset");
    check(!ctrl_core_rst, "APB reset clears CTRL.CORE_RST");
    wait_apply_done("apply across APB reset");
    check(cfg_k_c == 7'h33 && cfg_gm1 == 4'h4, "transfer completes across an APB reset");

    // Status levels
    repeat (10) begin
      {out_clk_lost, adc_clk_lost, stop_ack, out_in_reset, adc_in_reset, core_in_reset} = 6'($urandom());
      repeat (3) @(posedge clk_apb);
      expected_status = {25'd0, out_clk_lost, adc_clk_lost, stop_ack, out_in_reset, adc_in_reset, core_in_reset,
                         1'b0};
      read_reg(12'h00C, expected_status, 1'b0, "STATUS levels");
    end

    // Status counters while events run, then settled
    events_on = 1'b1;
    repeat (40) begin
      int index;
      index = $urandom_range(4, 10);
      apb_access(1'b0, 12'(4 * index), 32'd0, 4'd0);
      check(!read_error, "counter read");
    end
    events_on = 1'b0;
    repeat (20) @(posedge clk_apb);
    read_reg(12'h010, {16'd0, sent_count}, 1'b0, "FRAMES_SENT");
    read_reg(12'h014, {16'd0, aborted_count}, 1'b0, "FRAMES_ABORTED");
    read_reg(12'h018, {16'd0, dropped_count}, 1'b0, "FRAMES_DROPPED");
    read_reg(12'h01C, {16'd0, primed_count}, 1'b0, "FRAMES_PRIMED");
    read_reg(12'h020, {19'd0, cycles_value}, 1'b0, "FRAME_CYCLES");
    read_reg(12'h024, {21'd0, channels_value}, 1'b0, "ABORT_CHANNELS");
    read_reg(12'h028, {16'd0, started_count}, 1'b0, "FRAMES_STARTED");

    // APB reset leaves the counters
    apb_rst_n = 1'b0;
    #($urandom_range(2, 60));
    apb_rst_n = 1'b1;
    read_reg(12'h028, {16'd0, started_count}, 1'b0, "FRAMES_STARTED after APB reset");

    $display("INFO snapshots %0d, oldest %0d clk_core cycles behind, working changes %0d", snapshots,
             snapshot_age_max, working_changes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500000;
    $fatal(1, "watchdog");
  end

endmodule
