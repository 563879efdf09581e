// Vectoring CORDIC giving the angle of each inverse-pass output. Four stages of one iteration
// unit each run four iterations on the word they hold, one per cycle, and hand it to the next
// stage on the fourth, in step with the beat every 4 cycles. Stage 0 takes the word from the
// input register with the rotation by pi applied for a negative real part.
module cordic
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
  output logic [15:0]      out_angle,
  output logic [TAG_W-1:0] out_tag
);

  // Input register, 16 iterations in cycles 2 to 17, output register
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 18;
  /* verilator lint_on UNUSEDPARAM */

  localparam int STAGES = 4;

  // Arctangent of 2^-i in units of 2^-16 turns
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:  arctangent = 16'd8192;
      4'd1:  arctangent = 16'd4836;
      4'd2:  arctangent = 16'd2555;
      4'd3:  arctangent = 16'd1297;
      4'd4:  arctangent = 16'd651;
      4'd5:  arctangent = 16'd326;
      4'd6:  arctangent = 16'd163;
      4'd7:  arctangent = 16'd81;
      4'd8:  arctangent = 16'd41;
      4'd9:  arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

  logic reset_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(reset_n)
  );

  // Input register
  logic        clk_input;
  logic [31:0] input_word;
  logic        input_beat;
  logic        input_start;
  logic        input_valid;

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
    end else begin
      input_word <= in_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_beat <= 1'b0;
      input_start <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      input_beat <= in_beat;
      input_start <= in_beat & in_start;
      input_valid <= in_beat & in_valid;
    end
  end

  // Iteration step, with the hand-off on step 3 in the cycle after each beat
  logic [1:0] step;
  logic       handoff;

  assign handoff = (step == 2'd3);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else if (in_beat) begin
      step <= 2'd3;
    end else begin
      step <= step + 2'd1;
    end
  end

  // Rotation by pi for a negative real part
  logic signed [17:0] entry_re;
  logic signed [17:0] entry_im;
  logic signed [19:0] entry_x;
  logic signed [19:0] entry_y;
  logic [15:0]        entry_z;

  always_comb begin
    entry_re = 18'(signed'(input_word[15:0]));
    entry_im = 18'(signed'(input_word[31:16]));
    if (input_word[15]) begin
      entry_x = {-entry_re, 2'b00};
      entry_y = {-entry_im, 2'b00};
      entry_z = 16'h8000;
    end else begin
      entry_x = {entry_re, 2'b00};
      entry_y = {entry_im, 2'b00};
      entry_z = 16'h0000;
    end
  end

  // Stage registers and iteration units
  logic signed [19:0] x [STAGES];
  logic signed [19:0] y [STAGES];
  logic [15:0]        z [STAGES];
  logic               stage_beat [STAGES];
  logic               stage_start [STAGES];
  logic               stage_valid [STAGES];
  logic signed [19:0] x_next [STAGES];
  logic signed [19:0] y_next [STAGES];
  logic [15:0]        z_next [STAGES];

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic signed [19:0] x_shift;
      logic signed [19:0] y_shift;
      logic [15:0]        angle;
      x_shift = (x[s] >>> (4 * s)) >>> step;
      y_shift = (y[s] >>> (4 * s)) >>> step;
      angle = arctangent(4'(4 * s) + 4'(step));
      if (!y[s][19]) begin
        x_next[s] = x[s] + y_shift;
        y_next[s] = y[s] - x_shift;
        z_next[s] = z[s] + angle;
      end else begin
        x_next[s] = x[s] - y_shift;
        y_next[s] = y[s] + x_shift;
        z_next[s] = z[s] - angle;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s < STAGES; s++) begin
        x[s] <= '0;
        y[s] <= '0;
        z[s] <= '0;
        stage_beat[s] <= 1'b0;
        stage_start[s] <= 1'b0;
        stage_valid[s] <= 1'b0;
      end
    end else if (handoff) begin
      x[0] <= entry_x;
      y[0] <= entry_y;
      z[0] <= entry_z;
      stage_beat[0] <= input_beat;
      stage_start[0] <= input_start;
      stage_valid[0] <= input_valid;
      for (int s = 1; s < STAGES; s++) begin
        x[s] <= x_next[s-1];
        y[s] <= y_next[s-1];
        z[s] <= z_next[s-1];
        stage_beat[s] <= stage_beat[s-1];
        stage_start[s] <= stage_start[s-1];
        stage_valid[s] <= stage_valid[s-1];
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        x[s] <= x_next[s];
        y[s] <= y_next[s];
        z[s] <= z_next[s];
      end
    end
  end

  // Output register
  logic done;
  logic clk_output;
  logic clk_slot;

  assign done = handoff & stage_beat[STAGES-1];

  clock_gate u_gate_output (
    .clk(clk),
    .enable(done),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_output)
  );

  always_ff @(posedge clk_output or negedge reset_n) begin
    if (!reset_n) begin
      out_angle <= '0;
    end else begin
      out_angle <= z_next[STAGES-1];
    end
  end

  // The input tag is held until the next input start, well past this output start
  clock_gate u_gate_slot (
    .clk(clk),
    .enable(done & stage_start[STAGES-1]),
    .reset_n(reset_n),
    .test_enable(test_mode),
    .gclk(clk_slot)
  );

  always_ff @(posedge clk_slot or negedge reset_n) begin
    if (!reset_n) begin
      out_tag <= '0;
    end else begin
      out_tag <= in_tag;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_start <= 1'b0;
      out_beat <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_start <= done & stage_start[STAGES-1];
      out_beat <= done;
      out_valid <= done & stage_valid[STAGES-1];
    end
  end

endmodule
