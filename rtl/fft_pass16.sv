// First FFT pass: a 16-point DFT on each of the eight columns of a slot, one sample a cycle.
// It is a radix-2^2 single-path delay feedback pipeline with butterfly spans 8, 4, 2 and 1,
// a -j rotation in the second and fourth stages and a W16 multiply between the second and third.
// Each butterfly halves its result, so the pass computes DFT/16 and delivers a column in
// bit-reversed bin order (position q holds bin bitrev4(q)). The valid bit travels with the data
// through the butterflies, so an output is valid only when all 16 inputs of its column were.
module fft_pass16 (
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

  localparam int MULT_STAGES = 3;

  // Stage input offsets from the input register, in cycles
  localparam int OFFSET_B = 9;
  localparam int OFFSET_T = OFFSET_B + 5;
  localparam int OFFSET_C = OFFSET_T + MULT_STAGES;
  localparam int OFFSET_D = OFFSET_C + 3;
  localparam int OFFSET_OUT = OFFSET_D + 2;
  localparam int LATENCY = OFFSET_OUT + 1;

  logic reset_n;

  reset_retime u_reset_retime (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(reset_n)
  );

  // Input register and beat count
  logic [32:0] input_q;
  logic [6:0]  beat;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_q <= '0;
      beat <= '0;
    end else begin
      input_q <= {in_valid, in_data};
      if (in_start) begin
        beat <= '0;
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  // Output start
  // The output register runs LATENCY - 1 cycles behind the input register, so beat 0 leaves
  // one cycle after the count reaches LATENCY - 2. A start stays pending until then, which
  // works because LATENCY is shorter than a slot.
  logic start_pending;
  logic start_due;

  assign start_due = start_pending && (beat == 7'(LATENCY - 2));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      out_start <= 1'b0;
    end else begin
      if (in_start) begin
        start_pending <= 1'b1;
      end else if (start_due) begin
        start_pending <= 1'b0;
      end
      out_start <= start_due;
    end
  end

  // Element index at each stage input
  logic [3:0] position [4];

  assign position[0] = beat[3:0];
  assign position[1] = beat[3:0] - 4'(OFFSET_B);
  assign position[2] = beat[3:0] - 4'(OFFSET_C);
  assign position[3] = beat[3:0] - 4'(OFFSET_D);

  logic [3:0] twiddle_position;

  assign twiddle_position = beat[3:0] - 4'(OFFSET_T);

  // Butterfly stages
  // Words are {valid, im, re}. Stage 2 takes the W16 multiply output, the others the stage before.
  logic [32:0] stage_in [4];
  logic [32:0] stage_out [4];
  logic [32:0] twiddle_out;

  assign stage_in[0] = input_q;
  assign stage_in[1] = stage_out[0];
  assign stage_in[2] = twiddle_out;
  assign stage_in[3] = stage_out[2];

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    localparam int DEPTH = 8 >> stage;

    logic [DEPTH-1:0][32:0] delay_line;
    logic [32:0]            feedback;
    logic                   second_half;
    logic                   rotate;
    logic signed [16:0]     a_re;
    logic signed [16:0]     a_im;
    logic signed [16:0]     b_re;
    logic signed [16:0]     b_im;
    // The halved results drop bit 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0]     sum_re;
    logic signed [16:0]     sum_im;
    logic signed [16:0]     diff_re;
    logic signed [16:0]     diff_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   pair_valid;
    logic [32:0]            delay_in;
    logic [32:0]            result;

    assign feedback = delay_line[DEPTH-1];
    assign second_half = position[stage][3 - stage];

    if (stage == 1) begin : g_rotate_b
      assign rotate = position[stage][3];
    end else if (stage == 3) begin : g_rotate_d
      assign rotate = position[stage][1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end

    // Operands, b turned by -j where needed
    assign a_re = 17'(signed'(feedback[15:0]));
    assign a_im = 17'(signed'(feedback[31:16]));
    assign b_re = rotate ? 17'(signed'(stage_in[stage][31:16])) : 17'(signed'(stage_in[stage][15:0]));
    assign b_im = rotate ? -17'(signed'(stage_in[stage][15:0])) : 17'(signed'(stage_in[stage][31:16]));

    assign sum_re = a_re + b_re;
    assign sum_im = a_im + b_im;
    assign diff_re = a_re - b_re;
    assign diff_im = a_im - b_im;
    assign pair_valid = feedback[32] & stage_in[stage][32];

    // First half fills the line, second half sends sums on and feeds differences back
    always_comb begin
      if (second_half) begin
        result = {pair_valid, sum_im[16:1], sum_re[16:1]};
        delay_in = {pair_valid, diff_im[16:1], diff_re[16:1]};
      end else begin
        result = feedback;
        delay_in = stage_in[stage];
      end
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        delay_line <= '0;
        stage_out[stage] <= '0;
      end else begin
        delay_line[0] <= delay_in;
        for (int k = 1; k < DEPTH; k++) begin
          delay_line[k] <= delay_line[k-1];
        end
        stage_out[stage] <= result;
      end
    end
  end

  // W16 coefficients as {cos, cos - sin, cos + sin}
  // Index n1 + 4r is multiplied by W16^(n1 * bitrev2(r)).
  function automatic logic [47:0] w16_coefficient(input logic [3:0] index);
    logic [47:0] coefficient;
    case (index)
      4'd5:    coefficient = {16'sd11585, 16'sd0, 16'sd23170};
      4'd6:    coefficient = {16'sd0, -16'sd16384, 16'sd16384};
      4'd7:    coefficient = {-16'sd11585, -16'sd23170, 16'sd0};
      4'd9:    coefficient = {16'sd15137, 16'sd8867, 16'sd21407};
      4'd10:   coefficient = {16'sd11585, 16'sd0, 16'sd23170};
      4'd11:   coefficient = {16'sd6270, -16'sd8867, 16'sd21407};
      4'd13:   coefficient = {16'sd6270, -16'sd8867, 16'sd21407};
      4'd14:   coefficient = {-16'sd11585, -16'sd23170, 16'sd0};
      4'd15:   coefficient = {-16'sd15137, -16'sd8867, -16'sd21407};
      default: coefficient = {16'sd16384, 16'sd16384, 16'sd16384};
    endcase
    return coefficient;
  endfunction

  // W16 multiply
  logic [47:0] coefficient;

  assign coefficient = w16_coefficient(twiddle_position);

  complex_multiply u_w16_multiply (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(stage_out[1][32]),
    .in_data(stage_out[1][31:0]),
    .in_cos(coefficient[47:32]),
    .in_difference(coefficient[31:16]),
    .in_sum(coefficient[15:0]),
    .out_valid(twiddle_out[32]),
    .out_data(twiddle_out[31:0])
  );

  assign out_valid = stage_out[3][32];
  assign out_data = stage_out[3][31:0];

endmodule
