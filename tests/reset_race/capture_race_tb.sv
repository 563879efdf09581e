// Capture unit netlist against an ADC domain reset at each offset before a ring write edge
`timescale 1ps/1ps

module capture_race_tb;

  localparam int PERIOD = 12500;
  localparam int SETTLE = 2000;
  localparam int STOP = 1000000;
  localparam int LOST_DELAY = 100000;
  localparam int HOLD_EDGES = 30;
  localparam int TARGET_TIMEOUT = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        por_rst_n = 1'b0;
  logic [11:0] adc_i = '0;
  logic [11:0] adc_q = '0;
  logic        adc_marker = 1'b0;
  logic        fb_wr_men;
  logic        fb_wr_en;
  logic [9:0]  fb_wr_addr;
  logic [24:0] fb_wr_data;
  logic [10:0] adc_wr_ptr_gray;
  logic        ring_clr_ack;
  logic        adc_overrun;
  logic        clk_toggle;

  adc_capture dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_rst_n(por_rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_marker(adc_marker),
    .fb_wr_men(fb_wr_men),
    .fb_wr_en(fb_wr_en),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .adc_wr_ptr_gray(adc_wr_ptr_gray),
    .core_rd_ptr_gray(11'd0),
    .ring_clr_req(1'b0),
    .ring_clr_ack(ring_clr_ack),
    .adc_overrun(adc_overrun),
    .clk_toggle(clk_toggle)
  );

  // Write pointer register of the netlist
  logic [10:0] wr_ptr;

  assign wr_ptr = `PROBE_WR_PTR;

  // Sample j of a record, every bit but a few flipping from one sample to the next
  function automatic logic [24:0] sample_word(int j);
    logic [11:0] value;
    value = j[0] ? ~12'(j) : 12'(j);
    return {j == 0, value ^ 12'hA5A, value};
  endfunction

  function automatic logic [10:0] gray_to_binary(logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Clock, stopped after rising edge stop_edge for STOP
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

  // Point state
  bit    streaming;
  bit    checking;
  int    next_sample;
  bit    written [1024];
  int    contiguous;
  int    reset_edge;
  string reasons;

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

  // ADC pins, one record sample per edge while streaming
  always @(posedge clk) begin
    #1000;
    if (streaming) begin
      {adc_marker, adc_q, adc_i} = sample_word(next_sample);
      next_sample++;
    end else begin
      {adc_marker, adc_q, adc_i} = '0;
    end
  end

  // Ring model: the macro takes the port on each edge with MEN and WEN high
  always @(posedge clk) begin
    if (checking) begin
      if ($isunknown({fb_wr_men, fb_wr_en})) begin
        fail("unknown", "ring write enables unknown");
      end else if (fb_wr_men && fb_wr_en) begin
        if ($isunknown({fb_wr_addr, fb_wr_data})) begin
          fail("unknown", "ring write address or data unknown");
        end else begin
          if (fb_wr_data !== sample_word(int'(fb_wr_addr))) begin
            fail("write_port", $sformatf("address 0x%03h written with 0x%07h, its sample is 0x%07h",
                                         fb_wr_addr, fb_wr_data, sample_word(int'(fb_wr_addr))));
          end
          if (reset_edge >= 0 && edges >= reset_edge + 3) begin
            fail("write_after_reset", $sformatf("address 0x%03h written %0d edges after the reset",
                                                fb_wr_addr, edges - reset_edge));
          end
          written[fb_wr_addr] = 1'b1;
          while (contiguous < 1024 && written[contiguous]) begin
            contiguous++;
          end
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

  // Published and internal pointers, settled after each edge
  logic [10:0] gray_before;
  logic [10:0] pointer_before;

  always @(posedge clk) begin
    logic [10:0] gray;
    logic [10:0] pointer;
    logic [10:0] covered;
    #(SETTLE);
    if (checking) begin
      gray = adc_wr_ptr_gray;
      pointer = wr_ptr;
      if ($isunknown({gray, pointer})) begin
        fail("unknown", "write pointer unknown");
      end else begin
        if ($countones(gray ^ gray_before) > 1) begin
          fail("pointer_jump", $sformatf("published pointer 0x%03h after 0x%03h",
                                         gray_to_binary(gray), gray_to_binary(gray_before)));
        end
        covered = gray_to_binary(gray);
        if (int'(covered) > contiguous) begin
          fail("pointer_unwritten", $sformatf("published pointer 0x%03h covers 0x%03h, never written",
                                              covered, contiguous));
        end
        if (pointer != pointer_before && pointer != pointer_before + 11'd1) begin
          fail("write_pointer_mixed", $sformatf("wr_ptr 0x%03h after 0x%03h", pointer, pointer_before));
        end
      end
      gray_before = gray;
      pointer_before = pointer;
    end
  end

  // One point: power-on, a record, then the reset at the offset before the edge that moves wr_ptr from
  // target, or for source lost, while the clock is stopped after that edge
  int points;
  int failed_points;

  task automatic run_point(string source, int target, int offset);
    int waited;
    time target_edge;
    por_rst_n = 1'b0;
    rst_n = 1'b0;
    streaming = 1'b0;
    checking = 1'b0;
    next_sample = 0;
    contiguous = 0;
    reset_edge = -1;
    reasons = "";
    foreach (written[i]) begin
      written[i] = 1'b0;
    end
    gray_before = '0;
    pointer_before = '0;
    repeat (3) @(posedge clk);
    #100 por_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #100 rst_n = 1'b1;
    checking = 1'b1;
    repeat (3) @(posedge clk);
    streaming = 1'b1;

    waited = 0;
    do begin
      @(posedge clk);
      #(SETTLE);
      waited++;
    end while (wr_ptr !== 11'(target) && waited < TARGET_TIMEOUT);
    if (wr_ptr !== 11'(target)) begin
      fail("target_missed", $sformatf("wr_ptr never reached 0x%03h", target));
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
      wait (reset_edge >= 0);
      while (edges < reset_edge + HOLD_EDGES) begin
        @(posedge clk);
      end
    end
    #(SETTLE + 100);
    checking = 1'b0;
    stop_edge = -1;

    points++;
    if (reasons.len() != 0) begin
      failed_points++;
    end
    $display("POINT capture source=%s target=0x%03h offset_ps=%0s pointer=0x%03h result=%s", source, target,
             source == "lost" ? "-" : $sformatf("%0d", offset), gray_to_binary(gray_before),
             reasons.len() == 0 ? "ok" : {"FAIL:", reasons});
  endtask

  initial begin
    int max_ps;
    int step_ps;
    if (!$value$plusargs("max_ps=%d", max_ps)) max_ps = 400;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 10;
    $display("RACE capture plan %0d points, offsets 0 to %0d ps in steps of %0d ps",
             2 * (2 * (max_ps / step_ps + 1) + 1), max_ps, step_ps);
    for (int t = 0; t < 2; t++) begin
      int target;
      target = t == 0 ? 'h1ff : 'h200;
      for (int offset = 0; offset <= max_ps; offset += step_ps) begin
        run_point("running", target, offset);
      end
      for (int offset = 0; offset <= max_ps; offset += step_ps) begin
        run_point("stopped", target, offset);
      end
      run_point("lost", target, 0);
    end
    $display("RACE capture %0d points, %0d failed", points, failed_points);
    if (failed_points == 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL");
    end
    $finish;
  end

endmodule
