// Gauge difference. Each CORDIC beat is mapped to its channel by the overlap-save keep rule, and
// a kept angle is differenced against the angle G channels earlier, held in a 16-deep line that is
// cleared at every frame start. Frame start and end events are taken from the slot tag, so the
// unwrapper sees the start one cycle before the first channel and the end one cycle after the last.
module gauge_diff
  import rivulet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_n,
  input  logic             test_mode,
  input  logic             in_start,
  input  logic             in_beat,
  input  logic             in_valid,
  input  logic [15:0]      in_angle,
  input  logic [TAG_W-1:0] in_tag,
  output logic             g_valid,
  output logic [9:0]       g_channel,
  output logic [15:0]      g_phase,
  output logic             f_start,
  output logic             f_prime,
  output logic [1:0]       f_missed,
  output logic             f_end,
  output logic             f_abort
);

  // Input beat to gauge phase, in cycles
  localparam int LATENCY = 2;

  localparam int LAST_SEGMENT = SEGMENTS - 1;
  localparam int ADVANCE_CHANNELS = 3 * SEG / 16;
  localparam int DISCARD = SEG / 32;
  localparam int LAST_KEPT = CHANNELS - 1 - ADVANCE_CHANNELS * LAST_SEGMENT;

  logic rst_core_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Tag fields
  logic       tag_valid;
  logic       tag_first;
  logic       tag_last;
  logic       tag_abort;
  logic [5:0] tag_segment;

  assign tag_valid = in_tag[TAG_SEG_VALID];
  assign tag_first = in_tag[TAG_FIRST];
  assign tag_last = in_tag[TAG_LAST];
  assign tag_abort = in_tag[TAG_ABORT];
  assign tag_segment = in_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB];

  // Beat index within the slot
  logic [4:0] beat_count;
  logic [4:0] beat_index;

  assign beat_index = in_start ? 5'd0 : beat_count;

  // Keep rule
  logic       keep_first;
  logic       keep_last;
  logic       kept;
  logic       last_kept;
  logic [9:0] channel;

  always_comb begin
    keep_first = (tag_segment == 6'd0) || (beat_index >= 5'(DISCARD));
    if (tag_segment == 6'(LAST_SEGMENT)) begin
      keep_last = (beat_index <= 5'(LAST_KEPT));
      last_kept = (beat_index == 5'(LAST_KEPT));
    end else begin
      keep_last = (beat_index < 5'(BAND - DISCARD));
      last_kept = (beat_index == 5'(BAND - DISCARD - 1));
    end
    kept = keep_first && keep_last && (tag_segment <= 6'(LAST_SEGMENT));
  end

  // 24 * s as 16 s + 8 s
  assign channel = {tag_segment, 4'b0000} + {1'b0, tag_segment, 3'b000} + {5'b00000, beat_index};

  // Stage 1: kept beat and slot events
  logic        beat_valid_q;
  logic [9:0]  beat_channel_q;
  logic [15:0] beat_angle_q;
  logic        abort_q;
  logic        last_q;
  logic        end_pending_q;
  logic [3:0]  gauge_select_q;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_count <= '0;
      beat_valid_q <= 1'b0;
      beat_channel_q <= '0;
      beat_angle_q <= '0;
      abort_q <= 1'b0;
      last_q <= 1'b0;
      end_pending_q <= 1'b0;
      gauge_select_q <= '0;
      f_start <= 1'b0;
      f_prime <= 1'b0;
      f_missed <= '0;
      f_end <= 1'b0;
      f_abort <= 1'b0;
    end else begin
      if (in_beat) begin
        beat_count <= beat_index + 5'd1;
      end else if (in_start) begin
        beat_count <= '0;
      end

      beat_valid_q <= in_beat && in_valid && tag_valid && kept;
      if (in_beat) begin
        beat_channel_q <= channel;
        beat_angle_q <= in_angle;
      end
      abort_q <= in_start && tag_abort;
      last_q <= in_beat && tag_last && !tag_abort && last_kept;

      f_start <= in_start && tag_first;
      if (in_start && tag_first) begin
        f_prime <= in_tag[TAG_PRIME];
        f_missed <= in_tag[TAG_MISSED_MSB:TAG_MISSED_LSB];
        gauge_select_q <= in_tag[TAG_GM1_MSB:TAG_GM1_LSB];
      end

      // An abort ends the frame one cycle after its start; a last slot one cycle after its last channel
      end_pending_q <= last_q;
      f_end <= abort_q || end_pending_q;
      f_abort <= abort_q;
    end
  end

  // Angle line, clock-gated: it moves only on a kept beat or a frame start
  logic        line_clear;
  logic        line_enable;
  logic        line_clock;
  logic [15:0] line [16];

  assign line_clear = in_start && tag_first;
  assign line_enable = beat_valid_q || line_clear;

  clock_gate u_line_gate (
    .clk(clk),
    .enable(line_enable),
    .reset_n(rst_core_n),
    .test_enable(test_mode),
    .gclk(line_clock)
  );

  // Cleared on the edge that takes the frame's first beat into stage 1, so beat 0 sees zeros
  always_ff @(posedge line_clock or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 0; k < 16; k++) begin
        line[k] <= '0;
      end
    end else if (line_clear) begin
      for (int k = 0; k < 16; k++) begin
        line[k] <= '0;
      end
    end else if (beat_valid_q) begin
      line[0] <= beat_angle_q;
      for (int k = 1; k < 16; k++) begin
        line[k] <= line[k-1];
      end
    end
  end

  // Stage 2: difference against the angle G channels back
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      g_valid <= 1'b0;
      g_channel <= '0;
      g_phase <= '0;
    end else begin
      g_valid <= beat_valid_q;
      if (beat_valid_q) begin
        g_channel <= beat_channel_q;
        g_phase <= beat_angle_q - line[gauge_select_q];
      end
    end
  end

endmodule
