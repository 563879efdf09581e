// Twiddle between the FFT passes: beat n2 * 16 + q of a slot is multiplied by W128^(n2 * k1),
// with k1 = bitrev4(q), rounded and saturated to 16 bits. The exponent and the coefficient are
// found one stage ahead of the multiply, and the coefficient comes from a quarter-wave cosine
// table through the quadrant symmetries, which gives exactly the rounded values of the full circle.
module twiddle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        in_start,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_start,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int LATENCY = 4;

  logic reset_n;

  reset_retime u_reset_retime (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(reset_n)
  );

  // Quarter-wave cosine, floor(16384 * cos(2 * pi * r / 128) + 0.5)
  function automatic logic [14:0] quarter_cos(input logic [5:0] r);
    logic [14:0] value;
    case (r)
      6'd0:    value = 15'd16384;
      6'd1:    value = 15'd16364;
      6'd2:    value = 15'd16305;
      6'd3:    value = 15'd16207;
      6'd4:    value = 15'd16069;
      6'd5:    value = 15'd15893;
      6'd6:    value = 15'd15679;
      6'd7:    value = 15'd15426;
      6'd8:    value = 15'd15137;
      6'd9:    value = 15'd14811;
      6'd10:   value = 15'd14449;
      6'd11:   value = 15'd14053;
      6'd12:   value = 15'd13623;
      6'd13:   value = 15'd13160;
      6'd14:   value = 15'd12665;
      6'd15:   value = 15'd12140;
      6'd16:   value = 15'd11585;
      6'd17:   value = 15'd11003;
      6'd18:   value = 15'd10394;
      6'd19:   value = 15'd9760;
      6'd20:   value = 15'd9102;
      6'd21:   value = 15'd8423;
      6'd22:   value = 15'd7723;
      6'd23:   value = 15'd7005;
      6'd24:   value = 15'd6270;
      6'd25:   value = 15'd5520;
      6'd26:   value = 15'd4756;
      6'd27:   value = 15'd3981;
      6'd28:   value = 15'd3196;
      6'd29:   value = 15'd2404;
      6'd30:   value = 15'd1606;
      6'd31:   value = 15'd804;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  // Beat index and exponent
  logic [6:0] next_beat;
  logic [6:0] beat;
  logic [3:0] bin;
  logic [6:0] exponent;

  assign beat = in_start ? 7'd0 : next_beat;
  assign bin = {beat[0], beat[1], beat[2], beat[3]};
  assign exponent = {4'b0000, beat[6:4]} * {3'b000, bin};

  logic [32:0] input_q;
  logic [6:0]  exponent_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_beat <= '0;
      input_q <= '0;
      exponent_q <= '0;
    end else begin
      next_beat <= beat + 7'd1;
      input_q <= {in_valid, in_data};
      exponent_q <= exponent;
    end
  end

  // Coefficient by quadrant, as {cos, cos - sin, cos + sin}
  logic [4:0]         angle;
  logic signed [15:0] near;
  logic signed [15:0] far;
  logic signed [15:0] near_plus_far;
  logic signed [15:0] near_minus_far;
  logic signed [15:0] coefficient_cos;
  logic signed [15:0] coefficient_difference;
  logic signed [15:0] coefficient_sum;

  assign angle = exponent_q[4:0];
  assign near = signed'({1'b0, quarter_cos({1'b0, angle})});
  assign far = signed'({1'b0, quarter_cos(6'd32 - {1'b0, angle})});
  assign near_plus_far = near + far;
  assign near_minus_far = near - far;

  always_comb begin
    case (exponent_q[6:5])
      2'd0: begin
        coefficient_cos = near;
        coefficient_difference = near_minus_far;
        coefficient_sum = near_plus_far;
      end
      2'd1: begin
        coefficient_cos = -far;
        coefficient_difference = -near_plus_far;
        coefficient_sum = near_minus_far;
      end
      2'd2: begin
        coefficient_cos = -near;
        coefficient_difference = -near_minus_far;
        coefficient_sum = -near_plus_far;
      end
      default: begin
        coefficient_cos = far;
        coefficient_difference = near_plus_far;
        coefficient_sum = -near_minus_far;
      end
    endcase
  end

  complex_multiply u_multiply (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(input_q[32]),
    .in_data(input_q[31:0]),
    .in_cos(coefficient_cos),
    .in_difference(coefficient_difference),
    .in_sum(coefficient_sum),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // Slot start
  logic [LATENCY-1:0] start_line;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[LATENCY-2:0], in_start};
    end
  end

  assign out_start = start_line[LATENCY-1];

endmodule
