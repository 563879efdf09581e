module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic test_enable,
  output logic gclk
);

  // The gate also opens while its registers are in reset, so that they take their reset value on a clock
  // edge as well as asynchronously; a register behind a closed gate would otherwise keep its power-up value
  // in a two-state simulation that starts with the reset already low
  logic open;

  assign open = enable | ~reset_n;

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(open),
    .SCE(test_enable),
    .GCLK(gclk)
  );

endmodule
