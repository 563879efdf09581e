module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select,
  output logic rst_n
);

  // Kit cell, so that synthesis keeps the mux at this point of the reset tree
  sg13g2_mux2_2 u_mux (
    .A0(rst_func_n),
    .A1(rst_test_n),
    .S(select),
    .X(rst_n)
  );

endmodule
