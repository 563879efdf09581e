// 8-point pass of the 128-point FFT, one sample per cycle.
// Every group of eight words from the transpose is transformed by three single-path delay
// feedback butterfly stages (spans 4, 2 and 1) with the W8 twiddle after the first and -j folded
// into the last, so output position q of a group holds bin k2 = bitrev3(q).
module fft_pass8
  import rivulet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_n,
  input  logic             test_mode,
  input  logic             in_start,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_start,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LATENCY = 14;

  // Operands are 16-bit values or their -j image, so 17 bits hold the sum and the difference
  function automatic logic [15:0] half_sum(input logic signed [16:0] a, input logic signed [16:0] b);
    half_sum = 16'((a + b) >>> 1);
  endfunction

  function automatic logic [15:0] half_diff(input logic signed [16:0] a, input logic signed [16:0] b);
    half_diff = 16'((a - b) >>> 1);
  endfunction

  logic rst_core_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Input register and group position
  logic [2:0]  in_position;
  logic [2:0]  next_position;
  logic [31:0] x_data;
  logic [2:0]  x_position;

  assign next_position = in_start ? 3'd0 : in_position;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_position <= '0;
      x_data <= '0;
      x_position <= '0;
    end else begin
      in_position <= next_position + 3'd1;
      x_data <= in_data;
      x_position <= next_position;
    end
  end

  // Stage A, span 4
  logic [31:0] delay_a [4];
  logic [31:0] a_data;
  logic [2:0]  a_position;
  logic [31:0] a_top;
  logic [31:0] a_sum;
  logic [31:0] a_diff;

  assign a_top = delay_a[3];
  assign a_sum = {half_sum(17'($signed(a_top[31:16])), 17'($signed(x_data[31:16]))),
                  half_sum(17'($signed(a_top[15:0])), 17'($signed(x_data[15:0])))};
  assign a_diff = {half_diff(17'($signed(a_top[31:16])), 17'($signed(x_data[31:16]))),
                   half_diff(17'($signed(a_top[15:0])), 17'($signed(x_data[15:0])))};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < 4; i++) begin
        delay_a[i] <= '0;
      end
      a_data <= '0;
      a_position <= '0;
    end else begin
      for (int i = 1; i < 4; i++) begin
        delay_a[i] <= delay_a[i-1];
      end
      if (x_position[2]) begin
        delay_a[0] <= a_diff;
        a_data <= a_sum;
      end else begin
        delay_a[0] <= x_data;
        a_data <= a_top;
      end
      a_position <= x_position + 3'd4;
    end
  end

  // W8 twiddle on positions 4..7
  // Positions 5 and 7 multiply both parts by the same constant, so we pre-add the operands
  // (with the signs of W8^1 or W8^3) and need one constant multiplier per part.
  localparam logic [1:0] TW_PASS = 2'd0;
  localparam logic [1:0] TW_SWAP = 2'd1;
  localparam logic [1:0] TW_MULT = 2'd2;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [17:0] a_re_wide;
  logic signed [17:0] a_im_wide;

  assign a_re = a_data[15:0];
  assign a_im = a_data[31:16];
  assign a_re_wide = 18'(a_re);
  assign a_im_wide = 18'(a_im);

  logic [1:0]         t1_mode;
  logic signed [17:0] t1_mult_re;
  logic signed [17:0] t1_mult_im;
  logic [31:0]        t1_pass;
  logic [1:0]         t1_position;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t1_mode <= TW_PASS;
      t1_mult_re <= '0;
      t1_mult_im <= '0;
      t1_pass <= '0;
      t1_position <= '0;
    end else begin
      t1_position <= a_position[1:0];
      t1_pass <= a_data;
      t1_mode <= TW_PASS;
      if (a_position[2]) begin
        case (a_position[1:0])
          2'd1: begin
            t1_mode <= TW_MULT;
          end
          2'd2: begin
            t1_mode <= TW_SWAP;
            t1_pass <= {saturate16(-a_re_wide), a_im};
          end
          2'd3: begin
            t1_mode <= TW_MULT;
          end
          default: begin
            t1_mode <= TW_PASS;
          end
        endcase
      end
      if (a_position[0]) begin
        t1_mult_re <= a_position[1] ? (a_im_wide - a_re_wide) : (a_re_wide + a_im_wide);
        t1_mult_im <= a_position[1] ? (-a_re_wide - a_im_wide) : (a_im_wide - a_re_wide);
      end
    end
  end

  // Product by 11585 (cos pi/4 in 2.14) as two partial sums of shifted operands
  logic signed [33:0] t2_re_high;
  logic signed [33:0] t2_re_low;
  logic signed [33:0] t2_im_high;
  logic signed [33:0] t2_im_low;
  logic [1:0]         t2_mode;
  logic [31:0]        t2_pass;
  logic [1:0]         t2_position;
  logic signed [33:0] t1_re_ext;
  logic signed [33:0] t1_im_ext;

  assign t1_re_ext = 34'(t1_mult_re);
  assign t1_im_ext = 34'(t1_mult_im);

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t2_re_high <= '0;
      t2_re_low <= '0;
      t2_im_high <= '0;
      t2_im_low <= '0;
      t2_mode <= TW_PASS;
      t2_pass <= '0;
      t2_position <= '0;
    end else begin
      t2_re_high <= (t1_re_ext <<< 13) + (t1_re_ext <<< 11) + (t1_re_ext <<< 10);
      t2_re_low <= (t1_re_ext <<< 8) + (t1_re_ext <<< 6) + t1_re_ext;
      t2_im_high <= (t1_im_ext <<< 13) + (t1_im_ext <<< 11) + (t1_im_ext <<< 10);
      t2_im_low <= (t1_im_ext <<< 8) + (t1_im_ext <<< 6) + t1_im_ext;
      t2_mode <= t1_mode;
      t2_pass <= t1_pass;
      t2_position <= t1_position;
    end
  end

  // Round, scale and saturate
  logic signed [33:0] t2_re_total;
  logic signed [33:0] t2_im_total;
  logic signed [19:0] t2_re_scaled;
  logic signed [19:0] t2_im_scaled;

  assign t2_re_total = t2_re_high + t2_re_low + 34'sd8192;
  assign t2_im_total = t2_im_high + t2_im_low + 34'sd8192;
  assign t2_re_scaled = 20'(t2_re_total >>> 14);
  assign t2_im_scaled = 20'(t2_im_total >>> 14);

  function automatic logic [15:0] sat16_wide(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16_wide = 16'h7fff;
    end else if (value < -20'sd32768) begin
      sat16_wide = 16'h8000;
    end else begin
      sat16_wide = value[15:0];
    end
  endfunction

  logic [31:0] t3_data;
  logic [1:0]  t3_position;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      t3_data <= '0;
      t3_position <= '0;
    end else begin
      if (t2_mode == TW_MULT) begin
        t3_data <= {sat16_wide(t2_im_scaled), sat16_wide(t2_re_scaled)};
      end else begin
        t3_data <= t2_pass;
      end
      t3_position <= t2_position;
    end
  end

  // Stage B, span 2
  logic [31:0] delay_b [2];
  logic [31:0] b_data;
  logic [1:0]  b_position;
  logic [31:0] b_top;
  logic [31:0] b_sum;
  logic [31:0] b_diff;

  assign b_top = delay_b[1];
  assign b_sum = {half_sum(17'($signed(b_top[31:16])), 17'($signed(t3_data[31:16]))),
                  half_sum(17'($signed(b_top[15:0])), 17'($signed(t3_data[15:0])))};
  assign b_diff = {half_diff(17'($signed(b_top[31:16])), 17'($signed(t3_data[31:16]))),
                   half_diff(17'($signed(b_top[15:0])), 17'($signed(t3_data[15:0])))};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      delay_b[0] <= '0;
      delay_b[1] <= '0;
      b_data <= '0;
      b_position <= '0;
    end else begin
      delay_b[1] <= delay_b[0];
      if (t3_position[1]) begin
        delay_b[0] <= b_diff;
        b_data <= b_sum;
      end else begin
        delay_b[0] <= t3_data;
        b_data <= b_top;
      end
      b_position <= t3_position - 2'd2;
    end
  end

  // Stage C, span 1, with -j on the second operand of pairs (2, 3) and (6, 7)
  logic [31:0]        delay_c;
  logic [31:0]        c_data;
  logic signed [16:0] c_in_re;
  logic signed [16:0] c_in_im;
  logic [31:0]        c_sum;
  logic [31:0]        c_diff;

  always_comb begin
    if (b_position[1]) begin
      c_in_re = 17'($signed(b_data[31:16]));
      c_in_im = -17'($signed(b_data[15:0]));
    end else begin
      c_in_re = 17'($signed(b_data[15:0]));
      c_in_im = 17'($signed(b_data[31:16]));
    end
  end

  assign c_sum = {half_sum(17'($signed(delay_c[31:16])), c_in_im),
                  half_sum(17'($signed(delay_c[15:0])), c_in_re)};
  assign c_diff = {half_diff(17'($signed(delay_c[31:16])), c_in_im),
                   half_diff(17'($signed(delay_c[15:0])), c_in_re)};

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      delay_c <= '0;
      c_data <= '0;
    end else begin
      if (b_position[0]) begin
        delay_c <= c_diff;
        c_data <= c_sum;
      end else begin
        delay_c <= b_data;
        c_data <= delay_c;
      end
    end
  end

  assign out_data = c_data;

  // Slot start, valid and tag
  logic [LATENCY-1:0] start_line;
  logic [LATENCY-1:0] valid_line;
  logic [TAG_W-1:0]   tag_hold;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_line <= '0;
      valid_line <= '0;
      tag_hold <= '0;
      out_tag <= '0;
    end else begin
      start_line <= {start_line[LATENCY-2:0], in_start};
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
      if (in_start) begin
        tag_hold <= in_tag;
      end
      if (start_line[LATENCY-2]) begin
        out_tag <= tag_hold;
      end
    end
  end

  assign out_start = start_line[LATENCY-1];
  assign out_valid = valid_line[LATENCY-1];

endmodule
