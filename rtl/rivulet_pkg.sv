package rivulet_pkg;

  // Sizes
  localparam int SEG = 128;
  localparam int SEG_ADVANCE = 3 * SEG / 4;
  localparam int CHANNELS = 1024;
  localparam int RECORD = 4096;
  localparam int SEGMENTS = 43;
  localparam int BAND = SEG / 4;
  localparam int FRAME_WORDS = CHANNELS / 2;

  // Segment tag fields
  localparam int TAG_W = 24;
  localparam int TAG_SEG_VALID = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int TAG_ABORT = 3;
  localparam int TAG_SEG_INDEX_LSB = 4;
  localparam int TAG_SEG_INDEX_MSB = 9;
  localparam int TAG_PRIME = 10;
  localparam int TAG_MISSED_LSB = 11;
  localparam int TAG_MISSED_MSB = 12;
  localparam int TAG_KC_LSB = 13;
  localparam int TAG_KC_MSB = 19;
  localparam int TAG_GM1_LSB = 20;
  localparam int TAG_GM1_MSB = 23;

  // Clamp to [-32768, 32767]
  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endpackage
