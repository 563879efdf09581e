// Pipelined complex multiply by a 1.14 coefficient, rounded at bit 14 and saturated to 16 bits.
// We take three exact products, t = c(re + im), re' = t - im(c - s), im' = t - re(c + s), which
// match the four-product form bit for bit. The coefficient comes in as {c, c - s, c + s} in the
// same cycle as its operand, and the result leaves three cycles later with its valid bit.
module complex_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [15:0] in_cos,
  input  logic [15:0] in_difference,
  input  logic [15:0] in_sum,
  output logic        out_valid,
  output logic [31:0] out_data
);

  import rivulet_pkg::*;

  // Operands
  logic signed [15:0] input_re;
  logic signed [15:0] input_im;
  logic signed [16:0] re_plus_im_q;
  logic signed [15:0] re_q;
  logic signed [15:0] im_q;
  logic               operand_valid_q;
  logic signed [15:0] cos_q;
  logic signed [15:0] difference_q;
  logic signed [15:0] sum_q;

  assign input_re = signed'(in_data[15:0]);
  assign input_im = signed'(in_data[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_plus_im_q <= '0;
      re_q <= '0;
      im_q <= '0;
      operand_valid_q <= 1'b0;
      cos_q <= '0;
      difference_q <= '0;
      sum_q <= '0;
    end else begin
      re_plus_im_q <= 17'(input_re) + 17'(input_im);
      re_q <= input_re;
      im_q <= input_im;
      operand_valid_q <= in_valid;
      cos_q <= signed'(in_cos);
      difference_q <= signed'(in_difference);
      sum_q <= signed'(in_sum);
    end
  end

  // Products
  logic signed [31:0] common_q;
  logic signed [31:0] im_difference_q;
  logic signed [31:0] re_sum_q;
  logic               product_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      common_q <= '0;
      im_difference_q <= '0;
      re_sum_q <= '0;
      product_valid_q <= 1'b0;
    end else begin
      common_q <= 32'(re_plus_im_q * cos_q);
      im_difference_q <= 32'(im_q * difference_q);
      re_sum_q <= 32'(re_q * sum_q);
      product_valid_q <= operand_valid_q;
    end
  end

  // Rounding and saturation
  // Bits below the rounding point are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] rounded_re;
  logic signed [31:0] rounded_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rounded_re = common_q - im_difference_q + 32'sd8192;
  assign rounded_im = common_q - re_sum_q + 32'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= product_valid_q;
      out_data <= {saturate16(rounded_im[31:14]), saturate16(rounded_re[31:14])};
    end
  end

endmodule
