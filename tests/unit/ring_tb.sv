// Ring path testbench: capture, frame buffer and segment reader on independent clocks
`timescale 1ps / 1ps
module tb;
  import rivulet_pkg::*;

  parameter int DRAIN = 8;

  // Worst-case lossless clk_core stop for this drain, in samples then picoseconds.
  // At a read decision up to 218 samples wait in the ring (128 needed plus one slot of writes plus the
  // pointer crossing), and the segment in hand frees 96. After the restart up to 286 more arrive before
  // the first segment frees any, when a record boundary with its one empty slot follows the restart.
  localparam real SAMPLES_PER_SLOT = 128.0 * 80.0 / 120.0;
  localparam real FIXED_SAMPLES = 218.0 - 96.0 + 286.0;
  localparam real BOUND_SAMPLES = 1024.0 - FIXED_SAMPLES - SAMPLES_PER_SLOT * (DRAIN + 1);
  localparam real BOUND_PS = BOUND_SAMPLES * 12500.0;

  // Clocks
  logic clk_adc = 1'b0;
  logic clk_core_free = 1'b0;
  logic core_run = 1'b1;
  logic clk_core;

  always #6250 clk_adc = ~clk_adc;

  always begin
    #4167 clk_core_free = 1'b1;
    #4166 clk_core_free = 1'b0;
  end

  assign clk_core = clk_core_free & core_run;

  // Resets, in the order the controller gives them
  logic por_n = 1'b0;
  logic adc_por_n = 1'b0;
  logic core_por_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n;
  logic adc_cmd = 1'b0;
  logic adc_req;
  logic adc_allow;
  logic ring_clear_done;
  int   adc_release_count;

  always @(posedge clk_adc or negedge por_n) begin
    if (!por_n) adc_por_n <= 1'b0;
    else adc_por_n <= 1'b1;
  end

  always @(posedge clk_core or negedge por_n) begin
    if (!por_n) core_por_n <= 1'b0;
    else core_por_n <= 1'b1;
  end

  always @(posedge clk_core or negedge core_por_n) begin
    if (!core_por_n) begin
      adc_req <= 1'b1;
      adc_allow <= 1'b0;
    end else begin
      if (!adc_req && (adc_cmd || !core_rst_n) && !ring_clear_done) adc_req <= 1'b1;
      else if (adc_req && !(adc_cmd || !core_rst_n) && ring_clear_done) adc_req <= 1'b0;
      adc_allow <= !adc_req && !(adc_cmd || !core_rst_n);
    end
  end

  always @(posedge clk_adc or negedge adc_allow) begin
    if (!adc_allow) begin
      adc_rst_n <= 1'b0;
      adc_release_count <= 0;
    end else if (adc_release_count == 16) begin
      adc_rst_n <= 1'b1;
    end else begin
      adc_release_count <= adc_release_count + 1;
    end
  end

  // Stop request through a two-flop synchronizer
  logic stop_req = 1'b0;
  logic [1:0] stop_sync;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) stop_sync <= '0;
    else stop_sync <= {stop_sync[0], stop_req};
  end

  // Working configuration
  logic [6:0] cfg_k_c = 7'd32;
  logic [3:0] cfg_gm1 = 4'd3;
  logic       cfg_changed = 1'b0;
  logic       cfg_taken;

  always @(posedge clk_core) begin
    if (cfg_taken) cfg_changed <= 1'b0;
  end

  // ADC samples carry their own sample number: I = n[11:0], Q = n[23:12] ^ 0x5A5
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_marker = 1'b0;
  int          sample_number = 0;
  int          next_marker = 3000;
  int          early_at = -1;
  bit          marker_sent [int];

  always @(posedge clk_adc) begin
    #1000;
    adc_i = sample_number[11:0];
    adc_q = sample_number[23:12] ^ 12'h5A5;
    adc_marker = (sample_number == next_marker) || (sample_number == early_at);
    if (adc_marker) begin
      marker_sent[sample_number] = 1'b1;
      next_marker = sample_number + RECORD;
    end
    sample_number = sample_number + 1;
  end

  // Design under test
  logic        fb_wr_men;
  logic        fb_wr_en;
  logic [9:0]  fb_wr_addr;
  logic [24:0] fb_wr_data;
  logic        fb_rd_men;
  logic        fb_rd_en;
  logic [9:0]  fb_rd_addr;
  logic [24:0] fb_rd_data;
  logic [10:0] adc_wr_ptr_gray;
  logic [10:0] core_rd_ptr_gray;
  logic        adc_overrun;
  logic        ring_clr_req;
  logic        ring_clr_ack;
  logic        clk_toggle;
  logic        stop_ack;
  logic        s_start;
  logic        s_valid;
  logic [31:0] s_data;
  logic [TAG_W-1:0] seg_tag;
  logic        seg_tag_strobe;
  logic        ev_frame_start;
  logic        ev_frame_abort;
  logic        ev_frame_primed;
  logic        ev_frame_done;
  logic [12:0] frame_cycles;

  adc_capture u_capture (
    .clk(clk_adc),
    .rst_n(adc_rst_n),
    .por_rst_n(adc_por_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_marker(adc_marker),
    .fb_wr_men(fb_wr_men),
    .fb_wr_en(fb_wr_en),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .adc_wr_ptr_gray(adc_wr_ptr_gray),
    .core_rd_ptr_gray(core_rd_ptr_gray),
    .ring_clr_req(ring_clr_req),
    .ring_clr_ack(ring_clr_ack),
    .adc_overrun(adc_overrun),
    .clk_toggle(clk_toggle)
  );

  frame_buffer u_frame_buffer (
    .test_mode(1'b0),
    .wr_clk(clk_adc),
    .wr_men(fb_wr_men),
    .wr_en(fb_wr_en),
    .wr_addr(fb_wr_addr),
    .wr_data(fb_wr_data),
    .rd_clk(clk_core),
    .rd_rst_n(core_por_n),
    .rd_men(fb_rd_men),
    .rd_en(fb_rd_en),
    .rd_addr(fb_rd_addr),
    .rd_data(fb_rd_data)
  );

  seg_reader #(.CHAIN_DRAIN(DRAIN)) u_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .por_rst_n(core_por_n),
    .test_mode(1'b0),
    .fb_rd_men(fb_rd_men),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data(fb_rd_data),
    .adc_wr_ptr_gray(adc_wr_ptr_gray),
    .core_rd_ptr_gray(core_rd_ptr_gray),
    .adc_overrun(adc_overrun),
    .adc_reset_req(adc_req),
    .ring_clr_req(ring_clr_req),
    .ring_clr_ack(ring_clr_ack),
    .ring_clear_done(ring_clear_done),
    .cfg_k_c(cfg_k_c),
    .cfg_gm1(cfg_gm1),
    .cfg_changed(cfg_changed),
    .cfg_taken(cfg_taken),
    .stop_req_sync(stop_sync[1]),
    .stop_ack(stop_ack),
    .s_start(s_start),
    .s_valid(s_valid),
    .s_data(s_data),
    .seg_tag(seg_tag),
    .seg_tag_strobe(seg_tag_strobe),
    .ev_frame_start(ev_frame_start),
    .ev_frame_abort(ev_frame_abort),
    .ev_frame_primed(ev_frame_primed),
    .ev_frame_done(ev_frame_done),
    .frame_cycles(frame_cycles)
  );

  // Result counting
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $time, what);
    end
  endtask

  function automatic int sample_of(input logic [31:0] word);
    logic [11:0] i_part;
    logic [11:0] q_part;
    i_part = word[15:4];
    q_part = word[31:20] ^ 12'h5A5;
    return int'({8'd0, q_part, i_part});
  endfunction

  function automatic logic [31:0] word_of(input int number);
    logic [23:0] n;
    n = number[23:0];
    return {n[23:12] ^ 12'h5A5, 4'd0, n[11:0], 4'd0};
  endfunction

  // Scoreboard
  logic [31:0] cur_data [128];
  bit          cur_valid [128];
  logic [31:0] prev_data [128];
  bit          prev_valid [128];
  int          beat = 128;
  longint      core_cycles = 0;
  longint      last_first_cycle = -1;
  int          frame_base = -1;
  int          expect_base = -1;
  int          expect_segment = 0;
  bit          in_frame = 1'b0;
  bit          expect_prime = 1'b1;
  bit          expect_early = 1'b0;
  int          early_record_index = 0;
  int          frames_done = 0;
  int          frames_aborted = 0;
  int          early_aborts = 0;
  int          lost_aborts = 0;
  int          clears = 0;
  int          segments_this_frame = 0;
  logic [6:0]  frame_k_c;
  logic [3:0]  frame_gm1;
  logic        clr_req_last = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n) scoreboard_cycle();
  end

  task automatic scoreboard_cycle();
    core_cycles++;
    if (ring_clr_req && !clr_req_last) clears++;
    clr_req_last <= ring_clr_req;

    if (s_start) begin
      prev_data = cur_data;
      prev_valid = cur_valid;
      beat = 0;
    end
    if (beat < 128) begin
      cur_data[beat] = s_data;
      cur_valid[beat] = s_valid;
      beat++;
    end else begin
      check(!s_valid, "valid beat outside a slot");
    end

    check(ev_frame_start == (seg_tag_strobe && seg_tag[TAG_FIRST]), "ev_frame_start follows the tag");
    check(ev_frame_abort == (seg_tag_strobe && seg_tag[TAG_ABORT]), "ev_frame_abort follows the tag");
    check(ev_frame_done == (seg_tag_strobe && seg_tag[TAG_LAST]), "ev_frame_done follows the tag");
    check(ev_frame_primed == (seg_tag_strobe && seg_tag[TAG_FIRST] && seg_tag[TAG_PRIME]),
          "ev_frame_primed follows the tag");
    if (stop_ack) check(!s_valid, "no read while stop_ack is high");

    if (seg_tag_strobe) close_slot();
  endtask

  task automatic close_slot();
    int valid_beats;
    int segment;
    valid_beats = 0;
    for (int b = 0; b < 128; b++) begin
      if (prev_valid[b]) valid_beats++;
    end
    segment = int'(seg_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB]);

    if (stop_ack) check(seg_tag == '0, "empty tags while stopped");

    if (seg_tag == '0) begin
      check(valid_beats == 0, "empty slot carries no valid beats");
      return;
    end

    // Frame start
    if (seg_tag[TAG_FIRST]) begin
      check(!in_frame, "frame starts after the previous one ended");
      check(segment == 0, "first slot has segment index 0");
      check(seg_tag[TAG_PRIME] == expect_prime, $sformatf("prime flag %0d, expected %0d",
            seg_tag[TAG_PRIME], expect_prime));
      expect_prime = 1'b0;
      if (last_first_cycle < 0) begin
        check(seg_tag[TAG_MISSED_MSB:TAG_MISSED_LSB] == 2'd2, "first frame reports two missed");
      end else begin
        longint interval;
        logic [1:0] missed;
        interval = core_cycles - last_first_cycle;
        missed = (interval < 9216) ? 2'd0 : ((interval < 15360) ? 2'd1 : 2'd2);
        check(seg_tag[TAG_MISSED_MSB:TAG_MISSED_LSB] == missed,
              $sformatf("missed %0d after %0d cycles", seg_tag[TAG_MISSED_MSB:TAG_MISSED_LSB], interval));
      end
      last_first_cycle = core_cycles;
      frame_k_c = cfg_k_c;
      frame_gm1 = cfg_gm1;
      in_frame = 1'b1;
      expect_segment = 0;
      segments_this_frame = 0;
      if (valid_beats == 128) begin
        frame_base = sample_of(prev_data[0]);
        check(marker_sent.exists(frame_base), $sformatf("frame based at a marker (%0d)", frame_base));
        if (expect_base >= 0) begin
          check(frame_base == expect_base, $sformatf("frame base %0d, expected %0d", frame_base, expect_base));
        end
      end else begin
        frame_base = -1;
      end
    end

    check(in_frame, "tagged slot inside a frame");
    check(seg_tag[TAG_KC_MSB:TAG_KC_LSB] == frame_k_c, "carrier bin of the frame");
    check(seg_tag[TAG_GM1_MSB:TAG_GM1_LSB] == frame_gm1, "gauge length of the frame");
    check(segment == expect_segment, $sformatf("segment %0d, expected %0d", segment, expect_segment));
    expect_segment = segment + 1;

    // Slot data, for read segments and for early-marker aborts
    if (seg_tag[TAG_SEG_VALID] || (seg_tag[TAG_ABORT] && valid_beats != 0)) begin
      int mismatches;
      check(valid_beats == 128, $sformatf("read slot has 128 valid beats (%0d)", valid_beats));
      mismatches = 0;
      for (int b = 0; b < 128; b++) begin
        int offset;
        int index;
        logic [31:0] expected;
        offset = 8 * (b % 16) + (b / 16);
        index = 96 * segment + offset;
        expected = (index >= RECORD) ? 32'd0 : word_of(frame_base + index);
        if (prev_data[b] !== expected) begin
          if (mismatches < 4) begin
            $display("  segment %0d beat %0d: got %08h expected %08h", segment, b, prev_data[b], expected);
          end
          mismatches++;
        end
      end
      check(frame_base >= 0 && mismatches == 0, $sformatf("segment %0d data (%0d mismatches)", segment, mismatches));
    end

    if (seg_tag[TAG_SEG_VALID]) begin
      segments_this_frame++;
      check(seg_tag[TAG_LAST] == (segment == SEGMENTS - 1), "last flag on segment 42 only");
      check(!seg_tag[TAG_ABORT], "valid slot is not an abort");
    end

    if (seg_tag[TAG_LAST]) begin
      check(seg_tag[TAG_SEG_VALID], "last slot is valid");
      check(segments_this_frame == SEGMENTS, $sformatf("%0d segments in the frame", segments_this_frame));
      check(frame_cycles == 13'd5504, $sformatf("frame cycles %0d", frame_cycles));
      in_frame = 1'b0;
      frames_done++;
      expect_base = frame_base + RECORD;
    end

    if (seg_tag[TAG_ABORT]) begin
      check(!seg_tag[TAG_SEG_VALID] && !seg_tag[TAG_LAST], "abort slot carries no segment");
      in_frame = 1'b0;
      frames_aborted++;
      if (valid_beats != 0) begin
        int record_index;
        int expected_segment;
        early_aborts++;
        check(expect_early, "early-marker abort only where one was sent");
        record_index = early_record_index;
        expected_segment = (record_index < 128) ? 0 : (record_index - 32) / 96;
        check(segment == expected_segment, $sformatf("early marker at %0d aborts segment %0d, got %0d",
              record_index, expected_segment, segment));
        expect_base = frame_base + record_index;
        expect_early = 1'b0;
      end else begin
        lost_aborts++;
        expect_base = -1;
      end
    end
  endtask

  // Ring fill as seen at the ports
  function automatic int gray_to_int(input logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return int'(binary);
  endfunction

  function automatic int ring_fill();
    return (gray_to_int(adc_wr_ptr_gray) - gray_to_int(core_rd_ptr_gray)) & 2047;
  endfunction

  // No ring write issued while the ADC domain is in reset
  logic adc_rst_n_last = 1'b0;

  always @(posedge clk_adc) begin
    adc_rst_n_last <= adc_rst_n;
    if (!adc_rst_n && !adc_rst_n_last && fb_wr_en) begin
      failed++;
      $error("%0t: ring written while the ADC domain is in reset", $time);
    end
  end

  task automatic wait_frames(input int count);
    int target;
    target = frames_done + count;
    while (frames_done < target) @(posedge clk_core_free);
  endtask

  task automatic wait_record_index(input int index);
    int start;
    start = next_marker - RECORD;
    while (sample_number < start + index) @(posedge clk_adc);
  endtask

  task automatic stop_clock(input real hold_ps, output int fill_at_ack);
    stop_req = 1'b1;
    wait (stop_ack === 1'b1);
    fill_at_ack = ring_fill();
    @(negedge clk_core_free);
    core_run = 1'b0;
    #(hold_ps);
    @(negedge clk_core_free);
    core_run = 1'b1;
    stop_req = 1'b0;
    wait (stop_ack === 1'b0);
  endtask

  initial begin
    int fill;
    int aborted_before;
    int done_before;
    int clears_before;
    bit overrun_seen;
    int marker_at;
    int peak_fill;
    int peak_window;

    // Power-on, core first, the ADC after the ring clear
    #20ns;
    por_n = 1'b1;
    repeat (18) @(posedge clk_core_free);
    core_rst_n = 1'b1;

    // Complete frames at the nominal marker period
    wait_frames(4);
    check(clears == 1, $sformatf("one ring clear after power-on (%0d)", clears));
    check(ring_clear_done === 1'b0 && adc_req === 1'b0, "ADC released after the clear");
    $display("complete frames: %0d done", frames_done);

    // New configuration primes the next frame
    @(posedge clk_core_free);
    cfg_k_c = 7'd45;
    cfg_gm1 = 4'd7;
    cfg_changed = 1'b1;
    expect_prime = 1'b1;
    wait_frames(2);
    check(!cfg_changed, "configuration taken");

    // Early marker in the middle of a record
    early_record_index = 2000;
    expect_early = 1'b1;
    early_at = next_marker + early_record_index;
    wait (early_aborts == 1);
    wait_frames(1);
    $display("early marker at record index 2000: aborted, next frame based at the marker");

    // Early marker inside segment 0
    early_record_index = 50;
    expect_early = 1'b1;
    early_at = next_marker + early_record_index;
    wait (early_aborts == 2);
    wait_frames(1);
    $display("early marker at record index 50: aborted in the first slot");

    // Stop at the lossless bound
    $display("lossless stop bound for a drain of %0d slots: %0.2f us", DRAIN, BOUND_PS / 1.0e6);
    if (BOUND_PS > 0.0) begin
      overrun_seen = 1'b0;
      peak_window = 0;
      aborted_before = frames_aborted;
      fork
        begin
          stop_clock(BOUND_PS, fill);
        end
        begin
          peak_fill = 0;
          while (stop_req || stop_ack || peak_window < 400) begin
            @(posedge clk_adc);
            if (adc_overrun) overrun_seen = 1'b1;
            if (ring_fill() > peak_fill) peak_fill = ring_fill();
            peak_window = (stop_req || stop_ack) ? 0 : peak_window + 1;
          end
        end
      join
      $display("stop at the bound: ring fill %0d at stop_ack, peak %0d", fill, peak_fill);
      wait_frames(2);
      check(!overrun_seen && frames_aborted == aborted_before, "stop at the bound loses nothing");
    end else begin
      $display("no lossless stop at this drain, the bound is not run");
    end

    // Stop beyond the bound: overrun, abort, clear and a priming frame
    aborted_before = frames_aborted;
    clears_before = clears;
    expect_prime = 1'b1;
    stop_clock(BOUND_PS > 0.0 ? BOUND_PS + 15.0e6 : 15.0e6, fill);
    $display("stop beyond the bound: ring fill %0d at stop_ack", fill);
    wait_frames(2);
    check(frames_aborted > aborted_before, "stop beyond the bound aborts the frame in hand");
    check(clears == clears_before + 1, "one ring clear after the overrun");

    // Overrun with clk_core running and reads held by stop_req
    aborted_before = frames_aborted;
    clears_before = clears;
    expect_prime = 1'b1;
    stop_req = 1'b1;
    wait (stop_ack === 1'b1);
    wait (adc_overrun === 1'b1);
    repeat (100) @(posedge clk_core_free);
    stop_req = 1'b0;
    wait_frames(2);
    check(frames_aborted > aborted_before, "overrun aborts the frame in hand");
    check(clears == clears_before + 1, "one ring clear after the overrun");

    // ADC reset in the middle of a record
    aborted_before = frames_aborted;
    done_before = frames_done;
    clears_before = clears;
    wait_record_index(2500);
    adc_cmd = 1'b1;
    wait (ring_clear_done === 1'b1);
    check(clears == clears_before + 1, "ADC reset runs one ring clear");
    check(adc_rst_n === 1'b0, "ADC domain still in reset at clear done");
    repeat (20) @(posedge clk_adc);
    adc_cmd = 1'b0;
    wait (adc_rst_n === 1'b1);
    check(frames_aborted == aborted_before + 1 && frames_done == done_before, "ADC reset aborts the record");
    wait_frames(2);

    // ADC reset while the previous frame still drains: that frame completes
    wait_record_index(RECORD - 200);
    marker_at = next_marker;
    check(in_frame, "frame in progress before the drain window");
    aborted_before = frames_aborted;
    done_before = frames_done;
    while (sample_number < marker_at + 20) @(posedge clk_adc);
    adc_cmd = 1'b1;
    wait (ring_clear_done === 1'b1);
    check(frames_done == done_before + 1, "frame with all samples in the ring completes before the clear");
    check(frames_aborted == aborted_before + 1, "the record being written aborts");
    repeat (20) @(posedge clk_adc);
    adc_cmd = 1'b0;
    wait (adc_rst_n === 1'b1);
    wait_frames(2);

    // Core reset alone in the middle of a record: the frame is dropped, the ring cleared, capture resumes
    clears_before = clears;
    wait_record_index(1500);
    @(posedge clk_core_free);
    core_rst_n = 1'b0;
    repeat (20) @(posedge clk_core_free);
    in_frame = 1'b0;
    expect_base = -1;
    core_rst_n = 1'b1;
    wait (adc_req === 1'b1);
    wait (adc_rst_n === 1'b1);
    check(clears == clears_before + 1, "core reset runs one ring clear");
    wait_frames(2);

    // ADC reset raised while clk_core is stopped and stop_req dropped as the clock restarts: the loss
    // reaches clk_core only after the restart, and the next frame still primes
    wait_record_index(1000);
    expect_prime = 1'b1;
    stop_req = 1'b1;
    wait (stop_ack === 1'b1);
    @(negedge clk_core_free);
    core_run = 1'b0;
    #2us;
    @(negedge clk_core_free);
    core_run = 1'b1;
    stop_req = 1'b0;
    // The controller's request arrives as late as a stopped clk_adc is detected after the restart
    repeat (12) @(posedge clk_core_free);
    adc_cmd = 1'b1;
    wait (ring_clear_done === 1'b1);
    repeat (20) @(posedge clk_adc);
    adc_cmd = 1'b0;
    wait (adc_rst_n === 1'b1);
    wait_frames(2);
    check(!expect_prime, "a frame after the loss during the stop was tagged");

    $display("frames done %0d, aborted %0d (early %0d, lost %0d), ring clears %0d",
             frames_done, frames_aborted, early_aborts, lost_aborts, clears);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4ms;
    $error("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
