// Output stage netlist against an output reset at each offset before a transfer or read edge
`timescale 1ps/1ps

module output_race_tb;

  localparam int PERIOD = 10000;
  localparam int CORE_PERIOD = 7142;
  localparam int SETTLE = 2000;
  localparam int STOP = 1000000;
  localparam int LOST_DELAY = 100000;
  localparam int HOLD_EDGES = 30;
  localparam int AFTER_EDGES = 20;
  localparam int TARGET_TIMEOUT = 4000;
  localparam logic [31:0] PAD_WORD = 32'h8000_8000;
  // Time for the reset to pass the cells ahead of the port, five cell delays
  localparam int PORT_DELAY = 100;

  logic        clk = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_rst_n = 1'b0;
  logic        ob_rd_men;
  logic        ob_rd_en;
  logic [8:0]  ob_rd_addr;
  logic [31:0] ob_rd_data;
  logic [9:0]  ob_wr_ptr_gray = '0;
  logic [9:0]  ob_rd_ptr_gray;
  logic        ob_clr_req = 1'b0;
  logic        ob_clr_ack;
  logic [31:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic        axis_tready = 1'b1;
  logic        clk_toggle;

  axis_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_rst_n(por_rst_n),
    .test_mode(1'b0),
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

  // Output buffer as the block has it: the design's wrapper, its read data register on the output reset
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;

  ram_2p_512x32 u_buffer (
    .test_mode(1'b0),
    .wr_clk(clk_core),
    .wr_men(1'b1),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_clk(clk),
    .rd_rst_n(rst_n),
    .rd_men(ob_rd_men),
    .rd_en(ob_rd_en),
    .rd_addr(ob_rd_addr),
    .rd_data(ob_rd_data)
  );

  // Word counter and read pointer registers of the netlist
  logic [8:0] word_count;
  logic [9:0] read_binary;

  assign word_count = `PROBE_WORD_COUNT;
  assign read_binary = `PROBE_READ_BINARY;

  // Word n of the stream, most bits flipping from one word to the next
  function automatic logic [31:0] stream_word(int n);
    logic [15:0] index;
    index = 16'(n);
    return {32{n[0]}} ^ {index, index ^ 16'h5A5A};
  endfunction

  function automatic logic [9:0] binary_to_gray(logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] gray_to_binary(logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // clk_out, stopped after rising edge stop_edge for STOP; clk_core free-running
  int  edges = 0;
  int  stop_edge = -1;
  time last_rise = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      edges++;
      last_rise = $time;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      if (edges == stop_edge) begin
        #(STOP);
      end
    end
  end

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Point state
  bit    checking;
  bit    writing;
  bit    clearing;
  bit    released;
  int    reset_edge;
  int    release_edge;
  int    next_word;
  int    position;
  bit    closing_owed;
  bit    closing_seen;
  logic [32:0] port_held;
  string reasons;
  bit    port_checks;
  time   reset_time;

  function automatic bit has_reason(string reason);
    string list;
    list = {",", reasons, ","};
    for (int i = 0; i + reason.len() + 2 <= list.len(); i++) begin
      if (list.substr(i, i + reason.len() + 1) == {",", reason, ","}) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A failure names its reason once per point, and the first one is shown in full
  function automatic void fail(string reason, string detail);
    if (reasons.len() == 0) begin
      $display("RACE first failure of the point at %0t ps: %s", $time, detail);
    end
    if (!has_reason(reason)) begin
      reasons = reasons.len() == 0 ? reason : {reasons, ",", reason};
    end
  endfunction

  // Core side: a word and its Gray pointer land on the same clk_core edge, and the clear returns both to 0
  logic [9:0] write_count = '0;
  logic [9:0] read_sync1 = '0;
  logic [9:0] read_sync2 = '0;
  logic       ack_sync1 = 1'b0;
  logic       ack_sync2 = 1'b0;
  bit         clear_done;
  bit         ack_seen;

  always @(posedge clk_core) begin
    read_sync1 <= ob_rd_ptr_gray;
    read_sync2 <= read_sync1;
    ack_sync1 <= ob_clr_ack;
    ack_sync2 <= ack_sync1;
    ob_wr_ptr_gray <= binary_to_gray(write_count);
    wr_en <= 1'b0;
    if (clearing && !clear_done) begin
      if (!ack_seen && !ack_sync2) begin
        ob_clr_req <= 1'b1;
      end else if (!ack_seen) begin
        ob_clr_req <= 1'b0;
        ack_seen <= 1'b1;
        write_count <= '0;
        ob_wr_ptr_gray <= '0;
      end else if (!ack_sync2) begin
        clear_done <= 1'b1;
      end
    end else if (writing && 10'(write_count - gray_to_binary(read_sync2)) < 10'd512) begin
      wr_en <= 1'b1;
      wr_addr <= write_count[8:0];
      wr_data <= stream_word(int'(write_count));
      write_count <= write_count + 10'd1;
    end
  end

  // Port: the receiver takes a word on each edge with axis_tvalid and axis_tready high
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown(axis_tvalid)) begin
        fail("unknown", "axis_tvalid unknown");
      end else if (axis_tvalid && axis_tready) begin
        if ($isunknown({axis_tdata, axis_tlast})) begin
          fail("unknown", "axis_tdata or axis_tlast unknown with axis_tvalid");
        end else if (reset_edge >= 0 && !released && edges >= reset_edge + 2) begin
          fail("transfer_in_reset", $sformatf("a word taken %0d edges after the reset", edges - reset_edge));
        end else if (released) begin
          if (!closing_owed || closing_seen) begin
            fail("closing_word", "a word after the release other than the one closing word");
          end else if (axis_tdata !== PAD_WORD || axis_tlast !== 1'b1) begin
            fail("closing_word", $sformatf("closing word 0x%08h, last %b", axis_tdata, axis_tlast));
          end
          closing_seen = 1'b1;
          position = 0;
        end else begin
          if (axis_tdata !== stream_word(next_word) || axis_tlast !== (position == 511)) begin
            fail("wrong_word", $sformatf("word %0d taken as 0x%08h last %b, sent 0x%08h last %b", next_word,
                                         axis_tdata, axis_tlast, stream_word(next_word), position == 511));
          end
          next_word++;
          position = axis_tlast ? 0 : position + 1;
        end
      end
    end
  end

  // First edge with the reset low ahead of it
  always @(posedge clk) begin
    if (checking && !rst_n && reset_edge < 0) begin
      reset_edge = edges;
    end
  end

  // With +port_checks the port answers the reset at once: once the reset has passed the cells ahead of the
  // port, axis_tvalid is low and axis_tdata and axis_tlast hold, up to the release
  bit port_settled;

  always @(negedge rst_n) begin
    if (checking && port_checks && !released) begin
      reset_time = $time;
      port_settled = 1'b0;
      #(PORT_DELAY);
      if (!rst_n && !released) begin
        port_held = {axis_tlast, axis_tdata};
        port_settled = 1'b1;
        if (axis_tvalid !== 1'b0) begin
          fail("valid_in_reset", $sformatf("axis_tvalid %b %0d ps after the reset asserts", axis_tvalid, PORT_DELAY));
        end
      end
    end
  end

  always @(axis_tvalid) begin
    if (checking && port_checks && !rst_n && !released && port_settled && axis_tvalid !== 1'b0) begin
      fail("valid_in_reset", $sformatf("axis_tvalid %b %0d ps after the reset asserts", axis_tvalid,
                                       $time - reset_time));
    end
  end

  always @(axis_tdata or axis_tlast) begin
    if (checking && port_checks && !rst_n && !released && port_settled && {axis_tlast, axis_tdata} !== port_held) begin
      fail("port_moved_in_reset", $sformatf("axis_tdata 0x%08h, last %b, %0d ps after the reset asserts",
                                            axis_tdata, axis_tlast, $time - reset_time));
    end
  end

  // Word counter, read pointer and held port, settled after each edge
  logic [8:0] count_before;
  logic [9:0] read_before;
  logic [9:0] gray_before;

  always @(posedge clk) begin
    logic [8:0] count;
    logic [9:0] read;
    logic [9:0] gray;
    #(SETTLE);
    if (checking) begin
      count = word_count;
      read = read_binary;
      gray = ob_rd_ptr_gray;
      if ($isunknown({count, read, gray})) begin
        fail("unknown", "word counter or read pointer unknown");
      end else begin
        if (count != count_before && count != count_before + 9'd1 && count != 9'd0) begin
          fail("word_counter_mixed", $sformatf("word_count 0x%03h after 0x%03h", count, count_before));
        end
        if (int'(count) != position) begin
          fail("word_counter_disagrees", $sformatf("word_count %0d, the receiver is at word %0d of its packet",
                                                   count, position));
        end
        if (read != read_before && read != read_before + 10'd1 && !(read == 10'd0 && ob_clr_req)) begin
          fail("read_pointer_mixed", $sformatf("read_binary 0x%03h after 0x%03h", read, read_before));
        end
        if (gray != binary_to_gray(read) || ($countones(gray ^ gray_before) > 1 && gray != 10'd0)) begin
          fail("read_pointer_mixed", $sformatf("ob_rd_ptr_gray 0x%03h after 0x%03h with read_binary 0x%03h",
                                               gray, gray_before, read));
        end
      end
      count_before = count;
      read_before = read;
      gray_before = gray;

      // From the second edge of the reset to the release the port holds its word with axis_tvalid low
      if (reset_edge >= 0 && !released && edges == reset_edge + 1 && !port_checks) begin
        port_held = {axis_tlast, axis_tdata};
      end
      if (reset_edge >= 0 && !released && edges > reset_edge + 1 && {axis_tlast, axis_tdata} !== port_held) begin
        fail("port_moved_in_reset", $sformatf("axis_tdata 0x%08h, last %b, in reset", axis_tdata, axis_tlast));
      end
      if (reset_edge >= 0 && !released && edges >= reset_edge + 1 && axis_tvalid !== 1'b0) begin
        fail("transfer_in_reset", "axis_tvalid high in reset");
      end
    end
  end

  // One point: power-on, a stream, then the reset at the offset before the target edge, or for source lost,
  // while clk_out is stopped after it; then the buffer clear, the release and the closing word
  int points;
  int failed_points;

  task automatic run_point(string source, string target, int value, int offset);
    int  waited;
    bit  found;
    time target_edge;
    por_rst_n = 1'b0;
    rst_n = 1'b0;
    checking = 1'b0;
    writing = 1'b0;
    clearing = 1'b0;
    released = 1'b0;
    reset_edge = -1;
    next_word = 0;
    position = 0;
    closing_owed = 1'b0;
    closing_seen = 1'b0;
    reasons = "";
    @(posedge clk_core);
    write_count <= '0;
    ob_wr_ptr_gray <= '0;
    ob_clr_req <= 1'b0;
    clear_done <= 1'b0;
    ack_seen <= 1'b0;
    repeat (3) @(posedge clk);
    #100 por_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    count_before = '0;
    read_before = '0;
    gray_before = '0;
    checking = 1'b1;
    writing = 1'b1;

    waited = 0;
    do begin
      @(posedge clk);
      #(SETTLE);
      waited++;
      if (target == "count") begin
        found = word_count === 9'(value) && axis_tvalid === 1'b1;
      end else begin
        found = read_binary === 10'(value) && ob_rd_en === 1'b1;
      end
    end while (!found && waited < TARGET_TIMEOUT);
    if (!found) begin
      fail("target_missed", $sformatf("%s never at 0x%03h before a move", target, value));
    end else begin
      target_edge = last_rise + PERIOD;
      if (source != "running") begin
        stop_edge = edges + 1;
      end
      if (source == "lost") begin
        #(target_edge + LOST_DELAY - $time) rst_n = 1'b0;
      end else begin
        #(target_edge - offset - $time) rst_n = 1'b0;
      end

      // The core stops writing and clears the buffer, then the domain is released
      wait (reset_edge >= 0);
      @(posedge clk_core);
      writing = 1'b0;
      clearing = 1'b1;
      while ((edges < reset_edge + HOLD_EDGES || !clear_done) && edges < reset_edge + TARGET_TIMEOUT) begin
        @(posedge clk);
      end
      if (!clear_done) begin
        fail("clear_missed", "the buffer clear never completed");
      end
      clearing = 1'b0;
      #100;
      closing_owed = position != 0;
      released = 1'b1;
      release_edge = edges;
      rst_n = 1'b1;
      while (edges < release_edge + AFTER_EDGES) begin
        @(posedge clk);
      end
      #(SETTLE + 100);
      if (closing_owed && !closing_seen) begin
        fail("closing_word", "no closing word after the release");
      end
    end
    checking = 1'b0;
    stop_edge = -1;

    points++;
    if (reasons.len() != 0) begin
      failed_points++;
    end
    $display("POINT output source=%s target=%s:0x%03h offset_ps=%0s words=%0d closing=%0d result=%s", source,
             target, value, source == "lost" ? "-" : $sformatf("%0d", offset), next_word, closing_seen,
             reasons.len() == 0 ? "ok" : {"FAIL:", reasons});
  endtask

  initial begin
    int first_ps;
    int max_ps;
    int step_ps;
    port_checks = $test$plusargs("port_checks");
    if (!$value$plusargs("first_ps=%d", first_ps)) first_ps = 0;
    if (!$value$plusargs("max_ps=%d", max_ps)) max_ps = 400;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 10;
    $display("RACE output plan %0d points, offsets %0d to %0d ps in steps of %0d ps%s",
             2 * (2 * ((max_ps - first_ps) / step_ps + 1) + 1), first_ps, max_ps, step_ps,
             port_checks ? ", port checks on" : "");
    for (int t = 0; t < 2; t++) begin
      string target;
      target = t == 0 ? "count" : "read";
      for (int offset = first_ps; offset <= max_ps; offset += step_ps) begin
        run_point("running", target, 'h1ff, offset);
      end
      for (int offset = first_ps; offset <= max_ps; offset += step_ps) begin
        run_point("stopped", target, 'h1ff, offset);
      end
      run_point("lost", target, 'h1ff, 0);
    end
    $display("RACE output %0d points, %0d failed", points, failed_points);
    if (failed_points == 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL");
    end
    $finish;
  end

endmodule

// Clock gate of the buffer wrapper without delay, since the SRAM model's output moves at the clock edge
// itself and a delayed gate would take the next read's word
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic test_enable,
  output logic gclk
);

  logic open_latched;

  always_latch begin
    if (!clk) begin
      open_latched = enable | ~reset_n | test_enable;
    end
  end

  assign gclk = clk & open_latched;

endmodule
