// Band select testbench: model band beats, beat cadence, tag and latency for every slot
module tb;
  import rivulet_pkg::*;

  localparam string VECTORS = "band";
  localparam int WORDS = 32;
  localparam int CADENCE = 4;

  logic out_beat;

  `include "slot_stream.svh"

  band_select dut (.*);

  task automatic check_word();
    check(out_beat == (phase == 0), $sformatf("slot %0d beat strobe at phase %0d", slot, phase));
    check(out_start == (phase == 0 && word == 0), $sformatf("slot %0d start strobe", slot));
    if (phase == 0) begin
      check_valid("beat");
      if (slot_info[slot][24]) begin
        check_data("beat", expected[slot * WORDS + word]);
      end
    end else begin
      check(!out_valid, $sformatf("slot %0d valid between beats", slot));
    end
  endtask

  task automatic check_outside_slot();
    check(!out_beat && !out_valid, $sformatf("beat outside a slot at cycle %0d", cycle));
  endtask

endmodule
