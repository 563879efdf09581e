// Cycle stimulus from <VECTORS>_in.hex, checked slot by slot against <VECTORS>_expected.hex and the tag
// and valid flag of each slot in <VECTORS>_slots.hex. The including bench sets VECTORS, WORDS (per slot)
// and CADENCE (cycles per word), instantiates the unit as dut, and provides check_word for each cycle of
// a slot and check_outside_slot for the others.

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_SLOTS = 64;
  localparam int ERROR_LIMIT = 10;
  localparam bit CYCLE_IN_ERRORS = 1'b0;

  `include "unit_bench.svh"

  logic in_start = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic in_tag_strobe = 1'b0;
  logic out_start;
  logic out_valid;
  logic [31:0] out_data;
  logic [TAG_W-1:0] out_tag;

  logic [63:0] stimulus [MAX_CYCLES];
  logic [31:0] expected [MAX_SLOTS * WORDS];
  logic [24:0] slot_info [MAX_SLOTS];
  int start_cycle [MAX_SLOTS];
  int slots;
  int cycles;

  int starts_in = 0;
  int slot = -1;
  int word = WORDS;
  int phase = 0;

  task automatic check_valid(input string word_name);
    check(out_valid == slot_info[slot][24],
          $sformatf("slot %0d %s %0d valid %0b", slot, word_name, word, out_valid));
  endtask

  task automatic check_data(input string word_name, input logic [31:0] want);
    check(out_data == want,
          $sformatf("slot %0d %s %0d data %08x, expected %08x", slot, word_name, word, out_data, want));
  endtask

  initial begin
    if (!$value$plusargs("slots=%d", slots)) slots = 15;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2327;
    $readmemh({VECTORS, "_in.hex"}, stimulus);
    $readmemh({VECTORS, "_expected.hex"}, expected);
    $readmemh({VECTORS, "_slots.hex"}, slot_info);

    release_resets(3, 2, 3);

    for (cycle = 0; cycle < cycles; cycle++) begin
      {in_tag_strobe, in_start, in_valid, in_tag, in_data} = stimulus[cycle][58:0];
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
        check_word();
        check(out_tag == slot_info[slot][23:0], $sformatf("slot %0d tag moved", slot));
        phase = (phase + 1) % CADENCE;
        if (phase == 0) begin
          word++;
        end
      end else begin
        check_outside_slot();
      end
    end

    check(slot + 1 == slots, $sformatf("%0d slots out, expected %0d", slot + 1, slots));
    finish_bench();
  end
