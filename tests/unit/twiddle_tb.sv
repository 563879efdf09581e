// Unit testbench of the twiddle against the reference model's vectors
`timescale 1ns / 1ps

module tb;

  localparam int LATENCY = 4;
  localparam string VECTORS = "twiddle";

  `include "latency_stream.svh"

  twiddle dut (.*);

endmodule
