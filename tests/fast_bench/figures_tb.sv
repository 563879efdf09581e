`timescale 1ns / 1ps

// Clock figures of release 3.0 at its clk_core period: clk_adc gaps at the monitor bound, core stops at the ring bound
module fast_figures_tb;

  // Registers
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES_SENT = 12'h010;
  localparam logic [11:0] ADDR_FRAMES_ABORTED = 12'h014;
  localparam logic [11:0] ADDR_FRAMES_PRIMED = 12'h01C;
  localparam logic [11:0] ADDR_ABORT_CHANNELS = 12'h024;
  localparam logic [31:0] STATUS_DOMAINS = 32'hE;
  localparam logic [31:0] STATUS_ADC_IN_RESET = 32'h4;

  // Frames
  localparam int RECORD = 4096;
  localparam int FRAME_WORDS = 512;
  localparam int CASE_PULSES = 16;
  localparam int MAX_RECORDS = 24;
  localparam logic [31:0] PAD_WORD = 32'h8000_8000;
  localparam real ADC_PERIOD = 12.5;

  // Figures of the speed grade
  localparam real GRADE_PERIOD_NS = 7.142;
  localparam int MONITOR_REACH_CYCLES = 12;
  localparam real GAP_FLAGGED_NS = 86.0;
  localparam real GAP_UNSEEN_NS = 57.0;
  localparam int GAPS = 40;
  localparam real STOP_BOUND_NS = 4830.0;
  localparam real STOP_BEYOND_NS = 4900.0;

  // Segment 41 is the last before a record's last segment, so a stop placed after it restarts on that segment
  localparam int SEGMENT_BEFORE_LAST = 41;
  localparam int RECORD_RANDOM_STOP = 1;
  localparam int RECORD_BOUND_STOP = 3;
  localparam int RECORD_BEYOND_STOP = 6;
  localparam int STOP_RECORDS = 9;

  // Ports
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_out = 1'b0;
  logic clk_apb = 1'b0;
  logic scan_clk = 1'b0;
  logic stop_req = 1'b0;
  logic stop_ack;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic por_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [3:0] apb_pstrb = 4'h0;
  logic [2:0] apb_pprot = 3'h0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic adc_clk_ok = 1'b1;
  logic [11:0] adc_i = 12'h0;
  logic [11:0] adc_q = 12'h0;
  logic adc_marker = 1'b0;
  logic [31:0] axis_tdata;
  logic axis_tvalid;
  logic axis_tlast;
  logic axis_tready = 1'b1;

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

  // Bookkeeping
  string part;
  int seed;
  int errors = 0;
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random32() % 1000000) / 1000000.0;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[%0.3f ns] FAIL %s", $realtime, message);
    $error("%s", message);
  endfunction

  task automatic wait_until(input real t);
    if ($realtime < t) begin
      #(t - $realtime);
    end
  endtask

  // Clocks
  // clk_core keeps a fixed grid of edges, so a restart lands on a known edge; the other clocks start at random phases
  real core_period;
  real core_start;
  bit core_run = 1'b1;
  bit clocks_on = 1'b0;
  real adc_next;
  real adc_last;

  initial begin
    wait (clocks_on);
    #(core_start - $realtime);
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
    wait (clocks_on);
    adc_next = $realtime + random_ns(0.0, ADC_PERIOD);
    forever begin
      wait_until(adc_next);
      adc_last = $realtime;
      adc_next = adc_last + ADC_PERIOD;
      clk_adc = 1'b1;
      #(ADC_PERIOD / 2.0);
      clk_adc = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(random_ns(0.0, 10.0));
    forever begin
      clk_out = 1'b1;
      #5.0;
      clk_out = 1'b0;
      #5.0;
    end
  end

  initial begin
    wait (clocks_on);
    #(random_ns(0.0, 20.0));
    forever begin
      clk_apb = 1'b1;
      #10.0;
      clk_apb = 1'b0;
      #10.0;
    end
  end

  function automatic real core_grid(input longint index);
    return core_start + core_period * real'(index);
  endfunction

  // Index of the last grid point at or before t
  function automatic longint core_index(input real t);
    return longint'($floor((t - core_start) / core_period + 1.0e-6));
  endfunction

  // APB
  bit apb_busy = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits;
    while (apb_busy) begin
      @(posedge clk_apb);
    end
    apb_busy = 1'b1;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1 || waits == 16) begin
        break;
      end
      waits++;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to 0x%03h: PREADY %b, PSLVERR %b", address, apb_pready, apb_pslverr));
    end
    read_data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input real limit_ns,
                             input string what);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      apb_read(ADDR_STATUS, data);
      if ((data & mask) === expected) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS reads 0x%08h after %0.0f ns", what, data, limit_ns));
        break;
      end
    end
  endtask

  // Test data: the case's samples and the model's undisturbed frames at the reset configuration
  logic [23:0] samples [CASE_PULSES * RECORD];
  logic [31:0] model_frames [(CASE_PULSES + 1) * FRAME_WORDS];

  function automatic logic [31:0] model_word(input int pulse, input int word);
    return model_frames[pulse * FRAME_WORDS + word];
  endfunction

  // ADC stream: record r opens at clk_adc edge record_start[r], counted from the first edge, with idle samples
  // between records where an alignment has moved one
  longint adc_edges = 0;
  longint record_start [MAX_RECORDS];
  real record_presented [MAX_RECORDS];
  logic [10:0] record_pointer [MAX_RECORDS];
  bit record_seen [MAX_RECORDS];
  int adc_record = 0;
  int records = 0;

  always @(posedge clk_adc) begin
    longint index;
    #2;
    index = adc_edges - record_start[adc_record];
    if (adc_record < records && index >= 0 && index < RECORD) begin
      logic [23:0] word;
      word = samples[(adc_record % CASE_PULSES) * RECORD + int'(index)];
      adc_i <= word[11:0];
      adc_q <= word[23:12];
      adc_marker <= (index == 0);
      if (index == 0) begin
        record_presented[adc_record] = $realtime;
      end
      // the record's first sample is counted in the write pointer on the edge before the third one is shown
      if (index == 2) begin
        record_pointer[adc_record] = dut.u_adc_capture.wr_ptr - 11'd1;
        record_seen[adc_record] = 1'b1;
      end
      if (index == RECORD - 1) begin
        adc_record++;
      end
    end else begin
      adc_i <= 12'h0;
      adc_q <= 12'h0;
      adc_marker <= 1'b0;
    end
    adc_edges++;
  end

  // Output stream
  int packets = 0;
  int packet_words [MAX_RECORDS];
  logic [31:0] packet_data [MAX_RECORDS][FRAME_WORDS];
  int word_count = 0;

  always @(posedge clk_out) begin
    if (axis_tvalid === 1'b1 && axis_tready === 1'b1 && packets < MAX_RECORDS) begin
      if (word_count < FRAME_WORDS) begin
        packet_data[packets][word_count] = axis_tdata;
      end
      word_count++;
      if (axis_tlast === 1'b1) begin
        packet_words[packets] = word_count;
        packets++;
        word_count = 0;
      end
    end
  end

  // Probes: the ADC domain reset and the clk_adc monitor's flag, the ring as the ADC side sees it, and the reader
  bit watch_resets = 1'b0;
  int adc_resets = 0;
  real adc_reset_at;
  int adc_flags = 0;
  real core_edge_at;

  always @(negedge dut.adc_rst_n) begin
    if (watch_resets) begin
      adc_resets++;
      adc_reset_at = $realtime;
    end
  end

  always @(posedge dut.adc_clk_lost) begin
    if (watch_resets) begin
      adc_flags++;
    end
  end

  always @(posedge clk_core) begin
    core_edge_at = $realtime;
  end

  // The ring's fill until an overrun, after which the clear moves both pointers
  bit watch_ring = 1'b0;
  int overruns_before;
  int ring_peak = 0;
  int overruns = 0;
  real overrun_at;
  bit overrun_stopped = 1'b0;

  always @(posedge clk_adc) begin
    int held;
    held = int'(11'(dut.u_adc_capture.wr_ptr - dut.u_adc_capture.rd_ptr));
    if (watch_ring && overruns == overruns_before && held > ring_peak) begin
      ring_peak = held;
    end
  end

  always @(posedge dut.u_adc_capture.adc_overrun) begin
    overruns++;
    overrun_at = $realtime;
    overrun_stopped = (stop_ack === 1'b1);
  end

  // First reading decision after stop_req falls
  bit watch_restart = 1'b0;
  real first_read_at;

  always @(posedge clk_core) begin
    if (watch_restart && dut.u_seg_reader.decide && dut.u_seg_reader.dec_read) begin
      first_read_at = $realtime;
      watch_restart = 1'b0;
    end
  end

  // Comparison edges of the slot timeline: the reader compares the ring occupancy on the edge that ends cycle 126
  real compare_at;

  always @(posedge clk_core) begin
    if (dut.u_seg_reader.slot_cycle == 7'd126) begin
      compare_at = $realtime;
    end
  end

  // First clk_core edge on which the core's copy of the write pointer reaches value
  task automatic wait_written(input logic [10:0] value, output real at);
    forever begin
      @(posedge clk_core);
      #0.001;
      if (dut.u_seg_reader.written == value) begin
        break;
      end
    end
    at = $realtime - 0.001;
  endtask

  task automatic power_on();
    por_n = 1'b0;
    apb_presetn = 1'b0;
    #1000;
    por_n = 1'b1;
    #60;
    @(posedge clk_apb);
    #1;
    apb_presetn = 1'b1;
    #3000;
    wait_status(STATUS_DOMAINS, 32'h0, 5000.0, "domains out of reset after power-on");
  endtask

  // clk_adc gaps
  int flagged_gaps = 0;
  int unseen_gaps = 0;
  real reach_min = 1.0e9;
  real reach_max = 0.0;
  real phase_min = 1.0;
  real phase_max = 0.0;

  // One gap from a clk_adc edge to the next, which the monitor must flag within its reach, or must not see
  task automatic adc_gap(input real gap_ns, input bit flagged);
    real last_edge;
    real phase;
    real reach;
    int resets_before;
    int flags_before;
    bit status_seen;
    logic [31:0] data;

    #(random_ns(500.0, 3000.0));
    @(posedge clk_adc);
    last_edge = $realtime;
    adc_next = last_edge + gap_ns;
    phase = (last_edge - core_edge_at) / core_period;
    if (phase >= 1.0) begin
      phase = phase - 1.0;
    end
    resets_before = adc_resets;
    flags_before = adc_flags;

    // STATUS is polled from the gap on, since the domain reset shows there for far longer than the flag
    status_seen = 1'b0;
    while ($realtime < last_edge + gap_ns + 1000.0) begin
      apb_read(ADDR_STATUS, data);
      status_seen |= (data & STATUS_ADC_IN_RESET) != 0;
    end

    if (flagged) begin
      reach = adc_reset_at - last_edge;
      if (adc_resets != resets_before + 1 || adc_flags != flags_before + 1) begin
        fail($sformatf("clk_adc gap of %0.3f ns at phase %0.3f: %0d ADC resets and %0d monitor flags, expected one each",
                       gap_ns, phase, adc_resets - resets_before, adc_flags - flags_before));
      end else if (reach > MONITOR_REACH_CYCLES * core_period + 0.001 || adc_reset_at >= last_edge + gap_ns) begin
        fail($sformatf("clk_adc gap of %0.3f ns at phase %0.3f: the monitor reset the ADC domain %0.3f ns (%0.2f clk_core cycles) after the last edge, beyond %0d cycles%s",
                       gap_ns, phase, reach, reach / core_period, MONITOR_REACH_CYCLES,
                       adc_reset_at >= last_edge + gap_ns ? " and after clk_adc returned" : ""));
      end
      if (reach < reach_min) reach_min = reach;
      if (reach > reach_max) reach_max = reach;
      if (!status_seen) begin
        fail($sformatf("clk_adc gap of %0.3f ns at phase %0.3f: STATUS never showed the ADC domain in reset", gap_ns,
                       phase));
      end
      wait_status(STATUS_ADC_IN_RESET, 32'h0, 20000.0, "ADC domain released after a gap");
      flagged_gaps++;
    end else begin
      if (adc_resets != resets_before || adc_flags != flags_before || status_seen) begin
        fail($sformatf("clk_adc gap of %0.3f ns at phase %0.3f, shorter than the window: %0d ADC resets, %0d monitor flags%s",
                       gap_ns, phase, adc_resets - resets_before, adc_flags - flags_before,
                       status_seen ? ", ADC domain in reset on STATUS" : ""));
        wait_status(STATUS_ADC_IN_RESET, 32'h0, 20000.0, "ADC domain released after a gap");
      end
      unseen_gaps++;
    end
    if (phase < phase_min) phase_min = phase;
    if (phase > phase_max) phase_max = phase;
  endtask

  task automatic run_monitor();
    records = MAX_RECORDS;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_start[r] = 400 + longint'(r) * RECORD;
    end
    watch_resets = 1'b1;
    for (int g = 0; g < GAPS; g++) begin
      adc_gap(GAP_FLAGGED_NS, 1'b1);
      adc_gap(GAP_UNSEEN_NS, 1'b0);
    end
    watch_resets = 1'b0;
    $display("FIGURE monitor_reach_cycles %0.2f to %0.2f", reach_min / core_period, reach_max / core_period);
    $display("FIGURE gap_phases %0.3f to %0.3f", phase_min, phase_max);
    $display("%0d gaps of %0.1f ns flagged, %0d gaps of %0.1f ns unseen", flagged_gaps, GAP_FLAGGED_NS, unseen_gaps,
             GAP_UNSEEN_NS);
    if (flagged_gaps != GAPS || unseen_gaps != GAPS) begin
      fail("not every gap ran");
    end
  endtask

  // Core stops
  real stop_fall_at;

  // Holds clk_core from the first falling edge after stop_ack and lowers stop_req at fall_at. With run_to_cycle
  // at -1 clk_core runs again two cycles before; otherwise it runs again so that stop_req falls in that slot cycle
  task automatic hold_core(input real fall_at, input int run_to_cycle);
    real restart_at;
    longint fall_index;
    int edges;
    @(negedge clk_core);
    core_run = 1'b0;
    if (run_to_cycle < 0) begin
      restart_at = fall_at - 2.0 * core_period;
    end else begin
      fall_index = core_index(fall_at);
      if (fall_at - core_grid(fall_index) < 0.05 * core_period) begin
        fall_at = core_grid(fall_index) + 0.5 * core_period;
      end
      edges = (run_to_cycle - int'(dut.u_seg_reader.slot_cycle) + 127) % 128 + 1;
      restart_at = core_grid(fall_index - longint'(edges) + 1) - 0.25 * core_period;
    end
    wait_until(restart_at);
    core_run = 1'b1;
    wait_until(fall_at);
    if (stop_ack !== 1'b1) begin
      fail("stop_ack fell while stop_req was high");
    end
    stop_req = 1'b0;
    stop_fall_at = $realtime;
    first_read_at = 0.0;
    watch_restart = 1'b1;
    wait_until(fall_at + 2000.0);
    if (stop_ack !== 1'b0) begin
      fail("stop_ack did not fall after stop_req fell");
    end
  endtask

  real ack_rose_at;

  always @(posedge stop_ack) begin
    ack_rose_at = $realtime;
  end

  task automatic wait_ack(output real ack_at);
    real start;
    start = $realtime;
    while (stop_ack !== 1'b1) begin
      @(posedge clk_core);
      if ($realtime - start > 20000.0) begin
        fail("stop_ack did not rise");
        break;
      end
    end
    ack_at = ack_rose_at;
  endtask

  // A stop at a random point of a record: clk_core runs again two cycles before stop_req falls
  task automatic random_stop(input int record, input real stop_ns);
    real ack_at;
    wait (record_seen[record]);
    wait_until(record_presented[record] + random_ns(2000.0, 40000.0));
    stop_req = 1'b1;
    wait_ack(ack_at);
    $display("[%0.3f ns] stop at a random point of record %0d, %0.0f ns", $realtime, record, stop_ns);
    hold_core(ack_at + stop_ns, -1);
  endtask

  // Moves record `record` by whole samples so that the core sees its segment 41 complete one or two clk_core
  // edges after a comparison, the latest it can, so that segment waits a whole slot with the ring at its fullest
  task automatic align_record(input int record);
    real seen_at;
    real latency;
    real slot;
    real best;
    int shift;
    wait (record_seen[record - 1]);
    wait_until(record_presented[record - 1] + 3000.0 * ADC_PERIOD);
    wait_written(record_pointer[record - 1] + 11'(96 * SEGMENT_BEFORE_LAST + 128), seen_at);
    latency = seen_at - record_presented[record - 1];
    slot = 128.0 * core_period;
    best = slot;
    shift = 0;
    for (int k = 0; k < 96; k++) begin
      real offset;
      offset = record_presented[record - 1] + (RECORD + k) * ADC_PERIOD + latency - compare_at;
      offset = offset - slot * $floor(offset / slot);
      if (offset >= core_period && offset < best) begin
        best = offset;
        shift = k;
      end
    end
    for (int r = record; r < MAX_RECORDS; r++) begin
      record_start[r] += shift;
    end
  endtask

  real restart_cycles;
  int held_at_decision;
  int worst_held;

  // A stop with the ring at its worst: stop_req is seen right after segment 41 is decided with the ring at its
  // fullest, and clk_core runs again so that stop_req falls in cycle 126 of a slot, one edge too late for that
  // slot's decision
  task automatic worst_stop(input int record, input real stop_ns);
    real ack_at;
    align_record(record);
    wait (record_seen[record]);
    wait_until(record_presented[record] + 40000.0);
    forever begin
      @(posedge clk_core);
      if (dut.u_seg_reader.decide && dut.u_seg_reader.dec_read
          && dut.u_seg_reader.dec_seg_index == 6'(SEGMENT_BEFORE_LAST)) begin
        break;
      end
    end
    held_at_decision = int'(11'(dut.u_adc_capture.wr_ptr - dut.u_seg_reader.seg_start));
    #1;
    stop_req = 1'b1;
    ring_peak = 0;
    overruns_before = overruns;
    watch_ring = 1'b1;
    wait_ack(ack_at);
    $display("[%0.3f ns] stop after segment 41 of record %0d, %0.0f ns, %0d samples from its start at its decision",
             $realtime, record, stop_ns, held_at_decision);
    hold_core(ack_at + stop_ns, 126);
    wait_until(stop_fall_at + 8000.0);
    restart_cycles = (first_read_at - stop_fall_at) / core_period;
    watch_ring = 1'b0;
    $display("FIGURE record %0d stop %0.0f ns: first read decision %0.1f cycles after stop_req fell, ring peak %0d samples",
             record, stop_ns, restart_cycles, ring_peak);
    if (held_at_decision < worst_held || restart_cycles < 128.0) begin
      fail($sformatf("the stop in record %0d missed the worst case: %0d samples at the decision, restart after %0.1f cycles",
                     record, held_at_decision, restart_cycles));
    end
  endtask

  // Frames against the model: every frame matches but the one whose record the overrun cut, which carries its
  // ABORT_CHANNELS and then padding, and the frame after it, which primes if the ring overran while stop_ack was
  // high and otherwise matches below that count
  function automatic int frame_mismatches(input int frame, input int channels);
    int count;
    count = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      logic [31:0] expected;
      expected = model_word(frame, w);
      if (2 * w + 1 >= channels) begin
        expected = (2 * w < channels) ? {16'h8000, expected[15:0]} : PAD_WORD;
      end
      count += (packet_data[frame][w] !== expected);
    end
    return count;
  endfunction

  function automatic int prefix_mismatches(input int frame, input int channels);
    int count;
    count = 0;
    for (int w = 0; 2 * w + 1 < channels; w++) begin
      count += (packet_data[frame][w] !== model_word(frame, w));
    end
    return count;
  endfunction

  int overruns_at_bound;

  task automatic finish_stop();
    logic [31:0] aborted;
    logic [31:0] primed;
    logic [31:0] channels;
    logic [31:0] sent;
    int cut;
    string when;
    wait (adc_record == STOP_RECORDS);
    #80000;
    apb_read(ADDR_FRAMES_ABORTED, aborted);
    apb_read(ADDR_FRAMES_PRIMED, primed);
    apb_read(ADDR_ABORT_CHANNELS, channels);
    apb_read(ADDR_FRAMES_SENT, sent);
    $display("%0d packets; FRAMES_SENT %0d, FRAMES_ABORTED %0d, FRAMES_PRIMED %0d, ABORT_CHANNELS %0d", packets, sent,
             aborted, primed, channels);
    if (packets != STOP_RECORDS) begin
      fail($sformatf("%0d packets for %0d records", packets, STOP_RECORDS));
    end
    for (int f = 0; f < packets; f++) begin
      if (packet_words[f] != FRAME_WORDS) begin
        fail($sformatf("packet %0d has %0d words", f, packet_words[f]));
      end
    end

    // the stops at the bound lose nothing
    if (overruns_at_bound != 0) begin
      fail($sformatf("the ring overran in a stop of %0.0f ns", STOP_BOUND_NS));
    end

    // the stop beyond it loses the record being written at the overrun
    cut = STOP_RECORDS;
    if (overruns != 1) begin
      fail($sformatf("%0d overruns after the stop of %0.0f ns, expected one", overruns - overruns_at_bound,
                     STOP_BEYOND_NS));
    end else begin
      for (int r = 0; r < STOP_RECORDS; r++) begin
        if (record_seen[r] && record_presented[r] <= overrun_at) begin
          cut = r;
        end
      end
      when = overrun_stopped ? "with stop_ack high" : "after the restart";
      $display("overrun %0.0f ns after stop_req fell, in record %0d, %s", overrun_at - stop_fall_at, cut, when);
    end
    if (aborted != 1) begin
      fail($sformatf("FRAMES_ABORTED reads %0d, expected 1", aborted));
    end
    if (primed != (overrun_stopped ? 2 : 1)) begin
      fail($sformatf("FRAMES_PRIMED reads %0d, expected %0d", primed, overrun_stopped ? 2 : 1));
    end
    for (int f = 0; f < packets && f <= cut + 1; f++) begin
      int wrong;
      if (f < cut) begin
        wrong = frame_mismatches(f, 1024);
      end else if (f == cut) begin
        wrong = frame_mismatches(f, int'(channels));
      end else if (overrun_stopped) begin
        wrong = 0;
        for (int w = 0; w < FRAME_WORDS; w++) begin
          wrong += (packet_data[f][w] !== PAD_WORD);
        end
      end else begin
        wrong = prefix_mismatches(f, int'(channels));
      end
      if (wrong != 0) begin
        fail($sformatf("frame %0d: %0d words differ from the model%s", f, wrong,
                       f == cut ? " with the abort" : (f > cut ? " after the abort" : "")));
      end
    end
  endtask

  task automatic run_stop();
    records = STOP_RECORDS;
    worst_held = 124 + int'($floor(128.0 * core_period / ADC_PERIOD));
    for (int r = 0; r < MAX_RECORDS; r++) begin
      record_start[r] = 400 + longint'(r) * RECORD;
    end
    wait_until(record_presented[0] + 1000.0);
    random_stop(RECORD_RANDOM_STOP, STOP_BOUND_NS);
    worst_stop(RECORD_BOUND_STOP, STOP_BOUND_NS);
    overruns_at_bound = overruns;
    worst_stop(RECORD_BEYOND_STOP, STOP_BEYOND_NS);
    finish_stop();
  endtask

  // Main
  localparam string CASE_FILES [2] = '{"tests/cases/adc_samples.hex", "tests/cases/frames_k32_g4.hex"};
  bit data_found;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h6A09_E667 ^ seed;
    void'(random32());
    part = "";
    void'($value$plusargs("part=%s", part));
    core_period = 0.0;
    void'($value$plusargs("period_ns=%f", core_period));
    data_found = 1'b1;
    foreach (CASE_FILES[f]) begin
      int fd;
      fd = $fopen(CASE_FILES[f], "r");
      if (fd == 0) begin
        data_found = 1'b0;
      end else begin
        $fclose(fd);
      end
    end
    if (data_found) begin
      $readmemh(CASE_FILES[0], samples);
      $readmemh(CASE_FILES[1], model_frames);
    end
    if (core_period < GRADE_PERIOD_NS - 0.0005 || core_period > GRADE_PERIOD_NS + 0.0005) begin
      fail($sformatf("the figures are for clk_core at %0.3f ns, the run has %0.3f ns", GRADE_PERIOD_NS, core_period));
    end else if (part != "monitor" && part != "stop") begin
      fail($sformatf("unknown part '%s'", part));
    end else if (!data_found) begin
      fail("no test data in tests/cases");
    end else begin
      core_start = 1.3 + random_ns(0.0, core_period);
      clocks_on = 1'b1;
      $display("part %s, seed %0d, clk_core period %0.3f ns", part, seed, core_period);
      power_on();
      if (part == "monitor") begin
        run_monitor();
      end else begin
        run_stop();
      end
    end
    if (errors == 0) begin
      $display("FIGURES PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FIGURES FAIL");
    end
    $finish;
  end

  initial begin
    #3000000;
    fail("watchdog");
    $display("FIGURES FAIL");
    $finish;
  end

endmodule
