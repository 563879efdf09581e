// Unit testbench of the 16-point pass against the reference model's vectors
`timescale 1ns / 1ps

module tb;

  localparam int LATENCY = 23;
  localparam string VECTORS = "fft_pass16";

  `include "latency_stream.svh"

  fft_pass16 dut (.*);

endmodule
