// Band selection and taper ahead of the inverse FFT.
// Each 8-point group of the pass output holds exactly two bins of the 32-bin band around the
// carrier, at positions that depend on k_c. We catch them in a small holding buffer and send
// them one beat every 4 cycles in the bit-reversed order of the inverse pass, multiplied by the
// taper on the way out.
module band_select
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
  output logic             out_beat,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic [TAG_W-1:0] out_tag
);

  // Read by the testbench
  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 12;
  // verilator lint_on UNUSEDPARAM

  function automatic logic [3:0] bitrev4(input logic [3:0] value);
    bitrev4 = {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [2:0] bitrev3(input logic [2:0] value);
    bitrev3 = {value[0], value[1], value[2]};
  endfunction

  // Taper w[t] = round(32767 sin^2(pi (t + 0.5) / 32)), symmetric about t = 15.5
  function automatic logic [14:0] taper(input logic [4:0] t);
    logic [3:0] index;
    index = t[4] ? ~t[3:0] : t[3:0];
    case (index)
      4'd0: taper = 15'd79;
      4'd1: taper = 15'd705;
      4'd2: taper = 15'd1935;
      4'd3: taper = 15'd3719;
      4'd4: taper = 15'd5990;
      4'd5: taper = 15'd8660;
      4'd6: taper = 15'd11628;
      4'd7: taper = 15'd14778;
      4'd8: taper = 15'd17989;
      4'd9: taper = 15'd21139;
      4'd10: taper = 15'd24107;
      4'd11: taper = 15'd26777;
      4'd12: taper = 15'd29048;
      4'd13: taper = 15'd30832;
      4'd14: taper = 15'd32062;
      default: taper = 15'd32688;
    endcase
  endfunction

  logic rst_core_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Input register, slot position (128 = idle) and slot tag
  logic [7:0]       position;
  logic [31:0]      x_data;
  logic             x_valid;
  logic [TAG_W-1:0] slot_tag;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      position <= 8'd128;
      x_data <= '0;
      x_valid <= 1'b0;
      slot_tag <= '0;
    end else begin
      if (in_start) begin
        position <= 8'd0;
        slot_tag <= in_tag;
      end else if (!position[7]) begin
        position <= position + 8'd1;
      end
      x_data <= in_data;
      x_valid <= in_valid;
    end
  end

  // Band bins of the current group
  // Group g carries k1 = (bitrev4(g) + k_c) mod 16. Its bin with offset m = bitrev4(g) sits at
  // k2 = (k_c / 16 + carry) mod 8 and its bin with m = bitrev4(g) - 16 one k2 lower.
  logic [3:0] group;
  logic       k1_carry;
  logic [2:0] k2_first;
  logic [2:0] k2_second;
  logic [2:0] k2_here;
  logic       take_first;
  logic       take_second;
  logic       take_second_even;
  logic       take_second_odd;

  assign group = position[6:3];
  assign k1_carry = bitrev4(group) > ~slot_tag[TAG_KC_LSB +: 4];
  assign k2_first = slot_tag[TAG_KC_LSB+4 +: 3] + {2'b00, k1_carry};
  assign k2_second = k2_first - 3'd1;
  assign k2_here = bitrev3(position[2:0]);
  assign take_first = ~position[7] & (k2_here == k2_first);
  assign take_second = ~position[7] & (k2_here == k2_second);
  assign take_second_even = take_second & ~group[0];
  assign take_second_odd = take_second & group[0];

  // Holding buffer: one word for the first bin, two for the second, which leaves two groups later
  logic clk_first;
  logic clk_second_even;
  logic clk_second_odd;

  clock_gate u_gate_first (
    .clk(clk),
    .enable(take_first),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_first)
  );

  clock_gate u_gate_second_even (
    .clk(clk),
    .enable(take_second_even),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_second_even)
  );

  clock_gate u_gate_second_odd (
    .clk(clk),
    .enable(take_second_odd),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_second_odd)
  );

  logic [32:0] hold_first;
  logic [32:0] hold_second_even;
  logic [32:0] hold_second_odd;

  always_ff @(posedge clk_first or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_first <= '0;
    end else begin
      hold_first <= {x_valid, x_data};
    end
  end

  always_ff @(posedge clk_second_even or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_second_even <= '0;
    end else begin
      hold_second_even <= {x_valid, x_data};
    end
  end

  always_ff @(posedge clk_second_odd or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hold_second_odd <= '0;
    end else begin
      hold_second_odd <= {x_valid, x_data};
    end
  end

  // Beat sequencer
  // Beat 2g leaves 8 cycles after group g began, when its last position has been caught, and
  // beat 2g + 1 four cycles later, before group g + 2 reuses its holding word.
  logic [6:0] beat_count;
  logic       beat_active;
  logic       select;
  logic [3:0] select_group;
  logic       select_second;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= '0;
      beat_active <= 1'b0;
    end else begin
      if (position == 8'd7) begin
        beat_count <= '0;
        beat_active <= 1'b1;
      end else if (beat_active) begin
        beat_count <= beat_count + 7'd1;
        if (beat_count == 7'd127) begin
          beat_active <= 1'b0;
        end
      end
    end
  end

  assign select = beat_active & (beat_count[1:0] == 2'd0);
  assign select_group = beat_count[6:3];
  assign select_second = beat_count[2];

  // Taper pipeline: operand select, two half-width products per part, round and scale
  logic       clk_operand;
  logic       clk_product;
  logic       clk_result;
  logic [2:0] pipe_beat;
  logic [2:0] pipe_start;
  logic [2:0] pipe_valid;
  logic [32:0] select_word;

  clock_gate u_gate_operand (
    .clk(clk),
    .enable(select),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_operand)
  );

  clock_gate u_gate_product (
    .clk(clk),
    .enable(pipe_beat[0]),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_product)
  );

  clock_gate u_gate_result (
    .clk(clk),
    .enable(pipe_beat[1]),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(clk_result)
  );

  always_comb begin
    if (!select_second) begin
      select_word = hold_first;
    end else if (select_group[0]) begin
      select_word = hold_second_odd;
    end else begin
      select_word = hold_second_even;
    end
  end

  logic signed [15:0] operand_re;
  logic signed [15:0] operand_im;
  logic [14:0]        operand_weight;

  always_ff @(posedge clk_operand or negedge rst_core_n) begin
    if (!rst_core_n) begin
      operand_re <= '0;
      operand_im <= '0;
      operand_weight <= '0;
    end else begin
      operand_re <= select_word[15:0];
      operand_im <= select_word[31:16];
      operand_weight <= taper({~select_second, bitrev4(select_group)});
    end
  end

  logic signed [24:0] product_re_low;
  logic signed [24:0] product_re_high;
  logic signed [24:0] product_im_low;
  logic signed [24:0] product_im_high;

  always_ff @(posedge clk_product or negedge rst_core_n) begin
    if (!rst_core_n) begin
      product_re_low <= '0;
      product_re_high <= '0;
      product_im_low <= '0;
      product_im_high <= '0;
    end else begin
      product_re_low <= operand_re * $signed({1'b0, operand_weight[7:0]});
      product_re_high <= operand_re * $signed({1'b0, operand_weight[14:8]});
      product_im_low <= operand_im * $signed({1'b0, operand_weight[7:0]});
      product_im_high <= operand_im * $signed({1'b0, operand_weight[14:8]});
    end
  end

  logic signed [32:0] total_re;
  logic signed [32:0] total_im;

  assign total_re = (33'(product_re_high) <<< 8) + 33'(product_re_low) + 33'sd16384;
  assign total_im = (33'(product_im_high) <<< 8) + 33'(product_im_low) + 33'sd16384;

  always_ff @(posedge clk_result or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= '0;
    end else begin
      out_data <= {16'(total_im >>> 15), 16'(total_re >>> 15)};
    end
  end

  // Beat controls and tag
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pipe_beat <= '0;
      pipe_start <= '0;
      pipe_valid <= '0;
      out_tag <= '0;
    end else begin
      pipe_beat <= {pipe_beat[1:0], select};
      pipe_start <= {pipe_start[1:0], select & (beat_count[6:2] == 5'd0)};
      pipe_valid <= {pipe_valid[1:0], select & select_word[32]};
      if (pipe_start[1]) begin
        out_tag <= slot_tag;
      end
    end
  end

  assign out_beat = pipe_beat[2];
  assign out_start = pipe_start[2];
  assign out_valid = pipe_valid[2];

endmodule
