// Four-state power-on reset of the RTL: release order, known control outputs and known registers
`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real ADC_PERIOD = 12.5;
  localparam real OUT_PERIOD = 10.0;
  localparam real APB_PERIOD = 20.0;
  localparam real POR_LENGTH = 1000.0;
  localparam real PRESET_EXTRA = 100.0;
  localparam real SEQUENCE_TIMEOUT = 20000.0;
  localparam real SETTLE_TIME = 2000.0;
  localparam int CORE_AFTER_APB = 18;
  localparam int PARTNER_AFTER_CORE = 16;
  localparam logic [31:0] ID_VALUE = 32'h5244_0001;

  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_out = 1'b0;
  logic clk_apb = 1'b0;
  logic por_n;
  logic apb_presetn;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic stop_ack;
  logic [7:0] scan_out;
  logic [31:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;

  rivulet_das dut (
    .clk_core(clk_core),
    .stop_req(1'b0),
    .stop_ack(stop_ack),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .por_n(por_n),
    .clk_apb(clk_apb),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(4'hF),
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
    .axis_tready(1'b1)
  );

  // Clocks with random start phases; each edge is counted before it is driven
  int core_edges = 0;
  int adc_edges = 0;
  int out_edges = 0;
  int apb_edges = 0;

  initial begin
    int seed;
    real core_phase;
    real adc_phase;
    real out_phase;
    real apb_phase;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = 0.001 * ($urandom % 8333);
    adc_phase = 0.001 * ($urandom % 12500);
    out_phase = 0.001 * ($urandom % 10000);
    apb_phase = 0.001 * ($urandom % 20000);
    $display("seed %0d, clock phases %.3f %.3f %.3f %.3f ns", seed, core_phase, adc_phase, out_phase, apb_phase);

    fork
      begin
        #(core_phase);
        forever begin
          core_edges++;
          clk_core = 1'b1;
          #(CORE_PERIOD / 2);
          clk_core = 1'b0;
          #(CORE_PERIOD / 2);
        end
      end
      begin
        #(adc_phase);
        forever begin
          adc_edges++;
          clk_adc = 1'b1;
          #(ADC_PERIOD / 2);
          clk_adc = 1'b0;
          #(ADC_PERIOD / 2);
        end
      end
      begin
        #(out_phase);
        forever begin
          out_edges++;
          clk_out = 1'b1;
          #(OUT_PERIOD / 2);
          clk_out = 1'b0;
          #(OUT_PERIOD / 2);
        end
      end
      begin
        #(apb_phase);
        forever begin
          apb_edges++;
          clk_apb = 1'b1;
          #(APB_PERIOD / 2);
          clk_apb = 1'b0;
          #(APB_PERIOD / 2);
        end
      end
    join_none
  end

  int passed = 0;
  int failed = 0;

  task automatic verdict(bit ok, string what);
    if (ok) begin
      passed++;
      $display("pass: %s", what);
    end else begin
      failed++;
      $error("FAIL: %s", what);
    end
  endtask

  // Release times and edge counts, taken afresh for every power-on
  real apb_release_time;
  real core_release_time;
  real adc_release_time;
  real out_release_time;
  int core_edges_at_apb;
  int core_edges_at_core;
  int adc_edges_at_core;
  int out_edges_at_core;
  int adc_edges_at_adc;
  int out_edges_at_out;

  always @(posedge dut.apb_rst_n) begin
    if (apb_release_time < 0.0) begin
      apb_release_time = $realtime;
      core_edges_at_apb = core_edges;
    end
  end

  always @(negedge dut.core_in_reset) begin
    if (core_release_time < 0.0) begin
      core_release_time = $realtime;
      core_edges_at_core = core_edges;
      adc_edges_at_core = adc_edges;
      out_edges_at_core = out_edges;
    end
  end

  always @(negedge dut.adc_in_reset) begin
    if (adc_release_time < 0.0) begin
      adc_release_time = $realtime;
      adc_edges_at_adc = adc_edges;
    end
  end

  always @(negedge dut.out_in_reset) begin
    if (out_release_time < 0.0) begin
      out_release_time = $realtime;
      out_edges_at_out = out_edges;
    end
  end

  // Control outputs, sampled on the falling edge of their own clock while checking
  bit checking = 1'b0;
  int unknown_pready;
  int unknown_pslverr;
  int unknown_prdata;
  int unknown_stop_ack;
  int unknown_scan_out;
  int unknown_tvalid;
  int unknown_tlast;
  int unknown_tdata;

  always @(negedge clk_apb) begin
    if (checking) begin
      unknown_pready += int'($isunknown(apb_pready));
      unknown_pslverr += int'($isunknown(apb_pslverr));
      unknown_prdata += int'($isunknown(apb_prdata));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      unknown_stop_ack += int'($isunknown(stop_ack));
      unknown_scan_out += int'($isunknown(scan_out));
    end
  end

  always @(negedge clk_out) begin
    if (checking) begin
      unknown_tvalid += int'($isunknown(axis_tvalid));
      unknown_tlast += int'($isunknown(axis_tlast));
      unknown_tdata += int'(axis_tvalid !== 1'b0 && $isunknown(axis_tdata));
    end
  end

  // Every register variable of the synthesized netlist, by its RTL path
  // A streaming concatenation takes packed vectors and unpacked arrays alike; the padding is 0.
  localparam int WIDEST = 4096;
  int unknown_registers;
  logic [WIDEST-1:0] register_bits;

`define CHECK_REGISTER(path, name) \
  register_bits = {>>{path}}; \
  if ($isunknown(register_bits)) begin \
    unknown_registers++; \
    if (unknown_registers <= 40) begin \
      $display("  unknown: %s", name); \
    end \
  end

  task automatic count_unknown_registers(string when);
    unknown_registers = 0;
`include "registers.svh"
    $display("%0d register variables unknown %s", unknown_registers, when);
  endtask

  // SRAM contents and read latches of the kit's behavioural models
  task automatic preset_memories();
    for (int word = 0; word < 512; word++) begin
      dut.u_frame_buffer.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_frame_buffer.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_out_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] = '0;
      dut.u_unwrapper.g_bank[0].u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_unwrapper.g_bank[1].u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
    end
    for (int word = 0; word < 256; word++) begin
      dut.u_transpose.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
      dut.u_transpose.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = '0;
    end
    dut.u_frame_buffer.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = '0;
    dut.u_frame_buffer.u_bank0.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_frame_buffer.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = '0;
    dut.u_frame_buffer.u_bank1.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_out_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = '0;
    dut.u_out_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
    dut.u_unwrapper.g_bank[0].u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_unwrapper.g_bank[1].u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_transpose.u_bank0.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
    dut.u_transpose.u_bank1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = '0;
  endtask

  // APB read; the access phase lasts until apb_pready
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge clk_apb);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Power-on: both resets low, por_n for its minimum length, then every check of one sequence
  task automatic power_on(string label, output int unknown_at_release, output int unknown_later);
    logic [31:0] data;
    logic error;
    int unknown_reads;
    real deadline;

    apb_release_time = -1.0;
    core_release_time = -1.0;
    adc_release_time = -1.0;
    out_release_time = -1.0;
    unknown_pready = 0;
    unknown_pslverr = 0;
    unknown_prdata = 0;
    unknown_stop_ack = 0;
    unknown_scan_out = 0;
    unknown_tvalid = 0;
    unknown_tlast = 0;
    unknown_tdata = 0;

    por_n = 1'b0;
    apb_presetn = 1'b0;
    #(POR_LENGTH);
    por_n = 1'b1;
    #(PRESET_EXTRA);
    apb_presetn = 1'b1;

    deadline = $realtime + SEQUENCE_TIMEOUT;
    while ((adc_release_time < 0.0 || out_release_time < 0.0) && $realtime < deadline) begin
      #10;
    end
    $display("%s: released APB %t, core %t, ADC %t, output %t", label, apb_release_time, core_release_time,
             adc_release_time, out_release_time);
    verdict(apb_release_time >= 0.0 && core_release_time >= 0.0 && adc_release_time >= 0.0
            && out_release_time >= 0.0, $sformatf("%s: every domain released within 20 us of por_n", label));

    // Release order and distances
    verdict(apb_release_time >= 0.0 && core_release_time > apb_release_time
            && core_edges_at_core - core_edges_at_apb >= CORE_AFTER_APB,
            $sformatf("%s: core released %0d clk_core edges after APB (at least %0d)", label,
                      core_edges_at_core - core_edges_at_apb, CORE_AFTER_APB));
    verdict(core_release_time >= 0.0 && adc_release_time > core_release_time
            && adc_edges_at_adc - adc_edges_at_core >= PARTNER_AFTER_CORE,
            $sformatf("%s: ADC released %0d clk_adc edges after core (at least %0d)", label,
                      adc_edges_at_adc - adc_edges_at_core, PARTNER_AFTER_CORE));
    verdict(core_release_time >= 0.0 && out_release_time > core_release_time
            && out_edges_at_out - out_edges_at_core >= PARTNER_AFTER_CORE,
            $sformatf("%s: output released %0d clk_out edges after core (at least %0d)", label,
                      out_edges_at_out - out_edges_at_core, PARTNER_AFTER_CORE));

    // From here on no control output may be unknown
    checking = 1'b1;
    count_unknown_registers($sformatf("when the %s sequence completes", label));
    unknown_at_release = unknown_registers;

    unknown_reads = 0;
    for (int address = 0; address <= 'h2C; address += 4) begin
      apb_read(12'(address), data, error);
      if ($isunknown(data) || $isunknown(error)) begin
        unknown_reads++;
        $display("  read of 0x%03h gave %h, pslverr %b", address, data, error);
      end
      if (address == 0 && data !== ID_VALUE) begin
        unknown_reads++;
        $display("  ID read %h", data);
      end
    end
    verdict(unknown_reads == 0, $sformatf("%s: APB reads of every register and one unmapped address known, ID correct", label));

    #(SETTLE_TIME);
    checking = 1'b0;
    verdict(unknown_pready + unknown_pslverr + unknown_prdata == 0,
            $sformatf("%s: apb_pready, apb_pslverr, apb_prdata unknown in %0d, %0d, %0d clk_apb cycles", label,
                      unknown_pready, unknown_pslverr, unknown_prdata));
    verdict(unknown_stop_ack + unknown_scan_out == 0,
            $sformatf("%s: stop_ack, scan_out unknown in %0d, %0d clk_core cycles", label,
                      unknown_stop_ack, unknown_scan_out));
    verdict(unknown_tvalid + unknown_tlast + unknown_tdata == 0,
            $sformatf("%s: axis_tvalid, axis_tlast, axis_tdata with axis_tvalid not 0 unknown in %0d, %0d, %0d clk_out cycles",
                      label, unknown_tvalid, unknown_tlast, unknown_tdata));
    count_unknown_registers($sformatf("2 us after the %s sequence", label));
    unknown_later = unknown_registers;
  endtask

  initial begin
    int unknown_at_release;
    int unknown_later;

    $timeformat(-9, 1, " ns", 0);

    // First power-on from an unknown state, with the SRAM contents unknown as at power-up
    power_on("first", unknown_at_release, unknown_later);

    // Second power-on with every SRAM word and read latch at 0: a register still unknown then has lost its reset,
    // whereas those that were unknown only in the first sequence hold SRAM read data
    preset_memories();
    power_on("second", unknown_at_release, unknown_later);
    verdict(unknown_at_release == 0 && unknown_later == 0,
            "every register known after the release once the SRAM contents are known");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
