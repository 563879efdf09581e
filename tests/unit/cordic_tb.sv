// Unit testbench of the CORDIC against the reference model's vectors
`timescale 1ns / 1ps

module tb;
  import rivulet_pkg::*;

  localparam string VECTORS = "cordic";

  logic [15:0] out_angle;

  `include "beat_stream.svh"

  cordic dut (.*);

  task automatic check_result(input logic [56:0] want);
    check(out_angle == want[15:0],
          $sformatf("%s: angle %04h, expected %04h", beat_label(), out_angle, want[15:0]));
  endtask

endmodule
