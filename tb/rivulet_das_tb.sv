`timescale 1ns / 1ps

// Top-level testbench of rivulet_das; +test=NAME selects the run
module rivulet_das_tb;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES_SENT = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_ABORTED = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_FRAMES_PRIMED = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_ABORT_CHANNELS = 12'h024;
  localparam logic [11:0] ADDR_FRAMES_STARTED = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0320;

  localparam logic [31:0] CTRL_APPLY = 32'h1;
  localparam logic [31:0] CTRL_CORE_RST = 32'h2;
  localparam logic [31:0] CTRL_ADC_RST = 32'h4;
  localparam logic [31:0] CTRL_OUT_RST = 32'h8;

  // Frame figures
  localparam int CHANNELS = 1024;
  localparam int FRAME_WORDS = 512;
  localparam int RECORD = 4096;
  localparam int CASE_PULSES = 16;
  localparam int CASE_CONFIGS = 4;
  localparam int FRAME_CYCLES_EXPECTED = 5504;
  localparam logic [31:0] PAD_WORD = 32'h8000_8000;
  localparam real PULSE_NS = 51200.0;

  // Limits of the bench
  localparam int MAX_FRAMES = 64;
  localparam int MAX_PACKETS = 96;
  localparam int MAX_EVENTS = 96;
  localparam int MAX_CONFIG_CHANGES = 32;

  // Clock stop figures: the longest lossless stop, from stop_ack rising to stop_req falling, is
  // (1,024 - 207.3 - 3 x 85.3 - 285.3) samples at the three-slot drain
  localparam real STOP_LOSSLESS_NS = 3430.0;
  localparam real STOP_BEYOND_NS = 16000.0;
  localparam real STOP_ACK_LIMIT_NS = 20000.0;

  // Shortest clk_adc gap the monitor must see: it asserts the reset within 12 clk_core cycles of the
  // last clock edge
  localparam real ADC_GAP_MIN_NS = 12.0 * 8.333;

  // Event kinds
  localparam int EV_CAPTURE = 1;
  localparam int EV_OUTPUT = 2;
  localparam int EV_CORE = 4;
  localparam int EV_POR = 8;
  localparam int EV_BACKPRESSURE = 16;
  localparam int EV_SHORT_STOP = 32;
  localparam int EV_EXTRA_MARKER = 64;

  // Ports
  logic clk_core;
  logic stop_req;
  logic stop_ack;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic por_n;
  logic clk_apb;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic clk_adc;
  logic adc_clk_ok;
  logic [11:0] adc_i;
  logic [11:0] adc_q;
  logic adc_marker;
  logic clk_out;
  logic [31:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;
  logic axis_tready;

  rivulet_das dut (
    .clk_core(clk_core),
    .stop_req(stop_req),
    .stop_ack(stop_ack),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .por_n(por_n),
    .clk_apb(clk_apb),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk_adc(clk_adc),
    .adc_clk_ok(adc_clk_ok),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_marker(adc_marker),
    .clk_out(clk_out),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready)
  );

  // Run selection and bookkeeping
  string test_name;
  int errors;
  int seed;
  logic [31:0] random_state;
  // Initialised here so that no process starts on a random value before the main block runs
  bit bench_ready = 1'b0;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0t ns] FAIL %s", $time, message);
    $error("%s", message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  real core_period;
  real adc_period;
  real out_period;
  real apb_period;
  bit core_run;
  bit adc_run;
  bit out_run;
  bit apb_run;
  real adc_resume_delay;
  real out_resume_delay;
  real adc_offset;

  initial begin
    clk_core = 1'b0;
    core_period = 8.333;
    void'($value$plusargs("period_ns=%f", core_period));
    #(1.3);
    forever begin
      if (core_run) begin
        clk_core = 1'b1;
      end
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_adc = 1'b0;
    adc_period = 12.5;
    wait (bench_ready);
    #(adc_offset);
    forever begin
      if (!adc_run) begin
        wait (adc_run);
        #(adc_resume_delay);
      end
      clk_adc = 1'b1;
      #(adc_period / 2.0);
      clk_adc = 1'b0;
      #(adc_period / 2.0);
    end
  end

  initial begin
    clk_out = 1'b0;
    out_period = 10.0;
    wait (bench_ready);
    #(0.1 * (random32() % 97));
    forever begin
      if (!out_run) begin
        wait (out_run);
        #(out_resume_delay);
      end
      clk_out = 1'b1;
      #(out_period / 2.0);
      clk_out = 1'b0;
      #(out_period / 2.0);
    end
  end

  initial begin
    clk_apb = 1'b0;
    apb_period = 20.0;
    wait (bench_ready);
    #(0.1 * (random32() % 193));
    forever begin
      if (!apb_run) begin
        wait (apb_run);
      end
      clk_apb = 1'b1;
      #(apb_period / 2.0);
      clk_apb = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // Test clock, only in the test_mode run
  real scan_period;
  bit scan_run;

  initial begin
    scan_clk = 1'b0;
    scan_period = 40.0;
    wait (bench_ready);
    forever begin
      if (!scan_run) begin
        wait (scan_run);
      end
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      #(scan_period / 2.0);
    end
  end

  // The APB master follows the clock that reaches the registers: scan_clk in test mode
  logic bus_clk;

  assign bus_clk = test_mode ? scan_clk : clk_apb;

  // Test data
  logic [23:0] adc_samples [CASE_PULSES * RECORD];
  logic [15:0] gauge_phase [CASE_CONFIGS * CASE_PULSES * CHANNELS];
  logic [31:0] frame_reference [CASE_CONFIGS * (CASE_PULSES + 1) * FRAME_WORDS];
  logic [15:0] gauge_load [CASE_PULSES * CHANNELS];
  logic [31:0] frame_load [(CASE_PULSES + 1) * FRAME_WORDS];
  int config_carrier [CASE_CONFIGS];
  int config_gauge [CASE_CONFIGS];

  task automatic load_cases();
    config_carrier[0] = 32;
    config_gauge[0] = 4;
    config_carrier[1] = 36;
    config_gauge[1] = 8;
    config_carrier[2] = 36;
    config_gauge[2] = 4;
    config_carrier[3] = 31;
    config_gauge[3] = 16;
    $readmemh("tests/cases/adc_samples.hex", adc_samples);
    for (int c = 0; c < CASE_CONFIGS; c++) begin
      string name;
      name = $sformatf("k%0d_g%0d.hex", config_carrier[c], config_gauge[c]);
      $readmemh({"tests/cases/gauge_", name}, gauge_load);
      $readmemh({"tests/cases/frames_", name}, frame_load);
      for (int i = 0; i < CASE_PULSES * CHANNELS; i++) begin
        gauge_phase[c * CASE_PULSES * CHANNELS + i] = gauge_load[i];
      end
      for (int i = 0; i < (CASE_PULSES + 1) * FRAME_WORDS; i++) begin
        frame_reference[c * (CASE_PULSES + 1) * FRAME_WORDS + i] = frame_load[i];
      end
    end
  endtask

  function automatic logic [31:0] config_word(input int config_index);
    return 32'(config_carrier[config_index]) | (32'(config_gauge[config_index] - 1) << 8);
  endfunction

  // Pulse timeline. Sample s of the run is presented after the clk_adc edge nearest to
  // adc_t0 + 12.5 s, whether or not the clock runs, so a stopped clock loses samples as an
  // ADC would.
  real adc_t0;
  int pulses;
  bit markers_on;
  int extra_marker_pulse = -1;
  int extra_marker_index = -1;

  function automatic real marker_time(input int pulse);
    return adc_t0 + PULSE_NS * pulse;
  endfunction

  function automatic int pulse_at(input real t);
    if (t < adc_t0) begin
      return -1;
    end
    return int'($floor((t - adc_t0) / PULSE_NS));
  endfunction

  always @(posedge clk_adc) begin
    real edge_time;
    longint sample;
    edge_time = $realtime;
    #2;
    sample = longint'($floor((edge_time - adc_t0) / adc_period + 0.5));
    if (sample >= 0 && sample < longint'(pulses) * RECORD && markers_on) begin
      int pulse;
      int index;
      logic [23:0] word;
      pulse = int'(sample / longint'(RECORD));
      index = int'(sample % longint'(RECORD));
      word = adc_samples[(pulse % CASE_PULSES) * RECORD + index];
      adc_i <= word[11:0];
      adc_q <= word[23:12];
      adc_marker <= (index == 0) || (pulse == extra_marker_pulse && index == extra_marker_index);
    end else begin
      adc_i <= 12'h0;
      adc_q <= 12'h0;
      adc_marker <= 1'b0;
    end
  end

  task automatic wait_until(input real t);
    if ($realtime < t) begin
      #(t - $realtime);
    end
  endtask

  task automatic wait_pulse(input int pulse, input real offset_ns);
    wait_until(marker_time(pulse) + offset_ns);
  endtask

  // APB master. One transfer at a time: the status poller and the runs share the bus.
  bit apb_busy;
  bit apb_in_reset;
  bit apb_waits_allowed;
  int apb_last_waits;

  task automatic apb_acquire();
    while (apb_busy || apb_in_reset) begin
      @(posedge bus_clk);
    end
    apb_busy = 1'b1;
  endtask

  task automatic apb_release();
    apb_busy = 1'b0;
  endtask

  // Starts at a clk_apb edge unless now_in_cycle is set, in which case the setup phase is
  // driven at once (first cycle after a reset)
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit now_in_cycle,
                            output logic [31:0] read_data, output logic error);
    int waits;
    if (!now_in_cycle) begin
      @(posedge bus_clk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random32();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(random32());
    @(posedge bus_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge bus_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 16) begin
        break;
      end
    end
    if (waits > (apb_waits_allowed ? 2 : 0)) begin
      fail($sformatf("PREADY low for %0d cycles at address 0x%03h", waits, address));
    end
    apb_last_waits = waits;
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_acquire();
    apb_access(1'b0, address, 32'h0, 4'h0, 1'b0, data, error);
    apb_release();
    if (error !== 1'b0) begin
      fail($sformatf("PSLVERR on a read of 0x%03h", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_acquire();
    apb_access(1'b1, address, data, 4'hF, 1'b0, unused, error);
    apb_release();
    if (error !== 1'b0) begin
      fail($sformatf("PSLVERR on a write of 0x%03h", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
    end
  endtask

  // Wait until a register field reads a value, polling; returns the time it took
  task automatic apb_wait_field(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input real limit_ns, input string what);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask)) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: 0x%03h still reads 0x%08h after %0.0f ns", what, address, data, limit_ns));
        break;
      end
      #(200);
    end
  endtask

  // Disruption log: the frame-loss rules decide from these which frames may abort or be lost
  int event_count;
  int event_kind [MAX_EVENTS];
  real event_start [MAX_EVENTS];
  real event_end [MAX_EVENTS];
  int event_losses [MAX_EVENTS];

  function automatic int log_event(input int kind, input real start);
    int index;
    index = event_count;
    if (index < MAX_EVENTS) begin
      event_kind[index] = kind;
      event_start[index] = start;
      event_end[index] = start;
      event_losses[index] = 0;
      event_count++;
    end
    return index;
  endfunction

  function automatic void close_event(input int index, input real finish);
    if (index < MAX_EVENTS) begin
      event_end[index] = finish;
    end
  endfunction

  function automatic bit overlaps(input real a_start, input real a_end, input real b_start, input real b_end);
    return a_start <= b_end && b_start <= a_end;
  endfunction

  // A record can be aborted by capture faults while it is written, and by a core fault until
  // its frame has left the chain
  function automatic bit record_disturbed(input int pulse);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] & EV_CAPTURE) != 0 &&
          overlaps(marker_time(pulse), marker_time(pulse + 1), event_start[e], event_end[e])) begin
        return 1'b1;
      end
      if ((event_kind[e] & (EV_CORE | EV_POR)) != 0 &&
          overlaps(marker_time(pulse), marker_time(pulse + 1) + 4000.0, event_start[e], event_end[e])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The output disruption that may cut a frame of this pulse, or -1; one that has not lost a frame
  // yet is preferred
  function automatic int loss_event(input int pulse);
    int first;
    first = -1;
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] & (EV_OUTPUT | EV_CORE | EV_POR)) != 0 &&
          overlaps(marker_time(pulse), marker_time(pulse + 1) + 8000.0, event_start[e] - 1000.0,
                   event_end[e] + 3000.0)) begin
        if (event_losses[e] == 0) begin
          return e;
        end
        if (first < 0) begin
          first = e;
        end
      end
    end
    return first;
  endfunction

  function automatic int backpressure_event(input int pulse);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] & EV_BACKPRESSURE) != 0 &&
          overlaps(marker_time(pulse), marker_time(pulse + 1) + 8000.0, event_start[e], event_end[e])) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Configuration timeline: frames of pulses from change_pulse on use change_config
  int change_count;
  int change_pulse [MAX_CONFIG_CHANGES];
  int change_config [MAX_CONFIG_CHANGES];

  function automatic void add_config_change(input int pulse, input int config_index);
    if (change_count < MAX_CONFIG_CHANGES) begin
      change_pulse[change_count] = pulse;
      change_config[change_count] = config_index;
      change_count++;
    end
  endfunction

  function automatic int config_of_pulse(input int pulse);
    int result;
    result = 0;
    for (int i = 0; i < change_count; i++) begin
      if (change_pulse[i] <= pulse) begin
        result = change_config[i];
      end
    end
    return result;
  endfunction

  // Frames seen through the status counters
  int frame_count;
  int frame_pulse [MAX_FRAMES];
  real frame_seen_ns [MAX_FRAMES];
  int frame_config [MAX_FRAMES];
  bit frame_after_por [MAX_FRAMES];
  bit frame_prime_seen [MAX_FRAMES];
  bit frame_prime_forced [MAX_FRAMES];
  bit frame_aborted [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];
  bit frame_final [MAX_FRAMES];
  bit frame_dropped [MAX_FRAMES];
  bit frame_expected_ready [MAX_FRAMES];
  bit frame_abort_pending [MAX_FRAMES];
  bit frame_abort_counted [MAX_FRAMES];
  bit frame_core_cut [MAX_FRAMES];
  bit frame_extra [MAX_FRAMES];
  int frame_sent_words [MAX_FRAMES];
  real frame_abort_seen_ns [MAX_FRAMES];
  int frame_channels [MAX_FRAMES];
  int frame_state [MAX_FRAMES];
  int frame_pad_low [MAX_FRAMES];
  int frame_pad_high [MAX_FRAMES];
  int frame_spoil_low [MAX_FRAMES];
  int frame_spoil_high [MAX_FRAMES];
  logic [31:0] frame_words [MAX_FRAMES][FRAME_WORDS];

  localparam int STATE_WAITING = 0;
  localparam int STATE_MATCHED = 1;
  localparam int STATE_LOST = 2;
  localparam int STATE_DROPPED = 3;

  // Frames started after this time prime because capture was lost while clk_core was stopped
  real prime_after_ns;
  bit por_pending_frame;

  // Reference unwrapper
  int unwrap_phase [CHANNELS];
  int unwrap_rate [CHANNELS];
  int unwrap_deviation [CHANNELS];
  int unwrap_run [CHANNELS];
  int history_one;
  int history_two;
  int history_count;

  function automatic int signed16(input int value);
    int low;
    low = value & 32'hFFFF;
    return low >= 32768 ? low - 65536 : low;
  endfunction

  function automatic int clamp_rate(input int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32767) begin
      return -32767;
    end
    return value;
  endfunction

  function automatic void unwrap_reset();
    history_one = 0;
    history_two = 0;
    history_count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      unwrap_phase[c] = 0;
      unwrap_rate[c] = 0;
      unwrap_deviation[c] = 0;
      unwrap_run[c] = 0;
    end
  endfunction

  // One frame of the recursion; the result lands in frame_words[slot]
  function automatic void unwrap_frame(input int slot, input int config_index, input int pulse,
                                       input bit prime, input int missed, input int count);
    int rates [CHANNELS];
    if (prime) begin
      history_one = 0;
      history_two = 0;
    end else if (missed == 0) begin
      history_two = history_one;
      history_one = history_count;
    end else if (missed == 1) begin
      history_two = history_count;
      history_one = 0;
    end else begin
      history_one = 0;
      history_two = 0;
    end
    history_count = 0;

    for (int c = 0; c < CHANNELS; c++) begin
      int g;
      int age;
      rates[c] = 32'h8000;
      if (c >= count) begin
        continue;
      end
      g = int'(gauge_phase[(config_index * CASE_PULSES + pulse % CASE_PULSES) * CHANNELS + c]);
      age = (c < history_one) ? 1 : ((c < history_two) ? 2 : 0);
      if (age == 0) begin
        unwrap_phase[c] = g;
        unwrap_rate[c] = 0;
        unwrap_deviation[c] = 2048;
        unwrap_run[c] = 0;
      end else if (age == 1) begin
        int error_term;
        int magnitude;
        int rate;
        error_term = signed16(g - unwrap_phase[c] - unwrap_rate[c]);
        rate = clamp_rate(unwrap_rate[c] + error_term);
        magnitude = error_term < 0 ? -error_term : error_term;
        if (magnitude > 4 * unwrap_deviation[c] && unwrap_run[c] < 3) begin
          rates[c] = unwrap_rate[c] & 32'hFFFF;
          unwrap_run[c] = unwrap_run[c] + 1;
        end else begin
          int deviation;
          rates[c] = rate & 32'hFFFF;
          unwrap_rate[c] = rate;
          deviation = unwrap_deviation[c] + ((magnitude - unwrap_deviation[c]) >>> 3);
          unwrap_deviation[c] = deviation < 64 ? 64 : deviation;
          unwrap_run[c] = 0;
        end
        unwrap_phase[c] = g;
      end else begin
        int error_term;
        int rate;
        error_term = signed16(g - unwrap_phase[c] - 2 * unwrap_rate[c]);
        rate = clamp_rate((2 * unwrap_rate[c] + error_term) >>> 1);
        rates[c] = rate & 32'hFFFF;
        unwrap_rate[c] = rate;
        unwrap_run[c] = 0;
        unwrap_phase[c] = g;
      end
      history_count = c + 1;
    end

    for (int w = 0; w < FRAME_WORDS; w++) begin
      frame_words[slot][w] = {rates[2 * w + 1][15:0], rates[2 * w][15:0]};
    end
  endfunction

  // The bench's unwrapper must reproduce the model's undisturbed sequence before it judges
  task automatic check_reference_unwrapper();
    int mismatches;
    mismatches = 0;
    for (int c = 0; c < CASE_CONFIGS; c++) begin
      unwrap_reset();
      for (int frame = 0; frame <= CASE_PULSES; frame++) begin
        unwrap_frame(0, c, frame, frame == 0, 0, CHANNELS);
        for (int w = 0; w < FRAME_WORDS; w++) begin
          if (frame_words[0][w] !== frame_reference[(c * (CASE_PULSES + 1) + frame) * FRAME_WORDS + w]) begin
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("bench unwrapper differs from the model in %0d words", mismatches));
    end
    unwrap_reset();
  endtask

  // AXI4-Stream sink
  bit ready_random;
  bit ready_hold_low;
  int pause_word;
  real pause_ns;
  int packet_count;
  int packet_checked;
  int packet_length [MAX_PACKETS];
  bit packet_cut_by_por [MAX_PACKETS];
  logic [31:0] packet_words [MAX_PACKETS][FRAME_WORDS];
  int current_length;
  logic [31:0] current_words [FRAME_WORDS];
  real last_word_ns;
  int words_received;
  bit stall_pending;
  logic [31:0] stall_data;
  logic stall_last;
  bit out_disturbed;
  bit out_reset_window;

  function automatic void push_packet(input bit cut_by_por);
    if (packet_count < MAX_PACKETS) begin
      packet_length[packet_count] = current_length;
      packet_cut_by_por[packet_count] = cut_by_por;
      for (int w = 0; w < current_length; w++) begin
        packet_words[packet_count][w] = current_words[w];
      end
      packet_count++;
      if (current_length != FRAME_WORDS) begin
        $display("[%0t ns] packet %0d of %0d words", $time, packet_count - 1, current_length);
      end
    end
    current_length = 0;
  endfunction

  always @(posedge clk_out) begin
    if (bench_ready && por_n === 1'b1) begin
      if (stall_pending && !out_disturbed && !out_reset_window) begin
        if (axis_tvalid !== 1'b1 || axis_tdata !== stall_data || axis_tlast !== stall_last) begin
          fail("AXI4-Stream word changed while TREADY was low");
        end
      end
      stall_pending = 1'b0;
      out_disturbed = 1'b0;
      if (axis_tvalid === 1'b1 && axis_tready === 1'b1) begin
        if (current_length < FRAME_WORDS) begin
          current_words[current_length] = axis_tdata;
        end
        current_length++;
        words_received++;
        last_word_ns = $realtime;
        if (axis_tlast === 1'b1) begin
          push_packet(1'b0);
        end else if (current_length == FRAME_WORDS) begin
          fail($sformatf("no TLAST on word 512 of packet %0d", packet_count));
          push_packet(1'b0);
        end
      end else if (axis_tvalid === 1'b1) begin
        // words already taken into the port stage count as read when the buffer fills
        stall_pending = 1'b1;
        stall_data = axis_tdata;
        stall_last = axis_tlast;
      end
    end
    #1;
    if (ready_hold_low) begin
      axis_tready = 1'b0;
    end else if (pause_word >= 0 && current_length == pause_word) begin
      pause_word = -1;
      axis_tready = 1'b0;
      ready_hold_low = 1'b1;
      fork
        begin
          #(pause_ns);
          ready_hold_low = 1'b0;
        end
      join_none
    end else if (ready_random) begin
      axis_tready = (random32() % 10) < 7;
    end else begin
      axis_tready = 1'b1;
    end
  end

  // Boundary outputs must hold still while their domain is in reset
  bit out_quiet;
  bit apb_quiet;
  bit core_quiet;

  always @(axis_tdata or axis_tvalid or axis_tlast) begin
    if (out_quiet) begin
      fail("AXI4-Stream output moved while the output domain is in reset");
    end
  end

  always @(posedge out_quiet) begin
    if (axis_tvalid !== 1'b0) begin
      fail("TVALID is not low in output reset");
    end
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (apb_quiet) begin
      fail("APB output moved while the APB domain is in reset");
    end
  end

  always @(stop_ack) begin
    if (core_quiet) begin
      fail("stop_ack moved while the core is in reset");
    end
  end

  always @(posedge clk_out) begin
    if (bench_ready && por_n === 1'b1 && $realtime > 5000.0 && $isunknown({axis_tvalid, axis_tlast})) begin
      fail("TVALID or TLAST unknown after reset");
    end
  end

  // With no marker sent, the test mode run never sees a word
  bit axis_tvalid_seen = 1'b0;

  always @(posedge scan_clk) begin
    if (test_mode === 1'b1 && por_n === 1'b1 && axis_tvalid !== 1'b0) begin
      axis_tvalid_seen = 1'b1;
    end
  end

  always @(scan_out) begin
    if (bench_ready && por_n === 1'b1 && test_mode === 1'b0 && scan_out !== 8'h00) begin
      fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));
    end
  end

  // Status poller
  bit poll_on;
  bit poll_idle;
  logic [31:0] last_started;
  logic [31:0] last_aborted;
  logic [31:0] last_primed;
  logic [31:0] last_dropped;
  logic [31:0] last_sent;
  logic [31:0] last_abort_channels;
  int frame_cycles_max;
  int frame_cycles_seen;

  // Counter values the poller steps from, as at power-on
  function automatic void clear_poll_history();
    last_started = 0;
    last_aborted = 0;
    last_primed = 0;
    last_dropped = 0;
    last_sent = 0;
    last_abort_channels = 0;
    frame_cycles_seen = 0;
  endfunction

  // ABORT_CHANNELS follows an abort once the frame has left the chain, so the count is taken this
  // long after FRAMES_ABORTED moved
  localparam real ABORT_SETTLE_NS = 8000.0;

  // A frame is open from its start until it ends; returns its slot or -1
  function automatic int open_frame();
    if (frame_count > 0 && !frame_final[frame_count - 1] && !frame_abort_pending[frame_count - 1]) begin
      return frame_count - 1;
    end
    return -1;
  endfunction

  function automatic void abort_frame(input int slot, input real seen);
    frame_abort_counted[slot] = 1'b1;
    frame_abort_pending[slot] = 1'b1;
    frame_abort_seen_ns[slot] = seen;
  endfunction

  function automatic void finalize_frame(input int slot, input bit aborted, input int channels);
    if (frame_core_cut[slot]) begin
      $display("[%0t ns] frame %0d cut by a core reset", $time, slot);
    end else if (aborted) begin
      $display("[%0t ns] frame %0d ends after %0d channels", $time, slot, channels);
    end
    frame_aborted[slot] = aborted;
    frame_channels[slot] = channels;
    frame_final[slot] = 1'b1;
  endfunction

  // Ends the open frame, if any, complete or as cut by a core reset: when the next frame starts, at the end
  // of a run, and before a reset with markers off, where a por_n would otherwise cut it
  function automatic void close_finished_frame();
    int slot;
    slot = open_frame();
    if (slot >= 0) begin
      finalize_frame(slot, frame_cut[slot], frame_core_cut[slot] ? 0 : CHANNELS);
    end
  endfunction

  // A frame opened by an extra marker shares the pulse of the frame that the marker aborted
  function automatic bit extra_marker_before(input int pulse, input real seen);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] & EV_EXTRA_MARKER) != 0 && pulse_at(event_start[e]) == pulse && event_start[e] < seen) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void frame_starts(input real seen);
    int slot;
    int pulse;
    slot = frame_count;
    if (slot >= MAX_FRAMES) begin
      return;
    end
    pulse = pulse_at(seen - 200.0);
    frame_extra[slot] = slot > 0 && !frame_extra[slot - 1] && extra_marker_before(pulse, seen) &&
                        frame_pulse[slot - 1] == pulse;
    if (slot > 0 && !por_pending_frame && !frame_extra[slot] && pulse <= frame_pulse[slot - 1]) begin
      pulse = frame_pulse[slot - 1] + 1;
    end
    frame_pulse[slot] = pulse;
    frame_seen_ns[slot] = seen;
    frame_config[slot] = config_of_pulse(pulse);
    frame_after_por[slot] = por_pending_frame;
    por_pending_frame = 1'b0;
    frame_prime_forced[slot] = (prime_after_ns > 0.0 && seen > prime_after_ns);
    if (frame_prime_forced[slot]) begin
      prime_after_ns = 0.0;
    end
    frame_prime_seen[slot] = 1'b0;
    frame_aborted[slot] = 1'b0;
    frame_cut[slot] = 1'b0;
    frame_final[slot] = 1'b0;
    frame_dropped[slot] = 1'b0;
    frame_expected_ready[slot] = 1'b0;
    frame_abort_pending[slot] = 1'b0;
    frame_abort_counted[slot] = 1'b0;
    frame_core_cut[slot] = 1'b0;
    frame_cut_reported[slot] = 1'b0;
    frame_sent_words[slot] = 0;
    frame_abort_seen_ns[slot] = 0.0;
    frame_channels[slot] = CHANNELS;
    frame_state[slot] = STATE_WAITING;
    frame_pad_low[slot] = -1;
    frame_pad_high[slot] = -1;
    frame_spoil_low[slot] = -1;
    frame_spoil_high[slot] = -1;
    frame_count++;
    $display("[%0t ns] frame %0d starts, pulse %0d", $time, slot, pulse);
  endfunction

  function automatic bit same_values(input logic [31:0] a [7], input logic [31:0] b [7]);
    for (int i = 0; i < 7; i++) begin
      if (a[i] !== b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_status(output logic [31:0] values [7]);
    logic [31:0] first [7];
    logic error;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_acquire();
      apb_access(1'b0, ADDR_FRAMES_STARTED, 0, 0, 1'b0, first[0], error);
      apb_access(1'b0, ADDR_FRAMES_ABORTED, 0, 0, 1'b0, first[1], error);
      apb_access(1'b0, ADDR_FRAMES_PRIMED, 0, 0, 1'b0, first[2], error);
      apb_access(1'b0, ADDR_FRAMES_DROPPED, 0, 0, 1'b0, first[3], error);
      apb_access(1'b0, ADDR_FRAMES_SENT, 0, 0, 1'b0, first[4], error);
      apb_access(1'b0, ADDR_ABORT_CHANNELS, 0, 0, 1'b0, first[5], error);
      apb_access(1'b0, ADDR_FRAME_CYCLES, 0, 0, 1'b0, first[6], error);
      apb_access(1'b0, ADDR_FRAMES_STARTED, 0, 0, 1'b0, values[0], error);
      apb_access(1'b0, ADDR_FRAMES_ABORTED, 0, 0, 1'b0, values[1], error);
      apb_access(1'b0, ADDR_FRAMES_PRIMED, 0, 0, 1'b0, values[2], error);
      apb_access(1'b0, ADDR_FRAMES_DROPPED, 0, 0, 1'b0, values[3], error);
      apb_access(1'b0, ADDR_FRAMES_SENT, 0, 0, 1'b0, values[4], error);
      apb_access(1'b0, ADDR_ABORT_CHANNELS, 0, 0, 1'b0, values[5], error);
      apb_access(1'b0, ADDR_FRAME_CYCLES, 0, 0, 1'b0, values[6], error);
      apb_release();
      if (same_values(first, values)) begin
        return;
      end
    end
    values[0] = 32'hFFFF_FFFF;
  endtask

  // Turn counter steps into frame events. Aborts go to the frame that was open; when a new
  // frame started in the same interval, the record that was disturbed decides which one ended.
  task automatic poll_status();
    logic [31:0] values [7];
    int new_frames;
    int new_aborts;
    int new_primes;
    int new_drops;
    real seen;
    read_status(values);
    seen = $realtime;
    if (values[0] === 32'hFFFF_FFFF) begin
      return;
    end
    if ($isunknown(values[0]) || $isunknown(values[1]) || $isunknown(values[2]) || $isunknown(values[3])) begin
      fail("status counters read unknown bits");
      return;
    end
    if (values[0] < last_started || values[1] < last_aborted || values[2] < last_primed ||
        values[3] < last_dropped || values[4] < last_sent) begin
      // snapshot not refreshed yet after an APB reset
      return;
    end
    new_frames = int'(values[0] - last_started);
    new_aborts = int'(values[1] - last_aborted);
    new_primes = int'(values[2] - last_primed);
    new_drops = int'(values[3] - last_dropped);

    if (new_aborts > 0) begin
      int previous;
      previous = open_frame();
      if (new_frames == 0) begin
        if (previous < 0) begin
          fail("an abort was counted with no frame open");
        end else begin
          abort_frame(previous, seen);
        end
        if (new_aborts > 1) begin
          fail($sformatf("%0d aborts counted in one status interval", new_aborts));
        end
      end else if (new_frames == 1 && new_aborts == 1) begin
        bit new_one_disturbed;
        frame_starts(seen);
        new_one_disturbed = record_disturbed(frame_pulse[frame_count - 1]);
        if (previous >= 0 && ((record_disturbed(frame_pulse[previous]) && !new_one_disturbed) ||
                              frame_extra[frame_count - 1])) begin
          abort_frame(previous, seen);
        end else begin
          if (previous >= 0) begin
            finalize_frame(previous, frame_cut[previous], frame_core_cut[previous] ? 0 : CHANNELS);
          end
          abort_frame(frame_count - 1, seen);
        end
        new_frames = 0;
      end else if (new_frames == 1 && new_aborts == 2) begin
        if (previous >= 0) begin
          fail("two aborts in one status interval; the first frame's channel count is unknown");
          finalize_frame(previous, 1'b1, 0);
        end
        frame_starts(seen);
        abort_frame(frame_count - 1, seen);
        new_frames = 0;
      end else begin
        fail($sformatf("%0d starts and %0d aborts in one status interval", new_frames, new_aborts));
      end
    end

    for (int n = 0; n < new_frames; n++) begin
      close_finished_frame();
      frame_starts(seen);
    end

    if (new_primes > 0) begin
      int slot;
      slot = frame_count - 1;
      if (slot < 0 || new_primes > 1 || frame_prime_seen[slot]) begin
        fail($sformatf("%0d primed frames counted with no frame to own them", new_primes));
      end else begin
        frame_prime_seen[slot] = 1'b1;
      end
    end

    if (new_drops > 0) begin
      int slot;
      slot = frame_count - 1;
      if (slot < 0 || new_drops > 1) begin
        fail($sformatf("%0d dropped frames counted in one status interval", new_drops));
      end else begin
        frame_dropped[slot] = 1'b1;
      end
    end

    for (int f = 0; f < frame_count; f++) begin
      if (frame_abort_pending[f] && seen - frame_abort_seen_ns[f] >= ABORT_SETTLE_NS) begin
        frame_abort_pending[f] = 1'b0;
        finalize_frame(f, 1'b1, int'(values[5]));
      end
    end

    begin
      int cycles;
      cycles = int'(values[6]);
      if (cycles == 0 && frame_cycles_seen != 0) begin
        fail("FRAME_CYCLES returned to 0 without a power-on reset");
      end
      if (cycles != 0 && cycles != frame_cycles_seen) begin
        frame_cycles_seen = cycles;
        if (cycles > frame_cycles_max) begin
          frame_cycles_max = cycles;
        end
        if (cycles != FRAME_CYCLES_EXPECTED) begin
          fail($sformatf("FRAME_CYCLES reads %0d for a complete frame, expected %0d", cycles,
                         FRAME_CYCLES_EXPECTED));
        end
      end
    end

    last_started = values[0];
    last_aborted = values[1];
    last_primed = values[2];
    last_dropped = values[3];
    last_sent = values[4];
    last_abort_channels = values[5];
  endtask

  initial begin
    wait (bench_ready);
    forever begin
      if (poll_on && por_n === 1'b1) begin
        poll_idle = 1'b0;
        poll_status();
        poll_idle = 1'b1;
      end
      #(300);
    end
  end

  // Sweeps pause the poller so that their resets keep their spacing
  task automatic poll_pause();
    while (!poll_idle) begin
      #(10);
    end
    poll_on = 1'b0;
  endtask

  task automatic poll_resume();
    poll_on = 1'b1;
  endtask

  // Expected words of each frame, in order, once its end is known
  int expected_next;
  int last_started_pulse;
  int last_started_config;

  function automatic void frame_parameters(input int slot, output bit prime, output int missed);
    if (frame_after_por[slot]) begin
      prime = 1'b1;
      missed = 0;
    end else begin
      prime = frame_prime_forced[slot] || frame_config[slot] != last_started_config;
      missed = frame_pulse[slot] - last_started_pulse - 1;
      if (missed > 2) begin
        missed = 2;
      end
      if (missed < 0) begin
        missed = 0;
      end
    end
  endfunction

  // A frame that primes after two or more missed pulses may be counted in FRAMES_PRIMED or not
  function automatic void check_frame(input int slot, input bit prime, input int missed);
    if (prime != frame_prime_seen[slot] && !(missed >= 2 && frame_prime_seen[slot])) begin
      fail($sformatf("frame of pulse %0d: primed count says %0d, expected %0d", frame_pulse[slot],
                     frame_prime_seen[slot], prime));
    end
    if (frame_aborted[slot] && !frame_cut[slot] && !record_disturbed(frame_pulse[slot])) begin
      fail($sformatf("frame of pulse %0d aborted although its record was not disturbed", frame_pulse[slot]));
    end
    if (frame_aborted[slot] && !frame_cut[slot] && frame_channels[slot] != 0 &&
        (frame_channels[slot] < 28 || (frame_channels[slot] - 28) % 24 != 0)) begin
      fail($sformatf("aborted frame of pulse %0d updated %0d channels, not a whole number of segments",
                     frame_pulse[slot], frame_channels[slot]));
    end
    if (frame_channels[slot] > CHANNELS) begin
      fail($sformatf("ABORT_CHANNELS reads %0d", frame_channels[slot]));
      frame_channels[slot] = CHANNELS;
    end
  endfunction

  // A core reset leaves ABORT_CHANNELS alone, so the count of the frame it cut is the one under
  // which the next frame matches. Until that frame arrives, the state before the cut is kept.
  int pending_cut;
  int cut_config;
  int cut_pulse;
  bit cut_prime;
  int cut_missed;
  int saved_phase [CHANNELS];
  int saved_rate [CHANNELS];
  int saved_deviation [CHANNELS];
  int saved_run [CHANNELS];
  int saved_history [3];

  function automatic void save_state();
    saved_phase = unwrap_phase;
    saved_rate = unwrap_rate;
    saved_deviation = unwrap_deviation;
    saved_run = unwrap_run;
    saved_history[0] = history_one;
    saved_history[1] = history_two;
    saved_history[2] = history_count;
  endfunction

  function automatic void restore_state();
    unwrap_phase = saved_phase;
    unwrap_rate = saved_rate;
    unwrap_deviation = saved_deviation;
    unwrap_run = saved_run;
    history_one = saved_history[0];
    history_two = saved_history[1];
    history_count = saved_history[2];
  endfunction

  function automatic void compute_expected(input int slot);
    bit prime;
    int missed;
    if (frame_after_por[slot]) begin
      unwrap_reset();
    end
    frame_parameters(slot, prime, missed);
    check_frame(slot, prime, missed);
    if (frame_core_cut[slot] && !frame_abort_counted[slot]) begin
      // words before the cut are those of the whole frame
      save_state();
      cut_config = frame_config[slot];
      cut_pulse = frame_pulse[slot];
      cut_prime = prime;
      cut_missed = missed;
      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, CHANNELS);
      restore_state();
      frame_channels[slot] = CHANNELS;
      pending_cut = slot;
    end else begin
      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
    end
    mark_spoiled(slot);
    last_started_pulse = frame_pulse[slot];
    last_started_config = frame_config[slot];
    frame_expected_ready[slot] = 1'b1;
  endfunction

  // A clk_adc stop too short for the monitor shifts the rest of its record, which then ends at the next
  // marker as an early abort. Words from the segment before the stop point up to the abort count are
  // not compared in that frame, and neither are the same words of the next frame, which differences
  // against them. A frame opened by an extra marker holds samples of two pulses, so none of its
  // channels are compared, nor the same channels of the next frame. The runs prime the frame after.
  function automatic int short_stop_sample(input int pulse);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] & EV_SHORT_STOP) != 0 && pulse_at(event_start[e]) == pulse) begin
        return int'((event_start[e] - marker_time(pulse)) / 12.5);
      end
    end
    return -1;
  endfunction

  function automatic void mark_spoiled(input int slot);
    int sample;
    sample = short_stop_sample(frame_pulse[slot]);
    if (frame_extra[slot] || sample >= 0) begin
      frame_spoil_low[slot] = (frame_extra[slot] || sample < 128) ? 0 : 12 * ((sample - 128) / 96);
      frame_spoil_high[slot] = (frame_channels[slot] + 1) / 2;
    end else if (slot > 0 && (frame_extra[slot - 1] || (frame_pulse[slot - 1] == frame_pulse[slot] - 1 &&
                                                        short_stop_sample(frame_pulse[slot - 1]) >= 0))) begin
      frame_spoil_low[slot] = frame_spoil_low[slot - 1];
      frame_spoil_high[slot] = frame_spoil_high[slot - 1];
    end
  endfunction

  function automatic int matching_words(input int packet, input int slot);
    int count;
    count = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      count += (packet_words[packet][w] === frame_words[slot][w]);
    end
    return count;
  endfunction

  // Settle the cut frame's count from the next frame's packet (or take 0 when there is none)
  function automatic void resolve_cut(input int packet, input int slot);
    bit prime;
    int missed;
    int best_count;
    int best_score;
    frame_parameters(slot, prime, missed);
    check_frame(slot, prime, missed);
    best_count = 0;
    best_score = -1;
    if (packet >= 0) begin
      for (int k = 0; k <= CHANNELS; k++) begin
        int score;
        restore_state();
        unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, k);
        unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
        score = matching_words(packet, slot);
        if (score > best_score) begin
          best_score = score;
          best_count = k;
        end
        if (score == FRAME_WORDS) begin
          break;
        end
      end
    end
    if (best_score != FRAME_WORDS) begin
      restore_state();
      unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, best_count);
      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
    end
    frame_channels[pending_cut] = best_count;
    $display("[%0t ns] frame of pulse %0d cut by the core reset after %0d channels", $time, cut_pulse,
             best_count);
    if (packet >= 0 && best_score != FRAME_WORDS) begin
      fail($sformatf("no channel count of the frame of pulse %0d cut by a core reset explains the next frame",
                     cut_pulse));
    end
    // every channel whose word reached the port had its state written before the reset
    if (best_count < 2 * frame_sent_words[pending_cut] - 2) begin
      fail($sformatf("frame of pulse %0d sent %0d words before the core reset but updated only %0d channels",
                     cut_pulse, frame_sent_words[pending_cut], best_count));
    end
    last_started_pulse = frame_pulse[slot];
    last_started_config = frame_config[slot];
    frame_expected_ready[slot] = 1'b1;
    pending_cut = -1;
    expected_next = slot + 1;
  endfunction

  initial begin
    wait (bench_ready);
    forever begin
      while (pending_cut >= 0 || !(expected_next < frame_count && frame_final[expected_next])) begin
        #(200);
      end
      compute_expected(expected_next);
      expected_next++;
    end
  end

  // Packet matcher: packets come in the order of the frames that were admitted
  int match_next;

  function automatic int first_difference(input int packet, input int slot);
    for (int w = 0; w < packet_length[packet] && w < FRAME_WORDS; w++) begin
      if (w >= frame_spoil_low[slot] && w < frame_spoil_high[slot]) begin
        continue;
      end
      if (packet_words[packet][w] !== frame_words[slot][w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic bit padded_from(input int packet, input int from);
    for (int w = from; w < FRAME_WORDS; w++) begin
      if (packet_words[packet][w] !== PAD_WORD) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void mark_lost(input int slot, input int loss);
    frame_state[slot] = STATE_LOST;
    if (loss >= 0) begin
      event_losses[loss]++;
      if (event_losses[loss] > 1) begin
        fail($sformatf("a second frame (pulse %0d) lost to one disruption", frame_pulse[slot]));
      end
    end
  endfunction

  task automatic match_packet(input int packet);
    forever begin
      int slot;
      int loss;
      int difference;
      real waited;
      slot = match_next;
      waited = 0.0;
      while (!(slot < frame_count && frame_expected_ready[slot])) begin
        if (pending_cut >= 0 && pending_cut == slot - 1 && slot < frame_count && frame_final[slot]) begin
          if (frame_dropped[slot] || packet_length[packet] != FRAME_WORDS || frame_after_por[slot]) begin
            if (!frame_after_por[slot]) begin
              fail($sformatf("frame of pulse %0d after a core reset was not sent whole", frame_pulse[slot]));
            end
            resolve_cut(-1, slot);
          end else begin
            resolve_cut(packet, slot);
          end
          continue;
        end
        #(200);
        waited += 200.0;
        if (waited > 150000.0) begin
          fail($sformatf("packet %0d arrived with no frame to match", packet));
          return;
        end
      end
      if (frame_dropped[slot]) begin
        int pressure;
        pressure = backpressure_event(frame_pulse[slot]);
        loss = loss_event(frame_pulse[slot]);
        frame_state[slot] = STATE_DROPPED;
        if (pressure < 0 && loss < 0) begin
          fail($sformatf("frame of pulse %0d was not admitted to the output buffer", frame_pulse[slot]));
        end else if (pressure < 0) begin
          mark_lost(slot, loss);
        end
        match_next++;
        continue;
      end
      loss = loss_event(frame_pulse[slot]);
      difference = first_difference(packet, slot);
      if (packet_length[packet] == FRAME_WORDS && difference < 0) begin
        frame_state[slot] = STATE_MATCHED;
        match_next++;
        return;
      end
      if (packet_length[packet] == FRAME_WORDS && frame_pad_low[slot] >= 0 && difference >= frame_pad_low[slot] &&
          difference <= frame_pad_high[slot] && padded_from(packet, difference)) begin
        frame_state[slot] = STATE_MATCHED;
        $display("[%0t ns] frame of pulse %0d padded from word %0d after the buffer filled", $time,
                 frame_pulse[slot], difference);
        match_next++;
        return;
      end
      if (packet_length[packet] < FRAME_WORDS) begin
        // A cut packet holds a prefix of the frame, then one closing pad word with TLAST; words of
        // channels below the frame's count must match
        int trusted;
        trusted = packet_cut_by_por[packet] ? packet_length[packet] : packet_length[packet] - 1;
        if (trusted > frame_channels[slot] / 2) begin
          trusted = frame_channels[slot] / 2;
        end
        if (loss < 0 && !frame_cut[slot] && !packet_cut_by_por[packet]) begin
          fail($sformatf("packet %0d has %0d words (frame of pulse %0d)", packet, packet_length[packet],
                         frame_pulse[slot]));
        end else if (!packet_cut_by_por[packet] && packet_words[packet][packet_length[packet] - 1] !== PAD_WORD) begin
          fail($sformatf("cut packet of pulse %0d does not close with a pad word", frame_pulse[slot]));
        end else if (difference >= 0 && difference < trusted) begin
          fail($sformatf("cut packet of pulse %0d: word %0d is 0x%08h, expected 0x%08h", frame_pulse[slot],
                         difference, packet_words[packet][difference], frame_words[slot][difference]));
        end else begin
          $display("[%0t ns] frame of pulse %0d cut after %0d words", $time, frame_pulse[slot],
                   packet_length[packet] - (packet_cut_by_por[packet] ? 0 : 1));
        end
        frame_sent_words[slot] = packet_length[packet] - (packet_cut_by_por[packet] ? 0 : 1);
        if (frame_cut_reported[slot] && frame_channels[slot] < 2 * frame_sent_words[slot] - 2) begin
          fail($sformatf("frame of pulse %0d sent %0d words before the core reset but ABORT_CHANNELS reads %0d",
                         frame_pulse[slot], frame_sent_words[slot], frame_channels[slot]));
        end
        mark_lost(slot, loss);
        match_next++;
        return;
      end
      if (loss >= 0 || frame_cut[slot]) begin
        // a full-length packet of a frame that may be lost is either cut at its last word or
        // belongs to a later frame
        mark_lost(slot, loss);
        match_next++;
        if (difference == FRAME_WORDS - 1 && packet_words[packet][difference] === PAD_WORD) begin
          $display("[%0t ns] frame of pulse %0d cut after 511 words", $time, frame_pulse[slot]);
          return;
        end
        continue;
      end
      if (packet_length[packet] != FRAME_WORDS) begin
        fail($sformatf("packet %0d has %0d words (frame of pulse %0d)", packet, packet_length[packet],
                       frame_pulse[slot]));
      end else begin
        fail($sformatf("frame of pulse %0d (config %0d, %0d channels): word %0d is 0x%08h, expected 0x%08h",
                       frame_pulse[slot], frame_config[slot], frame_channels[slot], difference,
                       packet_words[packet][difference], frame_words[slot][difference]));
      end
      frame_state[slot] = STATE_MATCHED;
      match_next++;
      return;
    end
  endtask

  initial begin
    wait (bench_ready);
    forever begin
      while (packet_checked >= packet_count) begin
        #(200);
      end
      match_packet(packet_checked);
      packet_checked++;
    end
  end

  // Controls
  logic [31:0] ctrl_levels;

  task automatic write_ctrl(input logic [31:0] levels);
    ctrl_levels = levels & 32'hE;
    apb_write(ADDR_CTRL, ctrl_levels);
  endtask

  task automatic apply_config(input int config_index);
    int pulse;
    apb_write(ADDR_CONFIG, config_word(config_index));
    apb_write(ADDR_CTRL, ctrl_levels | CTRL_APPLY);
    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 20000.0, "configuration transfer");
    pulse = pulse_at($realtime - 1000.0) + 1;
    add_config_change(pulse, config_index);
  endtask

  task automatic power_on();
    por_n = 1'b0;
    apb_presetn = 1'b0;
    apb_in_reset = 1'b1;
    #(1000);
    por_n = 1'b1;
    #(60);
    @(posedge bus_clk);
    #1;
    apb_presetn = 1'b1;
    apb_in_reset = 1'b0;
    por_pending_frame = 1'b1;
    // the status snapshot reads 0 until its first transfer, so give the release order time first
    #(3000);
    apb_wait_field(ADDR_STATUS, 32'hE, 32'h0, 5000.0, "domains out of reset after power-on");
  endtask

  // Disruptions
  task automatic stop_clk_adc(input real gap_ns, input bit capture);
    int e;
    real start;
    @(posedge clk_adc);
    start = $realtime;
    adc_run = 1'b0;
    e = log_event(capture ? EV_CAPTURE : 0, start);
    adc_resume_delay = 0.0;
    wait_until(start + gap_ns - 0.5 * adc_period);
    adc_resume_delay = 0.5 * adc_period;
    adc_run = 1'b1;
    close_event(e, start + gap_ns);
  endtask

  // Two clk_adc edges missed, too short for the monitor
  task automatic short_stop_clk_adc();
    int e;
    real start;
    @(posedge clk_adc);
    start = $realtime;
    adc_run = 1'b0;
    e = log_event(EV_CAPTURE | EV_SHORT_STOP, start);
    adc_resume_delay = 0.0;
    wait_until(start + 2.5 * adc_period);
    adc_resume_delay = 0.5 * adc_period;
    adc_run = 1'b1;
    close_event(e, start + 3.0 * adc_period);
  endtask

  task automatic stop_clk_out(input real stop_ns);
    int e;
    real start;
    @(posedge clk_out);
    start = $realtime;
    out_run = 1'b0;
    out_reset_window = 1'b1;
    e = log_event(EV_OUTPUT, start);
    #(500);
    out_quiet = 1'b1;
    wait_until(start + stop_ns);
    out_quiet = 1'b0;
    out_disturbed = 1'b1;
    out_resume_delay = 0.1 * (random32() % 100);
    out_run = 1'b1;
    // the domain stays in reset for at least 16 of its own cycles after the clock returns
    @(posedge clk_out);
    out_quiet = 1'b1;
    repeat (15) @(posedge clk_out);
    #1;
    out_quiet = 1'b0;
    out_reset_window = 1'b0;
    close_event(e, $realtime);
  endtask

  // Holds one CTRL reset bit for hold_ns, then clears it and reads in the next cycle
  task automatic ctrl_reset(input logic [31:0] bits, input real hold_ns);
    int e;
    int kind;
    real start;
    logic [31:0] unused;
    logic error;
    kind = 0;
    if ((bits & CTRL_CORE_RST) != 0) begin
      kind = kind | EV_CORE | EV_CAPTURE | EV_OUTPUT;
    end
    if ((bits & CTRL_ADC_RST) != 0) begin
      kind = kind | EV_CAPTURE;
    end
    if ((bits & CTRL_OUT_RST) != 0) begin
      kind = kind | EV_OUTPUT;
    end
    start = $realtime;
    e = log_event(kind, start);
    if ((bits & CTRL_CORE_RST) != 0) begin
      cut_report_begin();
    end
    if ((bits & (CTRL_OUT_RST | CTRL_CORE_RST)) != 0) begin
      out_reset_window = 1'b1;
    end
    apb_acquire();
    ctrl_levels = ctrl_levels | bits;
    apb_access(1'b1, ADDR_CTRL, ctrl_levels, 4'hF, 1'b0, unused, error);
    if ((bits & CTRL_CORE_RST) != 0) begin
      real write_edge;
      write_edge = $realtime - 1.0;
      fork
        cut_report_check(write_edge);
      join_none
    end
    if (hold_ns > 0.0) begin
      apb_release();
      #(500);
      if ((bits & (CTRL_OUT_RST | CTRL_CORE_RST)) != 0) begin
        out_quiet = 1'b1;
      end
      if ((bits & CTRL_CORE_RST) != 0) begin
        core_quiet = 1'b1;
      end
      wait_until(start + hold_ns);
      apb_acquire();
    end
    ctrl_levels = ctrl_levels & ~bits;
    apb_access(1'b1, ADDR_CTRL, ctrl_levels, 4'hF, 1'b0, unused, error);
    out_quiet = 1'b0;
    core_quiet = 1'b0;
    apb_access(1'b0, ADDR_ID, 0, 0, 1'b0, unused, error);
    apb_release();
    if (unused !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h right after a CTRL reset", unused));
    end
    if ((bits & (CTRL_OUT_RST | CTRL_CORE_RST)) != 0) begin
      #(1000);
      out_reset_window = 1'b0;
      out_disturbed = 1'b1;
    end
    close_event(e, $realtime + 1000.0);
  endtask

  // Two CTRL reset pulses of minimum length, the second one gap clk_apb cycles after the first
  task automatic ctrl_pulse_pair(input logic [31:0] first, input logic [31:0] second, input int gap);
    logic [31:0] unused;
    logic error;
    apb_acquire();
    apb_access(1'b1, ADDR_CTRL, first, 4'hF, 1'b0, unused, error);
    apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, unused, error);
    repeat (gap) @(posedge bus_clk);
    if (second != 0) begin
      if ((second & CTRL_CORE_RST) != 0) begin
        mark_core_cut();
      end
      apb_access(1'b1, ADDR_CTRL, second, 4'hF, 1'b0, unused, error);
      apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, unused, error);
    end
    apb_release();
    ctrl_levels = 32'h0;
  endtask

  // A second CTRL reset pulse in each of 16 clk_apb cycles after a first one, with the poller paused so
  // that the pulses keep their spacing
  task automatic ctrl_pulse_sweep(input int kind, input logic [31:0] first, input logic [31:0] second);
    poll_pause();
    for (int k = 0; k <= 15; k++) begin
      int e;
      e = log_event(kind, $realtime);
      out_reset_window = 1'b1;
      ctrl_pulse_pair(first, second, k);
      out_disturbed = 1'b1;
      #(1000);
      out_reset_window = 1'b0;
      close_event(e, $realtime + 2000.0);
      #(200);
    end
    poll_resume();
  endtask

  // The frame open when the core reset lands is cut; its count comes from ABORT_CHANNELS
  function automatic void mark_core_cut();
    int slot;
    slot = open_frame();
    if (slot >= 0) begin
      frame_cut[slot] = 1'b1;
      frame_core_cut[slot] = 1'b1;
    end
  endfunction

  // Report of a frame cut by CTRL.CORE_RST. The reset asserts on the 4th or 5th clk_core edge after the
  // write and reports the cut frame in its first cycle, so FRAMES_ABORTED must have counted it and
  // ABORT_CHANNELS must hold its count in a read whose setup phase ends 6 clk_core cycles and 250 ns after
  // the write. The poller pauses from just before the write until that read, so no other frame's step is
  // taken for this one.
  localparam real REPORT_DELAY_NS = 250.0;

  bit frame_cut_reported [MAX_FRAMES];
  int cut_report_slot;
  logic [31:0] cut_report_started;
  logic [31:0] cut_report_aborted;

  task automatic cut_report_begin();
    poll_pause();
    poll_status();
    cut_report_slot = open_frame();
    cut_report_started = last_started;
    cut_report_aborted = last_aborted;
    mark_core_cut();
  endtask

  task automatic cut_report_check(input real write_edge);
    logic [31:0] started;
    logic [31:0] aborted;
    logic [31:0] channels;
    int slot;
    slot = cut_report_slot;
    wait_until(write_edge + 6.0 * core_period + REPORT_DELAY_NS);
    apb_read(ADDR_FRAMES_STARTED, started);
    apb_read(ADDR_FRAMES_ABORTED, aborted);
    apb_read(ADDR_ABORT_CHANNELS, channels);
    if (started !== cut_report_started) begin
      fail($sformatf("FRAMES_STARTED moved from %0d to %0d across a core reset; its report cannot be judged",
                     cut_report_started, started));
    end
    if (slot < 0) begin
      if (aborted !== cut_report_aborted) begin
        fail($sformatf("FRAMES_ABORTED moved from %0d to %0d at a core reset with no frame open",
                       cut_report_aborted, aborted));
      end
    end else begin
      if (aborted !== cut_report_aborted + 32'd1) begin
        fail($sformatf("frame of pulse %0d cut by a core reset: FRAMES_ABORTED reads %0d %0.0f ns after the reset, expected %0d",
                       frame_pulse[slot], aborted, $realtime - write_edge, cut_report_aborted + 32'd1));
      end
      if ($isunknown(channels) || channels > 32'd1023) begin
        fail($sformatf("frame of pulse %0d cut by a core reset: ABORT_CHANNELS reads %0d", frame_pulse[slot],
                       channels));
        channels = 32'd0;
      end
      // the next frame is compared bit for bit under this count
      frame_cut_reported[slot] = 1'b1;
      frame_abort_counted[slot] = 1'b1;
      finalize_frame(slot, 1'b1, int'(channels));
      $display("[%0t ns] frame of pulse %0d cut by the core reset, ABORT_CHANNELS %0d", $time, frame_pulse[slot],
               channels);
    end
    if (aborted >= last_aborted) begin
      last_aborted = aborted;
    end
    last_abort_channels = channels;
    poll_resume();
  endtask

  // Called just after apb_presetn rises, with the bus held. The domain is released on the 2nd
  // clk_apb edge. An access that completes on that edge or earlier is not served (a write is lost,
  // a read returns 0); PREADY may instead hold it until the release. Every later access is served.
  task automatic apb_first_accesses(input string what);
    logic [31:0] data;
    logic error;
    logic [31:0] expected;
    apb_waits_allowed = 1'b1;
    apb_access(1'b1, ADDR_CONFIG, config_word(3), 4'hF, 1'b1, data, error);
    expected = (apb_last_waits == 0) ? CONFIG_RESET : config_word(3);
    apb_access(1'b0, ADDR_CONFIG, 0, 0, 1'b1, data, error);
    apb_waits_allowed = 1'b0;
    if (data[11:0] !== expected[11:0] || error !== 1'b0) begin
      fail($sformatf("first accesses after %s: CONFIG 0x%08h, expected 0x%08h, PSLVERR %b", what, data,
                     expected, error));
    end
    apb_access(1'b1, ADDR_CONFIG, CONFIG_RESET, 4'hF, 1'b0, data, error);
    apb_access(1'b0, ADDR_ID, 0, 0, 1'b0, data, error);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h after %s", data, what));
    end
  endtask

  task automatic apb_early_read(input string what);
    logic [31:0] data;
    logic error;
    apb_waits_allowed = 1'b1;
    apb_access(1'b0, ADDR_ID, 0, 0, 1'b1, data, error);
    if (data !== ((apb_last_waits == 0) ? 32'h0 : ID_VALUE)) begin
      fail($sformatf("a read right after %s returns 0x%08h after %0d wait states", what, data, apb_last_waits));
    end
    apb_access(1'b0, ADDR_ID, 0, 0, 1'b1, data, error);
    apb_waits_allowed = 1'b0;
    if (data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("first read after the APB release (%s): ID 0x%08h, PSLVERR %b", what, data, error));
    end
  endtask

  // APB reset alone; accesses follow at once
  task automatic apb_reset(input int cycles);
    logic [31:0] data;
    logic error;
    apb_acquire();
    @(posedge bus_clk);
    #1;
    apb_presetn = 1'b0;
    apb_in_reset = 1'b1;
    #1;
    apb_quiet = 1'b1;
    repeat (cycles) @(posedge bus_clk);
    #1;
    apb_quiet = 1'b0;
    apb_presetn = 1'b1;
    apb_first_accesses("APB reset");
    apb_in_reset = 1'b0;
    apb_release();
    ctrl_levels = 32'h0;
  endtask

  // apb_presetn at its minimum length, low from 1 ns on until 1 ns after the second clk_apb edge
  task automatic apb_reset_minimum();
    #1;
    apb_presetn = 1'b0;
    apb_in_reset = 1'b1;
    repeat (2) @(posedge bus_clk);
    #1;
    apb_presetn = 1'b1;
  endtask

  // adc_clk_ok at its minimum length, low from 3 ns on until 3 ns after the second clk_adc edge
  task automatic adc_clk_ok_minimum();
    #3;
    adc_clk_ok = 1'b0;
    repeat (2) @(posedge clk_adc);
    #3;
    adc_clk_ok = 1'b1;
  endtask

  task automatic adc_clk_ok_low(input real low_ns);
    int e;
    real start;
    @(posedge clk_adc);
    #3;
    start = $realtime;
    e = log_event(EV_CAPTURE, start);
    adc_clk_ok = 1'b0;
    #(low_ns);
    adc_clk_ok = 1'b1;
    close_event(e, $realtime);
  endtask

  // Bench state once a power-on reset from a running state is released: counters, CTRL and the working
  // configuration are back at their reset values, and the next frame primes
  function automatic void power_on_released();
    clear_poll_history();
    ctrl_levels = 32'h0;
    por_pending_frame = 1'b1;
    add_config_change(pulse_at($realtime) + 1, 0);
  endfunction

  task automatic por_pulse(input real low_ns);
    int e;
    real start;
    start = $realtime;
    e = log_event(EV_POR | EV_CAPTURE | EV_OUTPUT | EV_CORE, start);
    while (!poll_idle || apb_busy) begin
      #(10);
    end
    poll_on = 1'b0;
    apb_in_reset = 1'b1;
    por_n = 1'b0;
    #1;
    if (current_length != 0) begin
      push_packet(1'b1);
    end
    begin
      int slot;
      slot = open_frame();
      if (slot >= 0) begin
        frame_cut[slot] = 1'b1;
        finalize_frame(slot, 1'b1, 0);
      end
    end
    #(low_ns);
    por_n = 1'b1;
    #(60);
    @(posedge bus_clk);
    #1;
    apb_in_reset = 1'b0;
    power_on_released();
    close_event(e, $realtime + 2000.0);
    poll_on = 1'b1;
  endtask

  // Stop handshake; returns the stop_ack delay
  task automatic stop_core(input real stopped_ns, input bit expect_loss, output real ack_ns);
    real start;
    int e;
    stop_req = 1'b1;
    start = $realtime;
    while (stop_ack !== 1'b1) begin
      #(5);
      if ($realtime - start > STOP_ACK_LIMIT_NS) begin
        fail("stop_ack did not rise");
        break;
      end
    end
    ack_ns = $realtime - start;
    $display("[%0t ns] stop_ack after %0.0f ns; stop_req falls %0.0f ns after it", $time, ack_ns, stopped_ns);
    start = $realtime;
    @(negedge clk_core);
    core_run = 1'b0;
    e = log_event(expect_loss ? EV_CAPTURE : 0, $realtime);
    wait_until(start + stopped_ns - 2.0 * core_period);
    core_run = 1'b1;
    if (expect_loss) begin
      prime_after_ns = $realtime;
      close_event(e, $realtime + 2000.0);
    end
    wait_until(start + stopped_ns);
    if (stop_ack !== 1'b1) begin
      fail("stop_ack fell while stop_req was high");
    end
    stop_req = 1'b0;
    start = $realtime;
    while (stop_ack !== 1'b0) begin
      #(5);
      if ($realtime - start > 2000.0) begin
        fail("stop_ack did not fall after stop_req fell");
        break;
      end
    end
  endtask

  // Configuration transfers around a core reset. With stop_req high across the reset, stop_ack rises 512
  // clk_core cycles after the units' release, which is taken as the end of the reset.
  real last_core_edge;
  real core_edge_period;
  int core_edges;
  int decision_count;
  int release_edges;

  always @(posedge clk_core) begin
    if (last_core_edge > 0.0) begin
      core_edge_period = $realtime - last_core_edge;
    end
    last_core_edge = $realtime;
    core_edges++;
  end

  // First clk_core edge after a clk_apb edge, called just after that edge
  function automatic real core_edge_after(input real apb_edge);
    return (last_core_edge > apb_edge) ? last_core_edge : last_core_edge + core_edge_period;
  endfunction

  // Polls stop_ack until it reaches level, and fails with message if it has not within limit_ns. Where the
  // edge count at the rise matters, the step is 1 ns.
  task automatic wait_ack(input bit level, input real limit_ns, input string message, input real step_ns = 5.0);
    real start;
    start = $realtime;
    while (stop_ack !== level && $realtime - start < limit_ns) begin
      #(step_ns);
    end
    if (stop_ack !== level) begin
      fail(message);
    end
  endtask

  task automatic release_from_stop_ack(output real release_edge);
    wait_ack(1'b1, STOP_ACK_LIMIT_NS, "stop_ack did not rise after the core reset", 1.0);
    release_edge = last_core_edge - 512.0 * core_edge_period;
    decision_count = core_edges;
    stop_req = 1'b0;
    wait_ack(1'b0, 2000.0, "stop_ack did not fall after stop_req fell");
  endtask

  // An APPLY placed against a core reset. With in_reset_write it goes in the same write as CTRL.CORE_RST,
  // and the reset asserts on the 4th or 5th clk_core edge, before the transfer's acknowledgement is back;
  // the length of that reset is kept. Otherwise the APPLY's access phase ends on the first clk_apb edge
  // after the core reset ends, predicted from the length kept before and confirmed from stop_ack
  // afterwards. Either way the transfer completes and the first frame after the reset primes with the new
  // configuration.
  task automatic apply_at_core_reset(input int config_index, input bit in_reset_write);
    int e;
    logic [31:0] unused;
    logic error;
    real write_edge;
    real zero_edge;
    real first_core;
    real apply_edge;
    real release_edge;

    e = log_event(EV_CORE | EV_CAPTURE | EV_OUTPUT, $realtime);
    apb_write(ADDR_CONFIG, config_word(config_index));
    cut_report_begin();
    out_reset_window = 1'b1;
    apb_acquire();
    apb_access(1'b1, ADDR_CTRL, in_reset_write ? (CTRL_APPLY | CTRL_CORE_RST) : CTRL_CORE_RST, 4'hF, 1'b0,
               unused, error);
    write_edge = $realtime - 1.0;
    stop_req = 1'b1;
    apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, unused, error);
    zero_edge = $realtime - 1.0;
    first_core = core_edge_after(zero_edge);
    if (!in_reset_write) begin
      real predicted;
      real target;
      predicted = first_core + real'(release_edges - 1) * core_edge_period;
      target = zero_edge + apb_period * $ceil((predicted - zero_edge) / apb_period + 0.001);
      wait_until(target - 2.0 * apb_period + 1.0);
      apb_access(1'b1, ADDR_CTRL, CTRL_APPLY, 4'hF, 1'b1, unused, error);
      apply_edge = $realtime - 1.0;
    end
    apb_release();
    cut_report_check(write_edge);
    release_from_stop_ack(release_edge);

    if (in_reset_write) begin
      release_edges = int'((release_edge - first_core) / core_edge_period) + 1;
      $display("[%0t ns] core reset ends %0d clk_core edges after CTRL.CORE_RST is cleared", $time, release_edges);
    end else if (apply_edge <= release_edge || apply_edge > release_edge + apb_period + 0.01) begin
      fail($sformatf("APPLY ends at %0.3f ns, not in the first clk_apb cycle after the core reset ends at %0.3f ns",
                     apply_edge, release_edge));
    end else begin
      $display("[%0t ns] APPLY ends %0.3f ns after the core reset, on the first clk_apb edge", $time,
               apply_edge - release_edge);
    end
    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 10000.0,
                   in_reset_write ? "APPLY written with CTRL.CORE_RST" : "APPLY just after a core reset");
    add_config_change(pulse_at($realtime) + 1, config_index);
    out_reset_window = 1'b0;
    out_disturbed = 1'b1;
    close_event(e, $realtime + 1000.0);
  endtask

  // Slot decisions, counted in clk_core edges from one that stop_ack marked
  function automatic real decision_after(input real t);
    int count;
    count = decision_count + 128 * ((core_edges - decision_count) / 128 + 1);
    while (last_core_edge + real'(count - core_edges) * core_edge_period <= t) begin
      count += 128;
    end
    return last_core_edge + real'(count - core_edges) * core_edge_period;
  endfunction

  // A lossless stop whose length moves the slot decisions onto target (modulo one slot). clk_core keeps its
  // phase while stopped, so skipping N edges delays every later decision by N cycles.
  task automatic align_decision(input real target);
    real stop_edge;
    int skip;
    stop_req = 1'b1;
    wait_ack(1'b1, STOP_ACK_LIMIT_NS, "stop_ack did not rise for the slot alignment", 1.0);
    decision_count = core_edges;
    skip = int'($floor((target - last_core_edge) / core_edge_period + 0.5)) % 128;
    if (skip < 16) begin
      skip += 128;
    end
    @(negedge clk_core);
    stop_edge = $realtime;
    core_run = 1'b0;
    wait_until(stop_edge + (real'(skip) + 0.25) * core_edge_period);
    core_run = 1'b1;
    @(posedge clk_core);
    stop_req = 1'b0;
    wait_ack(1'b0, 2000.0, "stop_ack did not fall after the slot alignment");
  endtask

  // Ends of a record. Segment 41 needs record samples up to 4,063 and segment 42 those up to 4,095. A slot
  // decision is placed 200 ns after sample 4,063, so segment 41 is read there, and the disruption follows
  // 30 to 50 ns after that decision, before sample 4,095 is captured.
  localparam real SEGMENT_41_NS = 12.5 * 4063.0;

  function automatic int frame_of_pulse(input int pulse);
    for (int f = frame_count - 1; f >= 0; f--) begin
      if (frame_pulse[f] == pulse) begin
        return f;
      end
    end
    return -1;
  endfunction

  task automatic last_slot_decision(input int pulse, output real decision);
    wait_pulse(pulse - 1, 30000.0);
    align_decision(marker_time(pulse) + SEGMENT_41_NS + 200.0);
    decision = decision_after(marker_time(pulse) + SEGMENT_41_NS + 100.0);
  endtask

  // Capture lost after segment 41 was read: the frame ends with an abort slot in place of segment 42, with
  // 1,012 channels, and the next marker falls inside the ADC reset
  task automatic expect_last_slot_abort(input int pulse, input string what);
    int slot;
    wait_pulse(pulse + 1, 20000.0);
    slot = frame_of_pulse(pulse);
    if (slot < 0 || !frame_final[slot] || !frame_aborted[slot] || frame_channels[slot] != 1012) begin
      fail($sformatf("%s: frame of pulse %0d does not end with 1,012 channels (%0d)", what, pulse,
                     slot < 0 ? -1 : frame_channels[slot]));
    end
  endtask

  task automatic adc_reset_on_last_slot(input int pulse);
    real decision;
    last_slot_decision(pulse, decision);
    wait_until(decision - 2000.0);
    poll_pause();
    wait_until(decision - 10.0);
    ctrl_reset(CTRL_ADC_RST, 0.0);
    poll_resume();
    expect_last_slot_abort(pulse, "ADC reset in segment 42");
  endtask

  task automatic adc_stop_on_last_slot(input int pulse);
    real decision;
    last_slot_decision(pulse, decision);
    wait_until(decision + 30.0);
    stop_clk_adc(ADC_GAP_MIN_NS, 1'b1);
    expect_last_slot_abort(pulse, "clk_adc stop in segment 42");
  endtask

  // stop_req after segment 41 was read, and clk_core stopped beyond the lossless bound: that record is
  // complete in the ring, so its frame is sent whole, the next record overruns and its frame aborts before
  // its first segment, and the frame after primes
  task automatic core_stop_on_last_slot(input int pulse);
    real decision;
    real ack_ns;
    int slot;
    last_slot_decision(pulse, decision);
    wait_until(decision + 30.0);
    stop_core(STOP_BEYOND_NS, 1'b1, ack_ns);
    wait_pulse(pulse + 2, 20000.0);
    slot = frame_of_pulse(pulse);
    if (slot < 0 || !frame_final[slot] || frame_aborted[slot]) begin
      fail($sformatf("core stop after segment 41: frame of pulse %0d is not complete", pulse));
    end
    slot = frame_of_pulse(pulse + 1);
    if (slot < 0 || !frame_aborted[slot] || frame_channels[slot] != 0) begin
      fail($sformatf("core stop after segment 41: frame of pulse %0d does not abort before its first segment",
                     pulse + 1));
    end
  endtask

  // Second part of reset_alone, with pulses counted from first. It starts from the reset configuration,
  // so that every APPLY below changes the configuration and its frame must prime.
  task automatic reset_apply_steps(input int first);
    pulses = first + 17;
    wait_pulse(first, -3000.0);
    apply_config(0);
    wait_pulse(first + 1, 20000.0);
    apply_at_core_reset(1, 1'b1);
    wait_pulse(first + 3, 20000.0);
    apply_at_core_reset(3, 1'b0);
    wait_pulse(first + 5, 20000.0);
    apply_at_core_reset(2, 1'b0);
    adc_reset_on_last_slot(first + 7);
    adc_stop_on_last_slot(first + 10);
    core_stop_on_last_slot(first + 13);
  endtask

  // Runs
  task automatic run_workload();
    pulses = 19;
    wait_pulse(3, 20000.0);
    stop_clk_adc(3000.0, 1'b1);
    wait_pulse(4, 20000.0);
    apb_expect(ADDR_STATUS, 32'h64, 32'h0, "STATUS after clk_adc returned");
    wait_pulse(5, 20000.0);
    fork
      stop_clk_out(3000.0);
      begin
        #(1500);
        apb_expect(ADDR_STATUS, 32'h48, 32'h48, "STATUS while clk_out is stopped");
      end
    join
    wait_pulse(7, 20000.0);
    ctrl_reset(CTRL_CORE_RST, 1000.0);
    wait_pulse(9, 20000.0);
    ctrl_reset(CTRL_ADC_RST, 1000.0);
    wait_pulse(11, 20000.0);
    ctrl_reset(CTRL_OUT_RST, 1000.0);
    wait_pulse(13, 20000.0);
    apb_reset(50);
    wait_pulse(14, 20000.0);
    fork
      stop_clk_adc(5000.0, 1'b1);
      begin
        #(2000);
        apb_expect(ADDR_STATUS, 32'h24, 32'h24, "STATUS while clk_adc is stopped");
      end
    join
    wait_pulse(16, 20000.0);
    stop_clk_out(5000.0);
  endtask

  task automatic run_reset_alone();
    pulses = 12;
    wait_pulse(0, -3000.0);
    apply_config(1);
    wait_pulse(2, 20000.0);
    apb_reset(2);
    wait_pulse(4, 20000.0);
    ctrl_reset(CTRL_CORE_RST, 800.0);
    wait_pulse(6, 20000.0);
    ctrl_reset(CTRL_ADC_RST, 800.0);
    wait_pulse(8, 20000.0);
    ctrl_reset(CTRL_OUT_RST, 800.0);
    wait_pulse(10, 20000.0);
    adc_clk_ok_low(800.0);
  endtask

  task automatic run_reset_min();
    pulses = 15;

    // APB reset in each cycle of the configuration transfer
    wait_pulse(2, 8000.0);
    poll_pause();
    for (int k = 0; k <= 12; k++) begin
      int config_index;
      logic [31:0] data;
      logic error;
      config_index = (k % 2 == 0) ? 1 : 0;
      apb_write(ADDR_CONFIG, config_word(config_index));
      apb_acquire();
      apb_access(1'b1, ADDR_CTRL, CTRL_APPLY, 4'hF, 1'b0, data, error);
      repeat (k) @(posedge bus_clk);
      apb_reset_minimum();
      apb_early_read("a minimum APB reset");
      apb_in_reset = 1'b0;
      apb_release();
      apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 10000.0, "configuration transfer after APB reset");
      #(1200);
    end
    poll_resume();
    ctrl_levels = 32'h0;
    add_config_change(pulse_at($realtime - 1000.0) + 1, 1);

    // core reset in each cycle of a ring clear
    wait_pulse(4, 8000.0);
    ctrl_pulse_sweep(EV_CORE | EV_CAPTURE | EV_OUTPUT, CTRL_ADC_RST, CTRL_CORE_RST);

    // clk_adc monitor and adc_clk_ok in each cycle of an ADC clear
    wait_pulse(6, 8000.0);
    poll_pause();
    for (int k = 0; k <= 15; k++) begin
      int e;
      e = log_event(EV_CAPTURE, $realtime);
      ctrl_pulse_pair(CTRL_ADC_RST, 32'h0, 0);
      repeat (k) @(posedge clk_adc);
      adc_clk_ok_minimum();
      close_event(e, $realtime + 1000.0);
      #(1200);
    end
    poll_resume();

    // output reset in each cycle of an output clear
    wait_pulse(8, 8000.0);
    ctrl_pulse_sweep(EV_OUTPUT, CTRL_OUT_RST, CTRL_OUT_RST);

    // every reset at once, at minimum length
    wait_pulse(10, 20000.0);
    begin
      int e;
      logic [31:0] data;
      logic error;
      e = log_event(EV_CORE | EV_CAPTURE | EV_OUTPUT, $realtime);
      mark_core_cut();
      apb_acquire();
      apb_access(1'b1, ADDR_CTRL, CTRL_CORE_RST | CTRL_ADC_RST | CTRL_OUT_RST, 4'hF, 1'b0, data, error);
      apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, data, error);
      fork
        begin
          @(posedge clk_adc);
          adc_clk_ok_minimum();
        end
        begin
          apb_reset_minimum();
          apb_first_accesses("every reset at once");
          apb_in_reset = 1'b0;
        end
      join
      apb_release();
      ctrl_levels = 32'h0;
      out_disturbed = 1'b1;
      close_event(e, $realtime + 2000.0);
    end

    // power-on reset at minimum length from a running state, in the cycle after an APPLY: the
    // transfer is cut and the first frame after it primes with the reset configuration
    wait_pulse(12, 10000.0 + 0.1 * (random32() % 300000));
    poll_pause();
    apb_write(ADDR_CONFIG, config_word(3));
    apb_write(ADDR_CTRL, CTRL_APPLY);
    por_pulse(1000.0);
  endtask

  task automatic run_stop();
    real ack_ns;
    pulses = 10;
    wait_pulse(1, 20000.0);
    stop_core(STOP_LOSSLESS_NS, 1'b0, ack_ns);
    wait_pulse(3, 47000.0);
    stop_core(STOP_LOSSLESS_NS, 1'b0, ack_ns);
    wait_pulse(5, 20000.0);
    stop_core(STOP_BEYOND_NS, 1'b1, ack_ns);
    wait_pulse(7, 30000.0);
    stop_core(500.0, 1'b0, ack_ns);
  endtask

  task automatic run_config();
    pulses = 11;
    wait_pulse(1, 25000.0);
    apply_config(1);
    wait_pulse(3, 25000.0);
    apply_config(2);
    wait_pulse(5, 25000.0);
    apply_config(0);
    wait_pulse(7, 25000.0);
    apply_config(0);
    wait_pulse(8, 25000.0);
    apply_config(3);
  endtask

  task automatic run_backpressure();
    int e;
    int sent_before;
    pulses = 10;
    wait_pulse(1, 0.0);
    ready_random = 1'b1;
    wait_pulse(2, 0.0);
    ready_random = 1'b0;

    // TREADY low past a whole frame
    wait_pulse(3, 25000.0);
    @(posedge clk_out);
    #2;
    ready_hold_low = 1'b1;
    axis_tready = 1'b0;
    sent_before = current_length;
    e = log_event(EV_BACKPRESSURE, $realtime);
    $display("[%0t ns] TREADY low after %0d words of the frame", $time, sent_before);
    wait_pulse(5, 15000.0);
    ready_hold_low = 1'b0;
    close_event(e, $realtime);
    begin
      int slot;
      slot = -1;
      for (int f = 0; f < frame_count; f++) begin
        if (frame_pulse[f] == 4) begin
          slot = f;
        end
      end
      if (slot >= 0) begin
        frame_pad_low[slot] = sent_before;
        frame_pad_high[slot] = sent_before + 4;
      end else begin
        fail("no frame of pulse 4 seen during backpressure");
      end
    end

    // framer pause of 1 us across a frame boundary
    wait_pulse(6, 41000.0);
    pause_ns = 1000.0;
    pause_word = FRAME_WORDS - 3;
  endtask

  task automatic run_short_stop();
    pulses = 8;

    // mid-record, then a configuration change primes the frame after the two spoiled ones
    wait_pulse(1, 20000.0 + 0.01 * (random32() % 1000000));
    short_stop_clk_adc();
    wait_pulse(2, 25000.0);
    apply_config(1);

    // in the first segment
    wait_pulse(4, 1000.0);
    short_stop_clk_adc();
    wait_pulse(5, 25000.0);
    apply_config(0);
  endtask

  task automatic run_early_marker();
    pulses = 8;

    // in segment 9, then a configuration change primes the frame after the two spoiled ones
    extra_marker(1, 900);
    wait_pulse(2, 25000.0);
    apply_config(1);

    // in segment 1, while the aborted frame pads the output buffer
    extra_marker(4, 150);
    wait_pulse(5, 25000.0);
    apply_config(0);
  endtask

  // A marker at one sample of a pulse's record; it takes effect when that sample is presented
  task automatic extra_marker(input int pulse, input int index);
    extra_marker_pulse = pulse;
    extra_marker_index = index;
    void'(log_event(EV_CAPTURE | EV_EXTRA_MARKER, marker_time(pulse) + 12.5 * index));
  endtask

  task automatic run_apb_map();
    logic [31:0] data;
    logic error;
    real ack_ns;
    pulses = 3;

    // reset values
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'hF, 32'h0, "CTRL reset value");
    apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG reset value");
    apb_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after power-on");
    apb_expect(ADDR_FRAMES_SENT, 32'hFFFF, 32'h0, "FRAMES_SENT reset value");
    apb_expect(ADDR_FRAMES_ABORTED, 32'hFFFF, 32'h0, "FRAMES_ABORTED reset value");
    apb_expect(ADDR_FRAMES_DROPPED, 32'hFFFF, 32'h0, "FRAMES_DROPPED reset value");
    apb_expect(ADDR_FRAMES_PRIMED, 32'hFFFF, 32'h0, "FRAMES_PRIMED reset value");
    apb_expect(ADDR_FRAME_CYCLES, 32'hFFFF, 32'h0, "FRAME_CYCLES reset value");
    apb_expect(ADDR_ABORT_CHANNELS, 32'h7FF, 32'h0, "ABORT_CHANNELS reset value");
    apb_expect(ADDR_FRAMES_STARTED, 32'hFFFF, 32'h0, "FRAMES_STARTED reset value");

    // unmapped addresses and read-only registers
    begin
      logic [11:0] unmapped [6];
      logic [11:0] read_only [9];
      unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES_SENT, ADDR_FRAMES_ABORTED, ADDR_FRAMES_DROPPED,
                    ADDR_FRAMES_PRIMED, ADDR_FRAME_CYCLES, ADDR_ABORT_CHANNELS, ADDR_FRAMES_STARTED};
      foreach (unmapped[i]) begin
        apb_acquire();
        apb_access(1'b0, unmapped[i], 0, 0, 1'b0, data, error);
        if (error !== 1'b1) begin
          fail($sformatf("no PSLVERR on a read of unmapped 0x%03h", unmapped[i]));
        end
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, 1'b0, data, error);
        if (error !== 1'b1) begin
          fail($sformatf("no PSLVERR on a write of unmapped 0x%03h", unmapped[i]));
        end
        apb_release();
      end
      foreach (read_only[i]) begin
        logic [31:0] previous_value;
        apb_read(read_only[i], previous_value);
        apb_acquire();
        apb_access(1'b1, read_only[i], ~previous_value, 4'hF, 1'b0, data, error);
        apb_release();
        if (error !== 1'b1) begin
          fail($sformatf("no PSLVERR on a write of read-only 0x%03h", read_only[i]));
        end
        apb_expect(read_only[i], read_only[i] == ADDR_STATUS ? 32'h7E : 32'hFFFF_FFFF, previous_value,
                   "read-only register after a write");
      end
      apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG after writes elsewhere");
    end

    // byte strobes
    begin
      apb_acquire();
      apb_access(1'b1, ADDR_CONFIG, 32'h0000_0F55, 4'b0001, 1'b0, data, error);
      apb_release();
      apb_expect(ADDR_CONFIG, 32'hF7F, 32'h0000_0355, "CONFIG after a byte 0 write");
      apb_acquire();
      apb_access(1'b1, ADDR_CONFIG, 32'h0000_0C11, 4'b0010, 1'b0, data, error);
      apb_release();
      apb_expect(ADDR_CONFIG, 32'hF7F, 32'h0000_0C55, "CONFIG after a byte 1 write");
      apb_acquire();
      apb_access(1'b1, ADDR_CONFIG, 32'hFFFF_F0AA, 4'b0000, 1'b0, data, error);
      apb_access(1'b1, ADDR_CONFIG, 32'hFFFF_F0AA, 4'b1100, 1'b0, data, error);
      apb_access(1'b1, ADDR_CTRL, CTRL_CORE_RST, 4'b0000, 1'b0, data, error);
      apb_release();
      apb_expect(ADDR_CONFIG, 32'hF7F, 32'h0000_0C55, "CONFIG after writes without its strobes");
      apb_expect(ADDR_CTRL, 32'hF, 32'h0, "CTRL after a write without strobes");
      apb_write(ADDR_CONFIG, CONFIG_RESET);
    end

    // reset levels and status
    begin
      logic [31:0] levels [3];
      logic [31:0] status [3];
      levels = '{CTRL_OUT_RST, CTRL_ADC_RST, CTRL_CORE_RST};
      status = '{32'h8, 32'h4, 32'hE};
      foreach (levels[i]) begin
        write_ctrl(levels[i]);
        apb_expect(ADDR_CTRL, 32'hF, levels[i], "CTRL reset level");
        apb_wait_field(ADDR_STATUS, 32'hE, status[i], 3000.0, "STATUS with a CTRL reset held");
        write_ctrl(32'h0);
        apb_wait_field(ADDR_STATUS, 32'hE, 32'h0, 5000.0, "STATUS after a CTRL reset");
      end
    end

    // clock loss flags
    fork
      stop_clk_adc(3000.0, 1'b1);
      begin
        #(1500);
        apb_expect(ADDR_STATUS, 32'h24, 32'h24, "STATUS with clk_adc stopped");
      end
    join
    apb_wait_field(ADDR_STATUS, 32'h24, 32'h0, 5000.0, "STATUS after clk_adc returned");
    fork
      stop_clk_out(3000.0);
      begin
        #(1500);
        apb_expect(ADDR_STATUS, 32'h48, 32'h48, "STATUS with clk_out stopped");
      end
    join
    apb_wait_field(ADDR_STATUS, 32'h48, 32'h0, 5000.0, "STATUS after clk_out returned");

    // stop_ack and a configuration transfer held by a stopped core: the second APPLY is ignored
    stop_req = 1'b1;
    while (stop_ack !== 1'b1) begin
      #(20);
    end
    #(1000);
    apb_expect(ADDR_STATUS, 32'h10, 32'h10, "STATUS.stop_ack");
    @(negedge clk_core);
    core_run = 1'b0;
    apb_write(ADDR_CONFIG, config_word(1));
    apb_write(ADDR_CTRL, CTRL_APPLY);
    apb_expect(ADDR_CTRL, CTRL_APPLY, CTRL_APPLY, "CTRL.APPLY pending while clk_core is stopped");
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.APPLY pending while clk_core is stopped");
    apb_write(ADDR_CONFIG, config_word(2));
    apb_write(ADDR_CTRL, CTRL_APPLY);
    #(1000);
    core_run = 1'b1;
    stop_req = 1'b0;
    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 10000.0, "configuration transfer after restart");
    apb_expect(ADDR_CONFIG, 32'hF7F, config_word(2), "CONFIG keeps the last write");
    add_config_change(0, 1);
    apb_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS before the first marker");
  endtask

  task automatic run_adc_faults();
    pulses = 18;

    // the priming frame aborts
    wait_pulse(0, 20000.0);
    stop_clk_adc(ADC_GAP_MIN_NS, 1'b1);

    // shortest detectable stops at random phases
    for (int p = 2; p <= 4; p++) begin
      wait_pulse(p, 5000.0 + 0.01 * (random32() % 4000000));
      stop_clk_adc(ADC_GAP_MIN_NS + 0.001 * (random32() % 12500), 1'b1);
    end

    // ADC resets while the previous frame drains
    wait_pulse(7, 400.0);
    ctrl_reset(CTRL_ADC_RST, 0.0);
    wait_pulse(9, 1000.0);
    adc_clk_ok_low(2.0 * adc_period);

    // stops that miss one and then two markers
    wait_pulse(10, 25000.0);
    stop_clk_adc(60000.0, 1'b1);
    wait_pulse(13, 25000.0);
    stop_clk_adc(110000.0, 1'b1);
  endtask

  // Functional capture in test mode (scan_en low): every domain runs on scan_clk and every reset follows
  // por_n. The SRAMs are disabled, so no markers are sent and only the registers and the stop handshake
  // are judged.
  task automatic run_test_mode();
    logic [31:0] data;
    logic error;

    // registers on scan_clk after power-on
    apb_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in test mode");
    apb_expect(ADDR_CTRL, 32'hF, 32'h0, "CTRL in test mode");
    apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG in test mode");
    apb_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS in test mode");
    apb_expect(ADDR_FRAMES_STARTED, 32'hFFFF, 32'h0, "FRAMES_STARTED in test mode");
    apb_expect(ADDR_FRAME_CYCLES, 32'hFFFF, 32'h0, "FRAME_CYCLES in test mode");
    apb_acquire();
    apb_access(1'b1, ADDR_CONFIG, 32'hFFFF_F0AA, 4'b0001, 1'b0, data, error);
    apb_access(1'b0, ADDR_CONFIG, 0, 0, 1'b0, data, error);
    if (data !== 32'h0000_032A || error !== 1'b0) begin
      fail($sformatf("CONFIG reads 0x%08h after a byte 0 write in test mode, PSLVERR %b", data, error));
    end
    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1'b0, data, error);
    if (error !== 1'b1) begin
      fail("no PSLVERR on a write of STATUS in test mode");
    end
    apb_release();

    // the configuration transfer needs the core clock
    apb_write(ADDR_CONFIG, config_word(1));
    apb_write(ADDR_CTRL, CTRL_APPLY);
    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 5000.0, "configuration transfer in test mode");

    // stop handshake at the 4th slot decision, 512 scan_clk cycles
    stop_req = 1'b1;
    wait_ack(1'b1, 40000.0, "stop_ack did not rise in test mode", 40.0);
    apb_expect(ADDR_STATUS, 32'h10, 32'h10, "STATUS.STOP_ACK in test mode");

    // apb_presetn reaches no register in test mode
    apb_acquire();
    @(posedge bus_clk);
    #1;
    apb_presetn = 1'b0;
    repeat (4) @(posedge bus_clk);
    #1;
    apb_presetn = 1'b1;
    apb_release();
    apb_expect(ADDR_CONFIG, 32'hF7F, config_word(1), "CONFIG after apb_presetn in test mode");

    // por_n resets every domain at once, and stop_ack rises again after the release
    poll_pause();
    apb_acquire();
    por_n = 1'b0;
    apb_in_reset = 1'b1;
    #1;
    if (stop_ack !== 1'b0 || apb_prdata !== 32'h0 || apb_pslverr !== 1'b0 || apb_pready !== 1'b0) begin
      fail("outputs not cleared at once by por_n in test mode");
    end
    apb_quiet = 1'b1;
    core_quiet = 1'b1;
    #(1000);
    apb_quiet = 1'b0;
    core_quiet = 1'b0;
    por_n = 1'b1;
    apb_in_reset = 1'b0;
    apb_release();
    poll_resume();
    apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG after por_n in test mode");
    wait_ack(1'b1, 40000.0, "stop_ack did not rise after por_n in test mode", 40.0);
    stop_req = 1'b0;
    wait_ack(1'b0, 2000.0, "stop_ack did not fall in test mode", 40.0);
  endtask

  task automatic finish_test_mode();
    #(2000);
    if (axis_tvalid_seen) begin
      fail("TVALID rose in test mode with no marker sent");
    end
  endtask

  // Saturation run
  // The case replaces the first pulses of the stimulus and the gauge phases of carrier 32, G = 4, and
  // every packet is also compared word for word with the model's frames.
  localparam int SATURATION_PULSES = 4;
  logic [15:0] saturation_gauge [SATURATION_PULSES * CHANNELS];
  logic [31:0] saturation_frames [SATURATION_PULSES * FRAME_WORDS];

  task automatic load_saturation();
    $readmemh("tests/cases/saturation_samples.hex", adc_samples, 0, SATURATION_PULSES * RECORD - 1);
    $readmemh("tests/cases/saturation_gauge.hex", saturation_gauge);
    $readmemh("tests/cases/saturation_frames.hex", saturation_frames);
    for (int i = 0; i < SATURATION_PULSES * CHANNELS; i++) begin
      gauge_phase[i] = saturation_gauge[i];
    end
  endtask

  task automatic run_saturation();
    int mismatches;
    pulses = SATURATION_PULSES;
    wait_pulse(pulses, 20000.0);
    while (packet_count < pulses && $realtime < marker_time(pulses) + 100000.0) begin
      #(1000);
    end
    if (packet_count != pulses) begin
      fail($sformatf("saturation: %0d packets for %0d pulses", packet_count, pulses));
    end
    mismatches = 0;
    for (int p = 0; p < packet_count && p < pulses; p++) begin
      if (packet_length[p] != FRAME_WORDS) begin
        fail($sformatf("saturation: packet %0d has %0d words", p, packet_length[p]));
      end
      for (int w = 0; w < FRAME_WORDS; w++) begin
        if (packet_words[p][w] !== saturation_frames[p * FRAME_WORDS + w]) begin
          if (mismatches == 0) begin
            $display("saturation: frame %0d word %0d is 0x%08h, the model's is 0x%08h", p, w,
                     packet_words[p][w], saturation_frames[p * FRAME_WORDS + w]);
          end
          mismatches++;
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("saturation: %0d of %0d words differ from the model's frames", mismatches,
                     pulses * FRAME_WORDS));
    end
    $display("saturation: %0d frames of %0d words compared with the model", pulses, FRAME_WORDS);
  endtask

  // Slot phase of the core. The slot timeline restarts at every core release, and stop_ack rises on a
  // slot decision edge, so edges counted from that rise give the slot cycle.
  longint ack_rise_edge = 0;
  real ack_rise_ns = 0.0;

  always @(posedge stop_ack) begin
    ack_rise_edge = core_edges;
    ack_rise_ns = $realtime;
  end

  // Edges up to and including the clk_apb edge at which an access ended, called right after it
  function automatic longint edges_at_access();
    return (last_core_edge > $realtime - 1.0 + 0.01) ? core_edges - 1 : core_edges;
  endfunction

  // Right after a reset asserts: no transfer offered, and stop_ack low
  task automatic expect_reset_outputs(input string what);
    if (stop_ack !== 1'b0 || axis_tvalid !== 1'b0) begin
      fail($sformatf("stop_ack %b and TVALID %b %s", stop_ack, axis_tvalid, what));
    end
  endtask

  // Right after por_n falls, the APB outputs are cleared as well
  task automatic expect_por_outputs(input string when);
    expect_reset_outputs({"at once on por_n ", when});
    if (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0 || apb_pready !== 1'b0) begin
      fail({"APB outputs not cleared at once by por_n ", when});
    end
  endtask

  // Back-to-back STATUS reads from now until CORE_IN_RESET reads 0. Returns the setup edges of the
  // last read that showed the core in reset (or -1) and of the first that showed it released.
  task automatic core_release_window(output real busy_ns, output real free_ns);
    logic [31:0] data;
    logic error;
    real start;
    bit first;
    busy_ns = -1.0;
    free_ns = -1.0;
    start = $realtime;
    first = 1'b1;
    apb_acquire();
    forever begin
      apb_access(1'b0, ADDR_STATUS, 0, 0, !first, data, error);
      first = 1'b0;
      if (data[1] === 1'b1 && data[4] !== 1'b0) begin
        fail("STATUS shows STOP_ACK while the core is in reset");
      end
      if (data[1] === 1'b0) begin
        free_ns = $realtime - 1.0 - apb_period * (1 + apb_last_waits);
        break;
      end
      busy_ns = $realtime - 1.0 - apb_period * (1 + apb_last_waits);
      if ($realtime - start > 5000.0) begin
        fail("STATUS.CORE_IN_RESET still set 5 us into the release");
        break;
      end
    end
    apb_release();
  endtask

  // A CTRL core reset holds the output and core domains still until STATUS shows the release
  task automatic quiet_until_core_release(output real busy_ns, output real free_ns);
    out_quiet = 1'b1;
    core_quiet = 1'b1;
    core_release_window(busy_ns, free_ns);
    out_quiet = 1'b0;
    core_quiet = 1'b0;
  endtask

  // stop_req was seen during the reset: stop_ack rises at the 4th slot decision, 512 edges after the
  // units' release, which is one edge after the controller's. STATUS shows that release within 60 ns.
  task automatic check_ack_after_release(input real busy_ns, input real free_ns, input string what);
    real release_ns;
    wait_ack(1'b1, 8000.0, $sformatf("stop_ack did not go to 1 after %s", what));
    if (stop_ack !== 1'b1) begin
      return;
    end
    release_ns = ack_rise_ns - 513.0 * core_period;
    if (release_ns < busy_ns - 60.0 - 0.5 || (free_ns >= 0.0 && release_ns > free_ns + 0.5)) begin
      fail($sformatf("stop_ack rose at %0.1f ns after %s, 513 edges after %0.1f ns, but STATUS saw the core released between %0.1f and %0.1f ns",
                     ack_rise_ns, what, release_ns, busy_ns - 60.0, free_ns));
    end
  endtask

  // A minimum CTRL core reset 1.5 us before a marker, with stop_req raised at once so that the first
  // slot decisions after the release see it, and an APPLY in the access right after the read that saw
  // the release. The marker's first segment is in the ring before stop_ack rises, but no segment may
  // be read until stop_req falls. The APPLY repeats the working configuration, so the next frame does
  // not prime and still tells the count of the frame that the reset cuts.
  task automatic first_use_reset(input int config_index);
    int e;
    longint set_edges;
    real busy_ns;
    real free_ns;
    logic [31:0] data;
    logic [31:0] started;
    logic error;

    poll_pause();
    e = log_event(EV_CORE | EV_CAPTURE | EV_OUTPUT, $realtime);
    mark_core_cut();
    out_reset_window = 1'b1;
    apb_acquire();
    apb_access(1'b1, ADDR_CTRL, CTRL_CORE_RST, 4'hF, 1'b0, data, error);
    set_edges = edges_at_access();
    stop_req = 1'b1;
    apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, data, error);
    apb_release();
    ctrl_levels = 32'h0;

    wait (core_edges >= set_edges + 5);
    #1;
    expect_reset_outputs("on the 5th clk_core edge after CTRL.CORE_RST was set");
    quiet_until_core_release(busy_ns, free_ns);
    close_event(e, $realtime);
    out_disturbed = 1'b1;

    apb_acquire();
    apb_access(1'b1, ADDR_CONFIG, config_word(config_index), 4'hF, 1'b1, data, error);
    apb_access(1'b1, ADDR_CTRL, CTRL_APPLY, 4'hF, 1'b0, data, error);
    apb_access(1'b0, ADDR_FRAMES_STARTED, 0, 0, 1'b0, started, error);
    apb_release();
    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 2000.0, "configuration transfer right after a core reset");
    add_config_change(pulse_at($realtime) + 1, config_index);

    check_ack_after_release(busy_ns, free_ns, "a core reset with stop_req raised in it");
    #(300);
    apb_expect(ADDR_FRAMES_STARTED, 32'hFFFF, started, "FRAMES_STARTED between the release and stop_ack");
    out_reset_window = 1'b0;
    poll_resume();
    stop_req = 1'b0;
    wait_ack(1'b0, 2000.0, "stop_ack did not go to 0 after stop_req fell");
  endtask

  // Stop handshake, clk_core stopped, and a reset while it stands: a CTRL core reset waits for
  // clk_core (STATUS and stop_ack unchanged) and asserts on the 4th or 5th edge after the restart;
  // por_n resets at once. The loss that the core reset brings to the ADC domain falls in the restart
  // window, so the next frame primes.
  task automatic stopped_reset(input bit power_on_reset);
    int e;
    longint restart_edges;
    real busy_ns;
    real free_ns;
    logic [31:0] data;
    logic error;

    stop_req = 1'b1;
    wait_ack(1'b1, STOP_ACK_LIMIT_NS, "stop_ack did not go to 1 for a stop");
    @(negedge clk_core);
    core_run = 1'b0;
    #(100);

    if (power_on_reset) begin
      fork
        por_pulse(1000.0);
        begin
          wait (por_n === 1'b0);
          #1;
          expect_por_outputs("with clk_core stopped");
          core_quiet = 1'b1;
          #(500);
          core_run = 1'b1;
          wait (por_n === 1'b1);
          core_quiet = 1'b0;
        end
      join
      stop_req = 1'b0;
      return;
    end

    close_finished_frame();
    poll_pause();
    e = log_event(EV_CORE | EV_CAPTURE | EV_OUTPUT, $realtime);
    out_reset_window = 1'b1;
    apb_acquire();
    apb_access(1'b1, ADDR_CTRL, CTRL_CORE_RST, 4'hF, 1'b0, data, error);
    apb_access(1'b1, ADDR_CTRL, 32'h0, 4'hF, 1'b0, data, error);
    apb_release();
    ctrl_levels = 32'h0;
    core_quiet = 1'b1;
    #(200);
    apb_expect(ADDR_STATUS, 32'h12, 32'h10, "STATUS while a CTRL core reset waits for clk_core");
    core_quiet = 1'b0;
    if (stop_ack !== 1'b1) begin
      fail("stop_ack fell while clk_core was stopped");
    end

    restart_edges = core_edges;
    core_run = 1'b1;
    prime_after_ns = $realtime;
    wait (core_edges >= restart_edges + 5);
    #1;
    expect_reset_outputs("on the 5th clk_core edge after the restart");
    stop_req = 1'b0;
    quiet_until_core_release(busy_ns, free_ns);
    poll_resume();
    #(1000);
    out_reset_window = 1'b0;
    out_disturbed = 1'b1;
    close_event(e, $realtime + 1000.0);
  endtask

  // por_n in each of the 128 cycles of a slot, with stop_req held so that stop_ack marks the slot
  // decisions. Markers are off and no frame is open, so the sweep costs no frame. After each release
  // stop_ack must rise 512 edges after the units' release, and the frames after the sweep prime and
  // must match.
  task automatic por_phase_sweep();
    int e;
    real busy_ns;
    real free_ns;

    close_finished_frame();
    poll_pause();
    e = log_event(EV_POR | EV_CAPTURE | EV_OUTPUT | EV_CORE, $realtime);
    stop_req = 1'b1;
    wait_ack(1'b1, STOP_ACK_LIMIT_NS, "stop_ack did not go to 1 before the phase sweep");

    for (int phase = 0; phase < 128; phase++) begin
      wait (core_edges >= ack_rise_edge + ((phase == 0) ? 128 : phase));
      #1;
      apb_acquire();
      por_n = 1'b0;
      apb_in_reset = 1'b1;
      #1;
      expect_por_outputs($sformatf("in slot cycle %0d", phase));
      apb_quiet = 1'b1;
      core_quiet = 1'b1;
      #(999);
      apb_quiet = 1'b0;
      por_n = 1'b1;
      #(60);
      @(posedge bus_clk);
      #1;
      apb_in_reset = 1'b0;
      apb_release();
      core_release_window(busy_ns, free_ns);
      core_quiet = 1'b0;
      check_ack_after_release(busy_ns, free_ns, $sformatf("por_n in slot cycle %0d", phase));
    end
    apb_expect(ADDR_FRAMES_STARTED, 32'hFFFF, 32'h0, "FRAMES_STARTED after the phase sweep");
    stop_req = 1'b0;
    wait_ack(1'b0, 2000.0, "stop_ack did not go to 0 after the phase sweep");

    power_on_released();
    close_event(e, $realtime);
    poll_resume();
  endtask

  // Second part of reset_min, with pulses counted from first. The first part ends with a power-on reset,
  // so the working configuration is the reset one, as first_use_reset expects.
  task automatic reset_phase_steps(input int first);
    pulses = first + 30;
    wait_pulse(first + 2, -1500.0);
    first_use_reset(0);

    // markers are held off for a pulse (or for the sweep) from before its first sample, so that no
    // frame is open at the reset
    wait_pulse(first + 4, -5.0);
    markers_on = 1'b0;
    wait_pulse(first + 4, 15000.0);
    stopped_reset(1'b0);
    wait_pulse(first + 5, -5.0);
    markers_on = 1'b1;

    wait_pulse(first + 6, 20000.0);
    stopped_reset(1'b1);

    wait_pulse(first + 9, -5.0);
    markers_on = 1'b0;
    wait_pulse(first + 9, 15000.0);
    por_phase_sweep();
    wait_pulse(pulse_at($realtime) + 1, -5.0);
    markers_on = 1'b1;
    pulses = pulse_at($realtime) + 3;
  endtask

  // End of a run: let the last frame out, then account for every frame
  task automatic finish_run();
    real quiet_since;
    wait_pulse(pulses, 20000.0);
    quiet_since = $realtime;
    while ($realtime - last_word_ns < 20000.0 || $realtime - quiet_since < 20000.0) begin
      #(1000);
    end
    #(2000);
    for (int f = 0; f < frame_count; f++) begin
      while (frame_abort_pending[f]) begin
        #(1000);
      end
    end
    close_finished_frame();
    while (expected_next < frame_count || packet_checked < packet_count) begin
      #(1000);
      if (pending_cut >= 0 && pending_cut == frame_count - 1 && packet_checked >= packet_count) begin
        frame_channels[pending_cut] = 0;
        pending_cut = -1;
        expected_next = frame_count;
      end
    end
    if (current_length != 0) begin
      fail($sformatf("%0d words left without TLAST at the end", current_length));
    end
    for (int f = match_next; f < frame_count; f++) begin
      int loss;
      loss = loss_event(frame_pulse[f]);
      if (frame_dropped[f] && (backpressure_event(frame_pulse[f]) >= 0 || loss >= 0)) begin
        frame_state[f] = STATE_DROPPED;
      end else if (loss >= 0) begin
        mark_lost(f, loss);
      end else begin
        fail($sformatf("frame of pulse %0d was never sent", frame_pulse[f]));
      end
    end
    #(2000);
    poll_status();
    check_sent_count();
    report_frames();
  endtask

  // FRAMES_SENT counts frames fully written to the output buffer since power-on: every matched
  // frame, and perhaps some that were cut on the port afterwards
  task automatic check_sent_count();
    int matched;
    int lost;
    int first;
    first = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_after_por[f]) begin
        first = f;
      end
    end
    matched = 0;
    lost = 0;
    for (int f = first; f < frame_count; f++) begin
      matched += (frame_state[f] == STATE_MATCHED);
      lost += (frame_state[f] == STATE_LOST);
    end
    if (int'(last_sent) < matched || int'(last_sent) > matched + lost) begin
      fail($sformatf("FRAMES_SENT reads %0d with %0d frames matched and %0d lost", last_sent, matched, lost));
    end
  endtask

  task automatic report_frames();
    int matched;
    int lost;
    int dropped;
    int aborted;
    matched = 0;
    lost = 0;
    dropped = 0;
    aborted = 0;
    for (int f = 0; f < frame_count; f++) begin
      $display("frame %0d: pulse %0d config %0d%s%s%s channels %0d %s", f, frame_pulse[f], frame_config[f],
               frame_prime_seen[f] ? " primed" : "", frame_aborted[f] ? " aborted" : "",
               frame_cut[f] ? " cut" : "", frame_channels[f],
               frame_state[f] == STATE_MATCHED ? "matched" :
               frame_state[f] == STATE_LOST ? "lost" :
               frame_state[f] == STATE_DROPPED ? "dropped" : "waiting");
      matched += (frame_state[f] == STATE_MATCHED);
      lost += (frame_state[f] == STATE_LOST);
      dropped += (frame_state[f] == STATE_DROPPED);
      aborted += frame_aborted[f];
    end
    $display("%0d frames: %0d matched, %0d lost, %0d dropped, %0d aborted; %0d packets, %0d words",
             frame_count, matched, lost, dropped, aborted, packet_count, words_received);
    if (frame_count < 2) begin
      fail("fewer than two frames seen");
    end
  endtask

  // Main
  real watchdog_ns;

  initial begin
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $timeformat(-9, 0, "", 0);
    random_state = 32'h9E37_79B9 ^ seed;
    void'(random32());
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    stop_req = 1'b0;
    test_mode = (test_name == "test_mode");
    scan_en = 1'b0;
    scan_in = 8'h00;
    por_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;
    adc_clk_ok = 1'b1;
    adc_i = 12'h0;
    adc_q = 12'h0;
    adc_marker = 1'b0;
    axis_tready = 1'b1;
    // in test mode only scan_clk runs, so every domain must take it through its test clock mux
    core_run = !test_mode;
    adc_run = !test_mode;
    out_run = !test_mode;
    apb_run = !test_mode;
    scan_run = test_mode;
    adc_resume_delay = 0.0;
    out_resume_delay = 0.0;
    apb_busy = 1'b0;
    apb_in_reset = 1'b1;
    apb_waits_allowed = 1'b0;
    apb_last_waits = 0;
    event_count = 0;
    change_count = 0;
    frame_count = 0;
    prime_after_ns = 0.0;
    por_pending_frame = 1'b0;
    ready_random = 1'b0;
    ready_hold_low = 1'b0;
    pause_word = -1;
    pause_ns = 0.0;
    packet_count = 0;
    packet_checked = 0;
    current_length = 0;
    last_word_ns = 0.0;
    words_received = 0;
    stall_pending = 1'b0;
    out_disturbed = 1'b0;
    out_reset_window = 1'b0;
    out_quiet = 1'b0;
    apb_quiet = 1'b0;
    core_quiet = 1'b0;
    poll_on = 1'b0;
    poll_idle = 1'b1;
    clear_poll_history();
    frame_cycles_max = 0;
    expected_next = 0;
    pending_cut = -1;
    last_started_pulse = -1;
    last_started_config = 0;
    match_next = 0;
    ctrl_levels = 32'h0;
    markers_on = 1'b1;
    pulses = 0;
    adc_offset = 0.1 * (random32() % 125);
    adc_t0 = adc_offset + 12.5 * $floor((test_name == "apb_map" ? 60000.0 : 6000.0) / 12.5);
    add_config_change(0, 0);

    load_cases();
    check_reference_unwrapper();
    if (test_name == "saturation") begin
      load_saturation();
    end

    case (test_name)
      "workload": watchdog_ns = 1200000.0;
      "reset_alone": watchdog_ns = 1750000.0;
      "reset_min": watchdog_ns = 2500000.0;
      "stop": watchdog_ns = 700000.0;
      "config_change": watchdog_ns = 750000.0;
      "backpressure": watchdog_ns = 700000.0;
      "apb_map": watchdog_ns = 400000.0;
      "adc_faults": watchdog_ns = 1100000.0;
      "test_mode": watchdog_ns = 400000.0;
      "short_stop": watchdog_ns = 700000.0;
      "early_marker": watchdog_ns = 700000.0;
      "saturation": watchdog_ns = 400000.0;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_bench();
      end
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none

    bench_ready = 1'b1;
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    power_on();
    poll_on = 1'b1;

    // reset_alone and reset_min go on with a second part from the pulse at which the first would end
    case (test_name)
      "workload": run_workload();
      "reset_alone": begin
        run_reset_alone();
        reset_apply_steps(pulses);
      end
      "reset_min": begin
        run_reset_min();
        reset_phase_steps(pulses);
      end
      "stop": run_stop();
      "config_change": run_config();
      "backpressure": run_backpressure();
      "apb_map": run_apb_map();
      "adc_faults": run_adc_faults();
      "test_mode": run_test_mode();
      "short_stop": run_short_stop();
      "early_marker": run_early_marker();
      "saturation": run_saturation();
      default: ;
    endcase

    if (test_mode) begin
      finish_test_mode();
    end else begin
      finish_run();
    end
    if (test_name == "workload") begin
      $display("FIGURE frame_cycles %0d", frame_cycles_max);
    end
    finish_bench();
  end

endmodule
