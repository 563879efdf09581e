// Inverse 32-point pass, radix-2 decimation in time on the bit-reversed beat stream. Each span
// (1, 2, 4, 8, 16) is a single-path delay feedback stage whose delay line shifts once per beat,
// so the output comes out in natural order. A beat arrives every 4 cycles, so the four twiddled
// stages share one pipelined complex multiplier, each stage in its own cycle of the four. The
// first element of every pair also goes through it with m = 0, which passes it through exactly.
module ifft32
  import rivulet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_n,
  input  logic             test_mode,
  input  logic             in_start,
  input  logic             in_beat,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_start,
  output logic             out_beat,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic [TAG_W-1:0] out_tag
);

  // Input start to output start: 31 beats of delay lines plus 14 cycles of pipeline
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 138;
  /* verilator lint_on UNUSEDPARAM */

  // Cycles after the input beat at which each span's delay line shifts
  localparam int SPAN1_CYCLE = 1;
  localparam int SPAN2_CYCLE = 4;
  localparam int SPAN4_CYCLE = 7;
  localparam int SPAN8_CYCLE = 10;
  localparam int SPAN16_CYCLE = 13;

  // Inverse twiddle W32^(-m) as {cos, sin}, rounded to 14 fraction bits
  function automatic logic [31:0] twiddle_coef(input logic [3:0] m);
    case (m)
      4'd0:  twiddle_coef = {16'sd16384, 16'sd0};
      4'd1:  twiddle_coef = {16'sd16069, 16'sd3196};
      4'd2:  twiddle_coef = {16'sd15137, 16'sd6270};
      4'd3:  twiddle_coef = {16'sd13623, 16'sd9102};
      4'd4:  twiddle_coef = {16'sd11585, 16'sd11585};
      4'd5:  twiddle_coef = {16'sd9102, 16'sd13623};
      4'd6:  twiddle_coef = {16'sd6270, 16'sd15137};
      4'd7:  twiddle_coef = {16'sd3196, 16'sd16069};
      4'd8:  twiddle_coef = {16'sd0, 16'sd16384};
      4'd9:  twiddle_coef = {-16'sd3196, 16'sd16069};
      4'd10: twiddle_coef = {-16'sd6270, 16'sd15137};
      4'd11: twiddle_coef = {-16'sd9102, 16'sd13623};
      4'd12: twiddle_coef = {-16'sd11585, 16'sd11585};
      4'd13: twiddle_coef = {-16'sd13623, 16'sd9102};
      4'd14: twiddle_coef = {-16'sd15137, 16'sd6270};
      default: twiddle_coef = {-16'sd16069, 16'sd3196};
    endcase
  endfunction

  // Twiddle index of the element at position p in the span 2^e stage, 0 for the first of a pair
  function automatic logic [3:0] twiddle_index(input logic [4:0] p, input int e);
    logic [3:0] r;
    r = 4'(p & 5'((1 << e) - 1));
    if (p[e]) begin
      twiddle_index = 4'(r << (4 - e));
    end else begin
      twiddle_index = 4'd0;
    end
  endfunction

  // (a + t) >>> 1 and (a - t) >>> 1 on both halves of {im, re}
  function automatic logic [31:0] half_sum(input logic [31:0] a, input logic [31:0] t);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'((17'(signed'(a[15:0])) + 17'(signed'(t[15:0]))) >>> 1);
    im = 16'((17'(signed'(a[31:16])) + 17'(signed'(t[31:16]))) >>> 1);
    half_sum = {im, re};
  endfunction

  function automatic logic [31:0] half_diff(input logic [31:0] a, input logic [31:0] t);
    logic [15:0] re;
    logic [15:0] im;
    re = 16'((17'(signed'(a[15:0])) - 17'(signed'(t[15:0]))) >>> 1);
    im = 16'((17'(signed'(a[31:16])) - 17'(signed'(t[31:16]))) >>> 1);
    half_diff = {im, re};
  endfunction

  logic reset_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(reset_n)
  );

  // Beat strobe delays
  logic [SPAN16_CYCLE:1] beat_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_delay <= '0;
    end else begin
      beat_delay <= {beat_delay[SPAN16_CYCLE-1:1], in_beat};
    end
  end

  // Input register and beat position
  logic        clk_input;
  logic [31:0] input_word;
  logic [4:0]  position;
  logic [4:0]  next_position;
  logic        started;

  assign next_position = in_start ? 5'd0 : position + 5'd1;

  clock_gate u_gate_input (
    .clk(clk),
    .enable(in_beat),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_input)
  );

  always_ff @(posedge clk_input or negedge reset_n) begin
    if (!reset_n) begin
      input_word <= '0;
      position <= '0;
      started <= 1'b0;
    end else begin
      input_word <= in_data;
      position <= next_position;
      started <= started | in_start;
    end
  end

  // Slot tag and valid, taken at the last input beat of the slot
  logic                 clk_slot_in;
  logic                 last_input_beat;
  logic [TAG_W-1:0]     tag_mid;
  logic                 valid_mid;

  assign last_input_beat = in_beat & (in_start | started) & (next_position == 5'd31);

  clock_gate u_gate_slot_in (
    .clk(clk),
    .enable(last_input_beat),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_slot_in)
  );

  always_ff @(posedge clk_slot_in or negedge reset_n) begin
    if (!reset_n) begin
      tag_mid <= '0;
      valid_mid <= 1'b0;
    end else begin
      tag_mid <= in_tag;
      valid_mid <= in_valid;
    end
  end

  // Shared multiplier stages
  logic signed [15:0] mult_re;
  logic signed [15:0] mult_im;
  logic signed [15:0] coef_cos;
  logic signed [15:0] coef_sin;
  logic               mult_second;
  logic signed [30:0] prod_re_cos;
  logic signed [30:0] prod_im_sin;
  logic signed [30:0] prod_re_sin;
  logic signed [30:0] prod_im_cos;
  logic               prod_second;
  logic [31:0]        twiddled;
  logic               twiddled_second;

  // Span 1
  logic        clk_span1;
  logic [31:0] delay1;
  logic [31:0] span1_out;
  logic [31:0] span1_push;

  always_comb begin
    if (position[0]) begin
      span1_out = half_sum(delay1, input_word);
      span1_push = half_diff(delay1, input_word);
    end else begin
      span1_out = delay1;
      span1_push = input_word;
    end
  end

  clock_gate u_gate_span1 (
    .clk(clk),
    .enable(beat_delay[SPAN1_CYCLE]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_span1)
  );

  always_ff @(posedge clk_span1 or negedge reset_n) begin
    if (!reset_n) begin
      delay1 <= '0;
    end else begin
      delay1 <= span1_push;
    end
  end

  // Span 2, 4, 8 and 16 butterflies on the multiplier output
  logic        clk_span2;
  logic        clk_span4;
  logic        clk_span8;
  logic        clk_span16;
  logic [1:0][31:0]  delay2;
  logic [3:0][31:0]  delay4;
  logic [7:0][31:0]  delay8;
  logic [15:0][31:0] delay16;
  logic [31:0] span2_out;
  logic [31:0] span4_out;
  logic [31:0] span8_out;
  logic [31:0] span16_out;
  logic [31:0] span2_push;
  logic [31:0] span4_push;
  logic [31:0] span8_push;
  logic [31:0] span16_push;

  always_comb begin
    if (twiddled_second) begin
      span2_out = half_sum(delay2[1], twiddled);
      span2_push = half_diff(delay2[1], twiddled);
      span4_out = half_sum(delay4[3], twiddled);
      span4_push = half_diff(delay4[3], twiddled);
      span8_out = half_sum(delay8[7], twiddled);
      span8_push = half_diff(delay8[7], twiddled);
      span16_out = half_sum(delay16[15], twiddled);
      span16_push = half_diff(delay16[15], twiddled);
    end else begin
      span2_out = delay2[1];
      span2_push = twiddled;
      span4_out = delay4[3];
      span4_push = twiddled;
      span8_out = delay8[7];
      span8_push = twiddled;
      span16_out = delay16[15];
      span16_push = twiddled;
    end
  end

  clock_gate u_gate_span2 (
    .clk(clk),
    .enable(beat_delay[SPAN2_CYCLE]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_span2)
  );

  clock_gate u_gate_span4 (
    .clk(clk),
    .enable(beat_delay[SPAN4_CYCLE]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_span4)
  );

  clock_gate u_gate_span8 (
    .clk(clk),
    .enable(beat_delay[SPAN8_CYCLE]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_span8)
  );

  clock_gate u_gate_span16 (
    .clk(clk),
    .enable(beat_delay[SPAN16_CYCLE]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_span16)
  );

  always_ff @(posedge clk_span2 or negedge reset_n) begin
    if (!reset_n) begin
      delay2 <= '0;
    end else begin
      delay2 <= {delay2[0], span2_push};
    end
  end

  always_ff @(posedge clk_span4 or negedge reset_n) begin
    if (!reset_n) begin
      delay4 <= '0;
    end else begin
      delay4 <= {delay4[2:0], span4_push};
    end
  end

  always_ff @(posedge clk_span8 or negedge reset_n) begin
    if (!reset_n) begin
      delay8 <= '0;
    end else begin
      delay8 <= {delay8[6:0], span8_push};
    end
  end

  always_ff @(posedge clk_span16 or negedge reset_n) begin
    if (!reset_n) begin
      delay16 <= '0;
      out_data <= '0;
    end else begin
      delay16 <= {delay16[14:0], span16_push};
      out_data <= span16_out;
    end
  end

  // Multiplier input select
  // The position register has moved on by one beat for every 4 cycles after the input beat, so
  // each stage's element position is the register minus a fixed offset.
  logic [31:0] mult_data;
  logic [4:0]  mult_position;
  logic [3:0]  mult_index;
  logic        mult_is_second;

  always_comb begin
    if (beat_delay[SPAN1_CYCLE]) begin
      mult_data = span1_out;
      mult_position = position - 5'd1;
      mult_index = twiddle_index(mult_position, 1);
      mult_is_second = mult_position[1];
    end else if (beat_delay[SPAN2_CYCLE]) begin
      mult_data = span2_out;
      mult_position = position - 5'd3;
      mult_index = twiddle_index(mult_position, 2);
      mult_is_second = mult_position[2];
    end else if (beat_delay[SPAN4_CYCLE]) begin
      mult_data = span4_out;
      mult_position = position - 5'd8;
      mult_index = twiddle_index(mult_position, 3);
      mult_is_second = mult_position[3];
    end else begin
      mult_data = span8_out;
      mult_position = position - 5'd17;
      mult_index = twiddle_index(mult_position, 4);
      mult_is_second = mult_position[4];
    end
  end

  // Complex multiply by the inverse twiddle, rounded and saturated
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign rounded_re = 18'((32'(prod_re_cos) - 32'(prod_im_sin) + 32'sd8192) >>> 14);
  assign rounded_im = 18'((32'(prod_re_sin) + 32'(prod_im_cos) + 32'sd8192) >>> 14);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mult_re <= '0;
      mult_im <= '0;
      coef_cos <= '0;
      coef_sin <= '0;
      mult_second <= 1'b0;
      prod_re_cos <= '0;
      prod_im_sin <= '0;
      prod_re_sin <= '0;
      prod_im_cos <= '0;
      prod_second <= 1'b0;
      twiddled <= '0;
      twiddled_second <= 1'b0;
    end else begin
      mult_re <= mult_data[15:0];
      mult_im <= mult_data[31:16];
      {coef_cos, coef_sin} <= twiddle_coef(mult_index);
      mult_second <= mult_is_second;
      prod_re_cos <= 31'(mult_re * coef_cos);
      prod_im_sin <= 31'(mult_im * coef_sin);
      prod_re_sin <= 31'(mult_re * coef_sin);
      prod_im_cos <= 31'(mult_im * coef_cos);
      prod_second <= mult_second;
      twiddled <= {saturate16(rounded_im), saturate16(rounded_re)};
      twiddled_second <= prod_second;
    end
  end

  // Output strobes, slot tag and valid
  logic [4:0]       out_position;
  logic             out_first;
  logic             out_running;
  logic             clk_slot_out;
  logic             slot_valid;

  assign out_position = position - 5'd2;
  assign out_first = beat_delay[SPAN16_CYCLE] & started & (out_position == 5'd0);

  clock_gate u_gate_slot_out (
    .clk(clk),
    .enable(out_first),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_slot_out)
  );

  always_ff @(posedge clk_slot_out or negedge reset_n) begin
    if (!reset_n) begin
      out_tag <= '0;
      slot_valid <= 1'b0;
      out_running <= 1'b0;
    end else begin
      out_tag <= tag_mid;
      slot_valid <= valid_mid;
      out_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_start <= 1'b0;
      out_beat <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_start <= out_first;
      out_beat <= beat_delay[SPAN16_CYCLE] & (out_running | out_first);
      out_valid <= (out_first & valid_mid) | (beat_delay[SPAN16_CYCLE] & out_running & slot_valid & ~out_first);
    end
  end

endmodule
