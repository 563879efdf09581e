// Unit testbench of the inverse pass against the reference model's vectors
`timescale 1ns / 1ps

module tb;
  import rivulet_pkg::*;

  localparam string VECTORS = "ifft32";

  logic [31:0] out_data;

  `include "beat_stream.svh"

  ifft32 dut (.*);

  task automatic check_result(input logic [56:0] want);
    check(out_data == want[31:0],
          $sformatf("%s: data %08h, expected %08h", beat_label(), out_data, want[31:0]));
  endtask

endmodule
