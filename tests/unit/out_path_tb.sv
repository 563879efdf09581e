// Output path testbench: out_writer, output buffer and axis_tx on independent clocks
`timescale 1ns / 1fs

module tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real OUT_PERIOD = 10.0;
  localparam real LATENCY_LIMIT = CORE_PERIOD + 6.0 * OUT_PERIOD;
  // A word queued behind an aborted frame's padding waits for at most the whole padding (512 words at one
  // every other cycle), then one cycle for the published pointer to step over it, then the normal limit
  localparam real QUEUED_LIMIT = 1024.0 * CORE_PERIOD + CORE_PERIOD + LATENCY_LIMIT;
  localparam int FRAME_PERIOD = 6144;
  localparam logic [31:0] PAD_WORD = 32'h8000_8000;

  // Seeded generator, so the simulator's own seed does not matter
  int unsigned seed_state;

  function automatic int unsigned next_random();
    seed_state = seed_state * 32'd1664525 + 32'd1013904223;
    return seed_state >> 8;
  endfunction

  // Clocks at a random relative phase
  logic clk_core = 1'b0;
  logic clk_out = 1'b0;
  real  core_offset;
  real  out_offset;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'(next_random());
    core_offset = real'(next_random() % 8333) / 1000.0;
    out_offset = real'(next_random() % 10000) / 1000.0;
    $display("seed %0d: clk_core phase %.3f ns, clk_out phase %.3f ns", seed, core_offset, out_offset);
    fork
      begin
        #(core_offset);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #(out_offset);
        forever #(OUT_PERIOD / 2.0) clk_out = ~clk_out;
      end
    join
  end

  // Resets
  logic por_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic out_por_n = 1'b0;
  logic out_rst_n = 1'b0;
  logic out_reset_req = 1'b1;

  // Channel source
  logic        ch_valid = 1'b0;
  logic [9:0]  ch_index = '0;
  logic [15:0] ch_rate = '0;
  logic        fr_start = 1'b0;
  logic        fr_end = 1'b0;
  logic        axis_tready = 1'b1;

  // Connections
  logic        ob_wr_men;
  logic        ob_wr_en;
  logic [8:0]  ob_wr_addr;
  logic [31:0] ob_wr_data;
  logic [9:0]  ob_wr_ptr_gray;
  logic [9:0]  ob_rd_ptr_gray;
  logic        ob_clr_req;
  logic        ob_clr_ack;
  logic        out_clear_done;
  logic        ev_frame_sent;
  logic        ev_frame_dropped;
  logic        ob_rd_men;
  logic        ob_rd_en;
  logic [8:0]  ob_rd_addr;
  logic [31:0] ob_rd_data;
  logic [31:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        clk_toggle;

  out_writer u_writer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .por_n(por_n),
    .test_mode(1'b0),
    .ch_valid(ch_valid),
    .ch_index(ch_index),
    .ch_rate(ch_rate),
    .fr_start(fr_start),
    .fr_end(fr_end),
    .ob_wr_men(ob_wr_men),
    .ob_wr_en(ob_wr_en),
    .ob_wr_addr(ob_wr_addr),
    .ob_wr_data(ob_wr_data),
    .ob_wr_ptr_gray(ob_wr_ptr_gray),
    .ob_rd_ptr_gray(ob_rd_ptr_gray),
    .ob_clr_req(ob_clr_req),
    .ob_clr_ack(ob_clr_ack),
    .out_reset_req(out_reset_req),
    .out_clear_done(out_clear_done),
    .ev_frame_sent(ev_frame_sent),
    .ev_frame_dropped(ev_frame_dropped)
  );

  ram_2p_512x32 u_buffer (
    .test_mode(1'b0),
    .wr_clk(clk_core),
    .wr_men(ob_wr_men),
    .wr_en(ob_wr_en),
    .wr_addr(ob_wr_addr),
    .wr_data(ob_wr_data),
    .rd_clk(clk_out),
    .rd_rst_n(out_rst_n),
    .rd_men(ob_rd_men),
    .rd_en(ob_rd_en),
    .rd_addr(ob_rd_addr),
    .rd_data(ob_rd_data)
  );

  axis_tx u_tx (
    .clk(clk_out),
    .rst_n(out_rst_n),
    .por_rst_n(out_por_n),
    .ob_rd_men(ob_rd_men),
    .ob_rd_en(ob_rd_en),
    .ob_rd_addr(ob_rd_addr),
    .ob_rd_data(ob_rd_data),
    .ob_wr_ptr_gray(ob_wr_ptr_gray),
    .ob_rd_ptr_gray(ob_rd_ptr_gray),
    .ob_clr_req(ob_clr_req),
    .ob_clr_ack(ob_clr_ack),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready),
    .clk_toggle(clk_toggle)
  );

  // Results
  int passed = 0;
  int failed = 0;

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

  // Frame contents: rate of channel c in frame n, never 0x8000
  function automatic logic [15:0] rate_of(input int n, input int c);
    return 16'(((n % 31) << 10) | c);
  endfunction

  int frame_count_of [int];
  bit frame_admitted [int];
  bit frame_may_cut [int];
  int frames_started = 0;
  int frames_dropped = 0;
  int frames_sent = 0;
  bit cut_window = 1'b0;

  function automatic logic [31:0] expected_word(input int n, input int w);
    logic [15:0] low;
    logic [15:0] high;
    low = (2 * w < frame_count_of[n]) ? rate_of(n, 2 * w) : 16'h8000;
    high = (2 * w + 1 < frame_count_of[n]) ? rate_of(n, 2 * w + 1) : 16'h8000;
    return {high, low};
  endfunction

  // One frame on the slot timeline: 43 slots, 24 kept beats a slot (28 in the first, 12 in the last)
  task automatic send_frame(input int n, input int count);
    int c;
    frame_count_of[n] = count;
    frame_may_cut[n] = cut_window;
    @(negedge clk_core);
    fr_start = 1'b1;
    @(negedge clk_core);
    fr_start = 1'b0;
    frames_started++;
    c = 0;
    for (int s = 0; s < 43 && c < count; s++) begin
      for (int j = 0; j < 32; j++) begin
        repeat (4) @(negedge clk_core);
        if (((s == 0 && j < 28) || (s > 0 && s < 42 && j >= 4 && j < 28) || (s == 42 && j >= 4 && j < 16))
            && c < count) begin
          ch_valid = 1'b1;
          ch_index = 10'(c);
          ch_rate = rate_of(n, c);
          @(negedge clk_core);
          ch_valid = 1'b0;
          c++;
          repeat (3) @(negedge clk_core);
        end
      end
    end
    @(negedge clk_core);
    fr_end = 1'b1;
    @(negedge clk_core);
    fr_end = 1'b0;
  endtask

  // Admission is seen one cycle after the frame start
  int packet_frame [$];
  int admit_queue [$];
  int next_frame = 0;

  always @(posedge clk_core) begin
    if (fr_start) begin
      admit_queue.push_back(next_frame);
      next_frame++;
    end
    if (ev_frame_sent) begin
      frames_sent++;
    end
  end

  always @(negedge clk_core) begin
    if (admit_queue.size() != 0 && !fr_start) begin
      int n;
      n = admit_queue.pop_front();
      frame_admitted[n] = !ev_frame_dropped;
      if (ev_frame_dropped) begin
        frames_dropped++;
      end else begin
        packet_frame.push_back(n);
      end
    end
  end

  // Written words with the time of the edge that writes them
  real         write_time [$];
  logic [31:0] write_data [$];
  bit          write_measured [$];
  bit          write_queued [$];
  bit          measure = 1'b0;
  bit          measure_queued = 1'b0;

  // Words reach the port in buffer-address order. A frame admitted while the one before it still pads
  // writes beyond that frame's end, so writes are held by address until they are contiguous; a word that
  // waited behind padding is not held to the latency limit.
  real         held_time [int];
  logic [31:0] held_data [int];
  bit          held_measured [int];
  int          next_release = 0;

  always @(posedge clk_core) begin
    if (ob_wr_en && ob_wr_men) begin
      int address;
      address = int'(ob_wr_addr);
      if (address == next_release) begin
        write_time.push_back($realtime);
        write_data.push_back(ob_wr_data);
        write_measured.push_back(measure);
        write_queued.push_back(1'b0);
        next_release = (next_release + 1) % 512;
        while (held_data.exists(next_release)) begin
          write_time.push_back(held_time[next_release]);
          write_data.push_back(held_data[next_release]);
          write_measured.push_back(1'b0);
          write_queued.push_back(held_measured[next_release]);
          held_time.delete(next_release);
          held_data.delete(next_release);
          held_measured.delete(next_release);
          next_release = (next_release + 1) % 512;
        end
      end else begin
        held_time[address] = $realtime;
        held_data[address] = ob_wr_data;
        held_measured[address] = measure_queued;
      end
    end
  end

  // Port side: order, latency, framing
  real         worst_latency = 0.0;
  int          measured_words = 0;
  real         worst_queued = 0.0;
  int          queued_words = 0;
  int          port_words = 0;
  int          packet_length = 0;
  logic [31:0] packet [512];
  int          packets = 0;
  int          closing_words = 0;
  int          cut_frames = 0;
  bit          expect_closing = 1'b0;

  task automatic check_packet(input int length, input bit closed);
    int n;
    int cut;
    if (closed) begin
      // Prefix of the abandoned frame, then the closing word
      check(length < 512 && packet[length - 1] == PAD_WORD, $sformatf("closing packet of %0d words", length));
      return;
    end
    check(length == 512, $sformatf("packet of %0d words", length));
    if (packet_frame.size() == 0) begin
      check(1'b0, "packet with no admitted frame");
      return;
    end
    n = packet_frame.pop_front();
    cut = 512;
    for (int w = 0; w < 512; w++) begin
      if (packet[w] != expected_word(n, w)) begin
        cut = w;
        break;
      end
    end
    if (cut != 512) begin
      bit padded;
      padded = frame_may_cut[n];
      for (int w = cut; w < 512; w++) begin
        padded = padded && (packet[w] == PAD_WORD);
      end
      cut_frames++;
      check(padded, $sformatf("frame %0d differs at word %0d: %08x, expected %08x", n, cut, packet[cut],
                              expected_word(n, cut)));
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk_out) begin
    if (axis_tvalid && axis_tready && out_rst_n) begin
      bit is_closing;
      is_closing = expect_closing && axis_tlast && axis_tdata == PAD_WORD;
      if (is_closing) begin
        closing_words++;
        expect_closing = 1'b0;
      end else if (write_data.size() == 0) begin
        check(1'b0, $sformatf("word %08x on the port was never written", axis_tdata));
      end else begin
        real latency;
        logic [31:0] data;
        bit measured;
        bit queued;
        latency = $realtime - write_time.pop_front();
        data = write_data.pop_front();
        measured = write_measured.pop_front();
        queued = write_queued.pop_front();
        check(data == axis_tdata, $sformatf("port word %08x, written %08x", axis_tdata, data));
        if (queued) begin
          queued_words++;
          if (latency > worst_queued) begin
            worst_queued = latency;
          end
          check(latency <= QUEUED_LIMIT + 0.001, $sformatf("word %08x queued behind padding waited %.3f ns", data,
                                                          latency));
        end
        if (measured && measure) begin
          measured_words++;
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          check(latency <= LATENCY_LIMIT + 0.001, $sformatf("latency %.3f ns of word %08x", latency, data));
        end
      end
      port_words++;
      packet[packet_length] = axis_tdata;
      packet_length++;
      if (axis_tlast || packet_length == 512) begin
        check(axis_tlast, "512th word without axis_tlast");
        check_packet(packet_length, is_closing);
        packets++;
        packet_length = 0;
      end
    end
  end

  // Output reset as the controller does it: reset and request, clear, then release
  task automatic output_reset();
    @(negedge clk_out);
    out_rst_n = 1'b0;
    @(negedge clk_core);
    out_reset_req = 1'b1;
    wait (out_clear_done);
    @(negedge clk_core);
    out_reset_req = 1'b0;
    repeat (16) @(negedge clk_out);
    out_rst_n = 1'b1;
  endtask

  // Sequence
  int frame_number = 0;
  int drain_start;
  bit tready_random = 1'b0;

  task automatic frames(input int number, input int count);
    for (int k = 0; k < number; k++) begin
      fork
        send_frame(frame_number, count);
        repeat (FRAME_PERIOD) @(negedge clk_core);
      join
      frame_number++;
    end
  endtask

  initial begin
    #100;
    por_n = 1'b1;
    out_por_n = 1'b1;
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;
    // Power-on clear, as after every core reset
    wait (out_clear_done);
    @(negedge clk_core);
    out_reset_req = 1'b0;
    repeat (16) @(negedge clk_out);
    out_rst_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // Latency with axis_tready high, full and aborted frames (odd count gives a half word)
    measure = 1'b1;
    frames(2, 1024);
    frames(1, 301);
    frames(1, 0);
    frames(2, 1024);
    measure = 1'b0;
    check(frames_dropped == 0, $sformatf("%0d frames dropped with axis_tready high", frames_dropped));

    // An aborted frame followed one slot later by the next, as after an early marker: the next frame's
    // words queue behind the padding and neither frame is lost
    measure_queued = 1'b1;
    send_frame(frame_number, 52);
    frame_number++;
    repeat (128) @(negedge clk_core);
    send_frame(frame_number, 1024);
    frame_number++;
    send_frame(frame_number, 0);
    frame_number++;
    repeat (128) @(negedge clk_core);
    frames(1, 1024);
    measure_queued = 1'b0;
    check(frames_dropped == 0, $sformatf("%0d frames dropped behind an aborted frame's padding", frames_dropped));
    check(queued_words > 0, "no word queued behind an aborted frame's padding");

    // A 1 us pause of axis_tready at a frame boundary loses no frame
    fork
      frames(2, 1024);
      begin
        repeat (5400) @(negedge clk_core);
        @(negedge clk_out);
        axis_tready = 1'b0;
        repeat (100) @(negedge clk_out);
        axis_tready = 1'b1;
      end
    join
    check(frames_dropped == 0, $sformatf("%0d frames dropped after a 1 us pause", frames_dropped));

    // Backpressure past a whole frame: the frame in hand is cut and padded, the next ones are not admitted
    cut_window = 1'b1;
    fork
      frames(4, 1024);
      begin
        repeat (3000) @(negedge clk_core);
        @(negedge clk_out);
        axis_tready = 1'b0;
        repeat (13000) @(negedge clk_out);
        axis_tready = 1'b1;
        // The backlog drains at one word a clk_out cycle
        drain_start = port_words;
        repeat (300) @(negedge clk_out);
        check(port_words - drain_start >= 295, $sformatf("%0d words in 300 clk_out cycles of backlog",
                                                         port_words - drain_start));
      end
    join
    cut_window = 1'b0;
    check(frames_dropped >= 1, "no frame was refused during backpressure");
    check(cut_frames == 1, $sformatf("%0d frames cut by a full buffer", cut_frames));
    frames(2, 1024);

    // Output reset in mid-packet, then the closing word and normal frames again
    fork
      frames(1, 1024);
      begin
        repeat (3000) @(negedge clk_core);
        check(u_tx.word_count != 0, "output reset not in mid-packet");
        expect_closing = 1'b1;
        output_reset();
        // Words of the abandoned frame that never left are gone
        write_time.delete();
        write_data.delete();
        write_measured.delete();
        write_queued.delete();
        held_time.delete();
        held_data.delete();
        held_measured.delete();
        next_release = 0;
        void'(packet_frame.pop_front());
      end
    join
    measure = 1'b1;
    frames(2, 1024);
    measure = 1'b0;
    repeat (2000) @(negedge clk_core);

    check(closing_words == 1, $sformatf("%0d closing words after the output reset", closing_words));
    check(write_data.size() == 0, $sformatf("%0d written words never left", write_data.size()));
    check(held_data.size() == 0, $sformatf("%0d written words never became contiguous", held_data.size()));
    check(packet_frame.size() == 0, $sformatf("%0d admitted frames never left", packet_frame.size()));
    check(frames_sent == packets - closing_words, $sformatf("%0d frames sent, %0d packets", frames_sent, packets));
    check(frames_started == frames_sent + frames_dropped + 1,
          $sformatf("%0d frames started, %0d sent, %0d dropped, one abandoned", frames_started, frames_sent,
                    frames_dropped));
    $display("frames started %0d, dropped %0d, sent %0d, cut %0d, packets %0d, port words %0d", frames_started,
             frames_dropped, frames_sent, cut_frames, packets, port_words);
    $display("LATENCY worst %.3f ns over %0d words (limit %.3f ns)", worst_latency, measured_words, LATENCY_LIMIT);
    $display("FIGURE queued_wait_cycles %.1f over %0d words queued behind padding after an early marker (limit %.1f)",
             worst_queued / CORE_PERIOD, queued_words, QUEUED_LIMIT / CORE_PERIOD);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "out_path_tb failed");
    end
    $finish;
  end

endmodule
