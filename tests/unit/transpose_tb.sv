// Transpose unit testbench: read order, tag pairing and latency against generated slots
module tb;
  import rivulet_pkg::*;

  localparam string VECTORS = "transpose";
  localparam int WORDS = 128;
  localparam int CADENCE = 1;

  `include "slot_stream.svh"

  transpose dut (.*, .seg_tag(in_tag), .seg_tag_strobe(in_tag_strobe));

  // An empty slot reads out as zeros
  task automatic check_word();
    check_valid("word");
    check_data("word", slot_info[slot][24] ? expected[slot * WORDS + word] : 32'd0);
  endtask

  task automatic check_outside_slot();
    check(!out_valid, $sformatf("valid outside a slot at cycle %0d", cycle));
  endtask

endmodule
