// Testbench of gauge_diff and unwrapper against vectors from the reference model
`timescale 1ns / 1ps

module tb;

  localparam int MAX_SLOTS = 4000;
  localparam int MAX_CHANNELS = 60000;
  localparam int MAX_EVENTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Stimulus
  logic        in_start;
  logic        in_beat;
  logic        in_valid;
  logic [15:0] in_angle;
  logic [23:0] in_tag;

  // Gauge outputs
  logic        g_valid;
  logic [9:0]  g_channel;
  logic [15:0] g_phase;
  logic        f_start;
  logic        f_prime;
  logic [1:0]  f_missed;
  logic        f_end;
  logic        f_abort;

  // Unwrapper outputs
  logic        ch_valid;
  logic [9:0]  ch_index;
  logic [15:0] ch_rate;
  logic        fr_start;
  logic        fr_end;
  logic        fr_abort;
  logic [10:0] fr_count;
  logic        fr_primed;

  gauge_diff u_gauge (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .test_mode(1'b0),
    .in_start(in_start),
    .in_beat(in_beat),
    .in_valid(in_valid),
    .in_angle(in_angle),
    .in_tag(in_tag),
    .g_valid(g_valid),
    .g_channel(g_channel),
    .g_phase(g_phase),
    .f_start(f_start),
    .f_prime(f_prime),
    .f_missed(f_missed),
    .f_end(f_end),
    .f_abort(f_abort)
  );

  unwrapper u_unwrap (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .test_mode(1'b0),
    .g_valid(g_valid),
    .g_channel(g_channel),
    .g_phase(g_phase),
    .f_start(f_start),
    .f_prime(f_prime),
    .f_missed(f_missed),
    .f_end(f_end),
    .f_abort(f_abort),
    .ch_valid(ch_valid),
    .ch_index(ch_index),
    .ch_rate(ch_rate),
    .fr_start(fr_start),
    .fr_end(fr_end),
    .fr_abort(fr_abort),
    .fr_count(fr_count),
    .fr_primed(fr_primed)
  );

  // Vectors
  logic [23:0] slot_tag [MAX_SLOTS];
  logic [15:0] slot_angle [MAX_SLOTS][32];
  logic [9:0]  gauge_channel [MAX_CHANNELS];
  logic [15:0] gauge_phase [MAX_CHANNELS];
  logic [9:0]  rate_channel [MAX_CHANNELS];
  logic [15:0] rate_value [MAX_CHANNELS];
  int          event_kind [MAX_EVENTS];
  int          event_flag [MAX_EVENTS];
  int          event_count [MAX_EVENTS];
  int          slot_total;
  int          gauge_total;
  int          rate_total;
  int          event_total;

  string dir;

  task automatic load_vectors();
    int fd;
    int code;
    int a;
    int b;
    int c;
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = ".";
    end
    fd = $fopen({dir, "/slots.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open slots.hex");
    end
    slot_total = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h", a);
      if (code != 1) begin
        break;
      end
      slot_tag[slot_total] = 24'(a);
      for (int j = 0; j < 32; j++) begin
        code = $fscanf(fd, "%h", b);
        slot_angle[slot_total][j] = 16'(b);
      end
      slot_total++;
      if (slot_total == MAX_SLOTS) begin
        $fatal(1, "too many slots");
      end
    end
    $fclose(fd);

    fd = $fopen({dir, "/gauge.hex"}, "r");
    gauge_total = 0;
    while ($fscanf(fd, "%h %h", a, b) == 2) begin
      gauge_channel[gauge_total] = 10'(a);
      gauge_phase[gauge_total] = 16'(b);
      gauge_total++;
      if (gauge_total == MAX_CHANNELS) begin
        $fatal(1, "too many gauge phases");
      end
    end
    $fclose(fd);

    fd = $fopen({dir, "/rates.hex"}, "r");
    rate_total = 0;
    while ($fscanf(fd, "%h %h", a, b) == 2) begin
      rate_channel[rate_total] = 10'(a);
      rate_value[rate_total] = 16'(b);
      rate_total++;
      if (rate_total == MAX_CHANNELS) begin
        $fatal(1, "too many rates");
      end
    end
    $fclose(fd);

    fd = $fopen({dir, "/events.hex"}, "r");
    event_total = 0;
    while ($fscanf(fd, "%d %d %h", a, b, c) == 3) begin
      event_kind[event_total] = a;
      event_flag[event_total] = b;
      event_count[event_total] = c;
      event_total++;
      if (event_total == MAX_EVENTS) begin
        $fatal(1, "too many events");
      end
    end
    $fclose(fd);
  endtask

  // Drive slots of 128 cycles with a beat every 4 cycles
  logic stimulus_done = 1'b0;

  initial begin
    in_start = 1'b0;
    in_beat = 1'b0;
    in_valid = 1'b0;
    in_angle = '0;
    in_tag = '0;
    load_vectors();
    #20 por_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    for (int s = 0; s < slot_total; s++) begin
      for (int cycle = 0; cycle < 128; cycle++) begin
        @(negedge clk);
        in_start = (cycle == 0);
        in_beat = (cycle % 4 == 0);
        in_valid = slot_tag[s][0];
        in_tag = slot_tag[s];
        in_angle = (cycle % 4 == 0) ? slot_angle[s][cycle / 4] : 16'hxxxx;
      end
    end
    @(negedge clk);
    in_start = 1'b0;
    in_beat = 1'b0;
    in_valid = 1'b0;
    repeat (40) @(posedge clk);
    stimulus_done = 1'b1;
  end

  // Checks
  int passed = 0;
  int failed = 0;
  int gauge_seen = 0;
  int rate_seen = 0;
  int gauge_event_seen = 0;
  int event_seen = 0;
  int cycle_count = 0;
  logic [1:0] beat_history = '0;
  int gauge_cycle [$];

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $error("%s", what);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle_count++;
    if (g_valid) begin
      check(beat_history[1], "gauge phase not two cycles after its beat");
      check(gauge_seen < gauge_total && g_channel == gauge_channel[gauge_seen] && g_phase == gauge_phase[gauge_seen],
            $sformatf("gauge %0d: channel %0d phase %04x, expected %0d %04x", gauge_seen, g_channel, g_phase,
                      gauge_channel[gauge_seen], gauge_phase[gauge_seen]));
      gauge_seen++;
      gauge_cycle.push_back(cycle_count);
    end
    beat_history = {beat_history[0], in_beat && in_valid};

    // Gauge events come in the same order as the expected list
    if (f_start) begin
      check(event_kind[gauge_event_seen] == 1 && (f_prime || f_missed == 2'd2) == (event_flag[gauge_event_seen] == 1),
            $sformatf("gauge event %0d: unexpected start", gauge_event_seen));
      gauge_event_seen++;
    end
    if (f_end) begin
      check(event_kind[gauge_event_seen] == 2 && f_abort == (event_flag[gauge_event_seen] == 1),
            $sformatf("gauge event %0d: unexpected end, abort %0d", gauge_event_seen, f_abort));
      gauge_event_seen++;
    end

    if (ch_valid) begin
      int entered;
      check(rate_seen < rate_total && ch_index == rate_channel[rate_seen] && ch_rate == rate_value[rate_seen],
            $sformatf("rate %0d: channel %0d rate %04x, expected %0d %04x", rate_seen, ch_index, ch_rate,
                      rate_channel[rate_seen], rate_value[rate_seen]));
      entered = gauge_cycle.pop_front();
      check(cycle_count - entered == 9, $sformatf("unwrapper latency %0d", cycle_count - entered));
      rate_seen++;
    end

    if (fr_start) begin
      check(event_seen < event_total && event_kind[event_seen] == 1 && fr_primed == (event_flag[event_seen] == 1),
            $sformatf("event %0d: start primed %0d", event_seen, fr_primed));
      event_seen++;
    end
    if (fr_end) begin
      check(event_seen < event_total && event_kind[event_seen] == 2 && fr_abort == (event_flag[event_seen] == 1)
            && int'(fr_count) == event_count[event_seen],
            $sformatf("event %0d: end abort %0d count %0d, expected %0d %0d", event_seen, fr_abort, fr_count,
                      event_flag[event_seen], event_count[event_seen]));
      event_seen++;
    end
  end

  initial begin
    wait (stimulus_done);
    check(gauge_seen == gauge_total, $sformatf("gauge phases seen %0d of %0d", gauge_seen, gauge_total));
    check(rate_seen == rate_total, $sformatf("rates seen %0d of %0d", rate_seen, rate_total));
    check(event_seen == event_total, $sformatf("events seen %0d of %0d", event_seen, event_total));
    check(gauge_event_seen == event_total, $sformatf("gauge events seen %0d of %0d", gauge_event_seen, event_total));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "gauge_unwrap_tb failed");
    end
    $finish;
  end

endmodule
