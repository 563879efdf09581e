module reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic release_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  reset_mux u_test_mux (
    .rst_func_n(release_q),
    .rst_test_n(test_rst_n),
    .select(test_mode),
    .rst_n(rst_n)
  );

endmodule
