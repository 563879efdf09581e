// Output stream unit in the ports of 2.2, so that revision 2.1's axis_tx, which has no test_mode, is proved
// against it inside the same frame
module axis_tx_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_rst_n,
  input  logic        test_mode,
  output logic        ob_rd_men,
  output logic        ob_rd_en,
  output logic [8:0]  ob_rd_addr,
  input  logic [31:0] ob_rd_data,
  input  logic [9:0]  ob_wr_ptr_gray,
  output logic [9:0]  ob_rd_ptr_gray,
  input  logic        ob_clr_req,
  output logic        ob_clr_ack,
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready,
  output logic        clk_toggle
);

  axis_tx u_axis_tx (.*);

endmodule
