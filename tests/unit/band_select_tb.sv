// Band select testbench: model band beats, beat cadence, tag and latency for every slot
module tb;
  import rivulet_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_SLOTS = 64;
  localparam int WORDS = 32;
  localparam int CADENCE = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic por_n = 1'b0;
  logic test_mode = 1'b0;
  logic in_start = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic unused_strobe;
  logic out_start;
  logic out_beat;
  logic out_valid;
  logic [31:0] out_data;
  logic [TAG_W-1:0] out_tag;

  always #4.1665 clk = ~clk;

  band_select dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .test_mode(test_mode),
    .in_start(in_start),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_start(out_start),
    .out_beat(out_beat),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_tag(out_tag)
  );

  logic [63:0] stimulus [MAX_CYCLES];
  logic [31:0] expected [MAX_SLOTS * WORDS];
  logic [24:0] slot_info [MAX_SLOTS];
  int start_cycle [MAX_SLOTS];
  int slots;
  int cycles;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $error("%s", what);
      end
    end
  endtask

  int cycle = 0;
  int starts_in = 0;
  int slot = -1;
  int word = WORDS;
  int phase = 0;

  initial begin
    if (!$value$plusargs("slots=%d", slots)) slots = 15;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2327;
    $readmemh("band_in.hex", stimulus);
    $readmemh("band_expected.hex", expected);
    $readmemh("band_slots.hex", slot_info);

    repeat (3) @(negedge clk);
    por_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (cycle = 0; cycle < cycles; cycle++) begin
      {unused_strobe, in_start, in_valid, in_tag, in_data} = stimulus[cycle][58:0];
      if (in_start) begin
        start_cycle[starts_in] = cycle;
        starts_in++;
      end
      @(negedge clk);

      // Outputs seen here are those of the next cycle
      if (out_start) begin
        slot++;
        word = 0;
        phase = 0;
        check(slot < slots, $sformatf("extra slot at cycle %0d", cycle));
        if (slot < slots) begin
          check(cycle + 1 == start_cycle[slot] + dut.LATENCY,
                $sformatf("slot %0d starts at cycle %0d, expected %0d", slot, cycle + 1,
                          start_cycle[slot] + dut.LATENCY));
          check(out_tag == slot_info[slot][23:0],
                $sformatf("slot %0d tag %06x, expected %06x", slot, out_tag, slot_info[slot][23:0]));
        end
      end
      if (word < WORDS && slot < slots) begin
        check(out_beat == (phase == 0), $sformatf("slot %0d beat strobe at phase %0d", slot, phase));
        check(out_start == (phase == 0 && word == 0), $sformatf("slot %0d start strobe", slot));
        if (phase == 0) begin
          check(out_valid == slot_info[slot][24],
                $sformatf("slot %0d beat %0d valid %0b", slot, word, out_valid));
          if (slot_info[slot][24]) begin
            check(out_data == expected[slot * WORDS + word],
                  $sformatf("slot %0d beat %0d data %08x, expected %08x", slot, word, out_data,
                            expected[slot * WORDS + word]));
          end
        end else begin
          check(!out_valid, $sformatf("slot %0d valid between beats", slot));
        end
        check(out_tag == slot_info[slot][23:0], $sformatf("slot %0d tag moved", slot));
        phase = (phase + 1) % CADENCE;
        if (phase == 0) begin
          word++;
        end
      end else begin
        check(!out_beat && !out_valid, $sformatf("beat outside a slot at cycle %0d", cycle));
      end
    end

    check(slot + 1 == slots, $sformatf("%0d slots out, expected %0d", slot + 1, slots));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
