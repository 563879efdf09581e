// 8-point pass testbench: model spectra, tag and latency for every slot
module tb;
  import rivulet_pkg::*;

  localparam string VECTORS = "pass8";
  localparam int WORDS = 128;
  localparam int CADENCE = 1;

  `include "slot_stream.svh"

  fft_pass8 dut (.*);

  task automatic check_word();
    check_valid("word");
    check_data("word", expected[slot * WORDS + word]);
  endtask

  task automatic check_outside_slot();
    check(!out_valid, $sformatf("valid outside a slot at cycle %0d", cycle));
  endtask

endmodule
