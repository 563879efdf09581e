// Slots at one beat every 4 cycles from <VECTORS>_in.hex, each output beat checked against
// <VECTORS>_expected.hex. The including bench sets VECTORS, declares its result port, instantiates the
// unit as dut and compares the result in check_result.

  localparam int SLOTS = 40;
  localparam int BEATS = 32;
  localparam int WORDS = SLOTS * BEATS;
  localparam int DRAIN_SLOTS = 2;
  localparam int CHECKED = WORDS;
  localparam int ERROR_LIMIT = 20;
  localparam bit CYCLE_IN_ERRORS = 1'b1;

  `include "unit_bench.svh"

  logic in_start = 1'b0;
  logic in_beat = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic out_start;
  logic out_beat;
  logic out_valid;
  logic [TAG_W-1:0] out_tag;

  logic [56:0] stimulus [WORDS];
  logic [56:0] expected [WORDS];

  int beats_seen = 0;
  int starts_seen = 0;
  int last_beat_cycle = -1;
  int input_start_cycle [SLOTS + DRAIN_SLOTS];
  int input_starts = 0;
  logic [TAG_W-1:0] previous_tag = '0;
  bit done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic string beat_label();
    return $sformatf("slot %0d beat %0d", beats_seen / BEATS, beats_seen % BEATS);
  endfunction

  // Stimulus on the falling edge, a beat every 4 cycles, data random between beats
  initial begin
    $readmemh({VECTORS, "_in.hex"}, stimulus);
    $readmemh({VECTORS, "_expected.hex"}, expected);
    release_resets(4, 3, 9);
    for (int word = 0; word < WORDS + DRAIN_SLOTS * BEATS; word++) begin
      logic [56:0] entry;
      entry = (word < WORDS) ? stimulus[word] : '0;
      for (int phase = 0; phase < 4; phase++) begin
        @(negedge clk);
        in_beat = (phase == 0);
        in_start = (phase == 0) && (word % BEATS == 0);
        in_data = (phase == 0) ? entry[31:0] : $urandom;
        if (in_start) begin
          in_tag = entry[55:32];
          in_valid = entry[56];
          input_start_cycle[input_starts] = cycle;
          input_starts++;
        end
      end
    end
    @(negedge clk);
    in_beat = 1'b0;
    in_start = 1'b0;
    repeat (200) @(negedge clk);
    check(beats_seen >= CHECKED, $sformatf("only %0d output beats", beats_seen));
    finish_bench();
  end

  // Checks on the settled outputs
  always @(negedge clk) begin
    if (!rst_n) begin
      check(!out_start && !out_beat && !out_valid, "strobes during reset");
    end
    if (out_valid) begin
      check(out_beat, "out_valid without out_beat");
    end
    if (out_start) begin
      check(out_beat, "out_start without out_beat");
      check(beats_seen % BEATS == 0, $sformatf("out_start at output beat %0d", beats_seen));
      if (starts_seen < input_starts) begin
        check(cycle - input_start_cycle[starts_seen] == dut.LATENCY,
              $sformatf("slot %0d latency %0d, expected %0d", starts_seen,
                        cycle - input_start_cycle[starts_seen], dut.LATENCY));
      end
      starts_seen++;
    end else if (beats_seen > 0 && !done) begin
      check(out_tag == previous_tag, "out_tag changed without out_start");
    end
    previous_tag = out_tag;
    if (out_beat && !done) begin
      logic [56:0] want;
      want = expected[beats_seen];
      if (last_beat_cycle >= 0) begin
        check(cycle - last_beat_cycle == 4, "output beats not 4 cycles apart");
      end
      last_beat_cycle = cycle;
      check_result(want);
      check(out_valid == want[56],
            $sformatf("%s: valid %0b, expected %0b", beat_label(), out_valid, want[56]));
      check(out_tag == want[55:32],
            $sformatf("%s: tag %06h, expected %06h", beat_label(), out_tag, want[55:32]));
      beats_seen++;
      if (beats_seen == CHECKED) begin
        done = 1'b1;
      end
    end
  end
