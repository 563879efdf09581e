// Segment reader. A free-running 128-cycle slot timeline decides at each slot boundary whether the next
// segment of the current record is all in the ring, and then reads its 128 samples in stride order
// (8*n1 + n2), or leaves the slot empty. Each slot's final tag follows its data, and an early marker seen in
// a fresh sample turns the slot into an abort and bases the next frame at the marker. The reader also
// publishes the ring read pointer, aborts or finishes frames after an overrun or ADC reset, runs the ring
// clear, and answers the stop handshake.
module seg_reader
  import rivulet_pkg::*;
#(
  parameter int CHAIN_DRAIN = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             por_rst_n,
  input  logic             test_mode,

  output logic             fb_rd_men,
  output logic             fb_rd_en,
  output logic [9:0]       fb_rd_addr,
  input  logic [24:0]      fb_rd_data,

  input  logic [10:0]      adc_wr_ptr_gray,
  output logic [10:0]      core_rd_ptr_gray,
  input  logic             adc_overrun,
  input  logic             adc_reset_req,
  output logic             ring_clr_req,
  input  logic             ring_clr_ack,
  output logic             ring_clear_done,

  input  logic [6:0]       cfg_k_c,
  input  logic [3:0]       cfg_gm1,
  input  logic             cfg_changed,
  output logic             cfg_taken,

  input  logic             stop_req_sync,
  output logic             stop_ack,

  output logic             s_start,
  output logic             s_valid,
  output logic [31:0]      s_data,
  output logic [TAG_W-1:0] seg_tag,
  output logic             seg_tag_strobe,

  output logic             ev_frame_start,
  output logic             ev_frame_abort,
  output logic             ev_frame_primed,
  output logic             ev_frame_done,
  output logic [12:0]      frame_cycles
);

  // Slot start to the slot's first beat on s_data
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */
  localparam int DRAIN_W = $clog2(CHAIN_DRAIN + 1);
  localparam logic [6:0] DECIDE_CYCLE = 7'd127;
  localparam logic [6:0] COMPARE_CYCLE = 7'd126;
  localparam logic [6:0] FINAL_CYCLE = 7'd3;
  localparam logic [5:0] LAST_SEGMENT = 6'(SEGMENTS - 1);
  localparam logic [10:0] ADVANCE = 11'(SEG_ADVANCE);
  localparam logic [14:0] MISSED_ONE = 15'd9216;
  localparam logic [14:0] MISSED_TWO = 15'd15360;

  function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic core_rst_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_rst_n),
    .rst_n(core_rst_n)
  );

  // Crossings from clk_adc
  logic [10:0] wr_ptr_gray_sync;
  logic        overrun_sync;
  logic        clr_ack_sync;
  logic [10:0] written;

  sync2 #(.WIDTH(11)) u_wr_ptr_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(adc_wr_ptr_gray),
    .q(wr_ptr_gray_sync)
  );

  sync2 u_overrun_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(adc_overrun),
    .q(overrun_sync)
  );

  sync2 u_clr_ack_sync (
    .clk(clk),
    .rst_n(por_rst_n),
    .d(ring_clr_ack),
    .q(clr_ack_sync)
  );

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      written <= '0;
    end else begin
      written <= gray_to_binary(wr_ptr_gray_sync);
    end
  end

  // Slot counter
  logic [6:0] slot_cycle;
  logic       decide;
  logic       finalize;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 7'd1;
    end
  end

  assign decide = (slot_cycle == DECIDE_CYCLE);
  assign finalize = (slot_cycle == FINAL_CYCLE);

  // Frame state
  logic        clearing;
  logic        clear_started;
  logic        frame_active;
  logic        end_issued;
  logic        lost_abort_issued;
  logic [5:0]  seg_index;
  logic [10:0] seg_start;
  logic [12:0] remaining;
  logic [10:0] base;
  logic [6:0]  frame_k_c;
  logic [3:0]  frame_gm1;

  // Loss of capture: overrun, or an ADC reset that has not been cleared yet
  logic       lost_seen;
  logic [2:0] lost_wait;
  logic       lost_ready;

  assign lost_seen = overrun_sync | (adc_reset_req & ~ring_clear_done);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_wait <= '0;
    end else if (!lost_seen) begin
      lost_wait <= '0;
    end else if (lost_wait != 3'd4) begin
      lost_wait <= lost_wait + 3'd1;
    end
  end

  assign lost_ready = (lost_wait == 3'd4);

  // Ring occupancy, compared a cycle ahead of the decision
  logic [10:0] segment_avail;
  logic [10:0] record_avail;
  logic        segment_ready;
  logic        segment_complete;
  logic        record_pending;
  logic        record_ready;

  assign segment_avail = written - seg_start;
  assign record_avail = written - base;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_ready <= 1'b0;
      segment_complete <= 1'b0;
      record_pending <= 1'b0;
      record_ready <= 1'b0;
    end else if (slot_cycle == COMPARE_CYCLE) begin
      segment_ready <= (seg_index == LAST_SEGMENT) ? (segment_avail >= 11'd64) : (segment_avail >= 11'd128);
      segment_complete <= ({2'b00, segment_avail} >= remaining);
      record_pending <= (record_avail != 11'd0);
      record_ready <= (record_avail >= 11'd128);
    end
  end

  // Slot decision
  logic             stop_hold;
  logic             dec_read;
  logic             dec_first;
  logic             dec_last;
  logic             dec_abort;
  logic             dec_enter_clear;
  logic             take_config;
  logic [TAG_W-1:0] dec_tag;
  logic [10:0]      dec_seg_start;
  logic [5:0]       dec_seg_index;
  logic             frame_prime;
  logic [1:0]       frame_missed;
  logic             prime_pending;
  logic [14:0]      missed_timer;

  assign stop_hold = stop_req_sync;
  assign frame_prime = prime_pending | cfg_changed;
  assign frame_missed = (missed_timer < MISSED_ONE) ? 2'd0 : ((missed_timer < MISSED_TWO) ? 2'd1 : 2'd2);

  always_comb begin
    dec_read = 1'b0;
    dec_first = 1'b0;
    dec_last = 1'b0;
    dec_abort = 1'b0;
    dec_enter_clear = 1'b0;
    dec_seg_index = seg_index;
    dec_seg_start = seg_start;
    if (clearing || stop_hold) begin
      dec_read = 1'b0;
    end else if (frame_active) begin
      if (end_issued) begin
        dec_read = 1'b0;
      end else if (lost_ready && !segment_complete) begin
        dec_abort = 1'b1;
      end else if (segment_ready) begin
        dec_read = 1'b1;
        dec_last = (seg_index == LAST_SEGMENT);
      end
    end else if (lost_abort_issued) begin
      dec_enter_clear = 1'b1;
    end else if (record_pending && lost_seen) begin
      if (lost_ready) begin
        dec_first = 1'b1;
        dec_abort = 1'b1;
        dec_seg_index = '0;
      end
    end else if (record_pending && record_ready) begin
      dec_first = 1'b1;
      dec_read = 1'b1;
      dec_seg_index = '0;
      dec_seg_start = base;
    end else if (lost_ready) begin
      dec_enter_clear = 1'b1;
    end
  end

  assign take_config = decide & dec_first;

  always_comb begin
    dec_tag = '0;
    dec_tag[TAG_SEG_VALID] = dec_read;
    dec_tag[TAG_FIRST] = dec_first;
    dec_tag[TAG_LAST] = dec_last;
    dec_tag[TAG_ABORT] = dec_abort;
    if (dec_read || dec_abort) begin
      dec_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB] = dec_seg_index;
      dec_tag[TAG_KC_MSB:TAG_KC_LSB] = dec_first ? cfg_k_c : frame_k_c;
      dec_tag[TAG_GM1_MSB:TAG_GM1_LSB] = dec_first ? cfg_gm1 : frame_gm1;
    end
    if (dec_first) begin
      dec_tag[TAG_PRIME] = frame_prime;
      dec_tag[TAG_MISSED_MSB:TAG_MISSED_LSB] = frame_missed;
    end
  end

  // Slot contexts: the slot being read and the one whose tag is still open
  logic             cur_read;
  logic             cur_first_segment;
  logic             cur_last;
  logic [10:0]      cur_seg_start;
  logic [TAG_W-1:0] cur_tag;
  logic             cur_killed;
  logic             prev_exists;
  logic             prev_read;
  logic [10:0]      prev_seg_start;
  logic [TAG_W-1:0] prev_tag;
  logic             prev_killed;

  // Slot close
  logic             early_found;
  logic [6:0]       early_offset;
  logic             early_abort;
  logic [TAG_W-1:0] final_tag;
  logic [10:0]      early_pointer;

  assign early_abort = finalize & prev_exists & prev_read & ~prev_killed & early_found;
  assign early_pointer = prev_seg_start + {4'd0, early_offset};

  always_comb begin
    final_tag = prev_tag;
    if (prev_killed) begin
      final_tag = '0;
    end else if (prev_read && early_found) begin
      final_tag[TAG_SEG_VALID] = 1'b0;
      final_tag[TAG_LAST] = 1'b0;
      final_tag[TAG_ABORT] = 1'b1;
    end
  end

  // Clear handshake signals
  logic clear_idle;
  logic clear_start;
  logic clear_done;
  logic clear_pointers;

  logic core_running;

  assign clear_start = core_running & clearing & ~clear_started & clear_idle;

  // Frame control
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_started <= 1'b0;
      frame_active <= 1'b0;
      end_issued <= 1'b0;
      lost_abort_issued <= 1'b0;
      seg_index <= '0;
      seg_start <= '0;
      remaining <= 13'(RECORD);
      base <= '0;
      frame_k_c <= '0;
      frame_gm1 <= '0;
      cur_read <= 1'b0;
      cur_first_segment <= 1'b0;
      cur_last <= 1'b0;
      cur_seg_start <= '0;
      cur_tag <= '0;
      cur_killed <= 1'b0;
      prev_exists <= 1'b0;
      prev_read <= 1'b0;
      prev_seg_start <= '0;
      prev_tag <= '0;
      prev_killed <= 1'b0;
    end else begin
      // Tag close of the previous slot
      if (finalize && prev_exists && !prev_killed) begin
        if (prev_read && early_found) begin
          base <= early_pointer;
          frame_active <= 1'b0;
          end_issued <= 1'b0;
          lost_abort_issued <= 1'b0;
          cur_killed <= 1'b1;
        end else if (prev_tag[TAG_LAST] || prev_tag[TAG_ABORT]) begin
          frame_active <= 1'b0;
          end_issued <= 1'b0;
        end
      end

      // Decision for the next slot
      if (decide) begin
        prev_exists <= 1'b1;
        prev_read <= cur_read;
        prev_seg_start <= cur_seg_start;
        prev_tag <= cur_tag;
        prev_killed <= cur_killed;
        cur_read <= dec_read;
        cur_first_segment <= dec_read & (dec_seg_index == 6'd0);
        cur_last <= dec_last;
        cur_seg_start <= dec_seg_start;
        cur_tag <= dec_tag;
        cur_killed <= 1'b0;
        if (dec_first) begin
          frame_active <= 1'b1;
          frame_k_c <= cfg_k_c;
          frame_gm1 <= cfg_gm1;
        end
        if (dec_read) begin
          seg_index <= dec_seg_index + 6'd1;
          seg_start <= dec_seg_start + ADVANCE;
          remaining <= (dec_first ? 13'(RECORD) : remaining) - 13'(SEG_ADVANCE);
        end
        if (dec_last || dec_abort) begin
          end_issued <= 1'b1;
        end
        if (dec_abort) begin
          lost_abort_issued <= 1'b1;
        end
        if (dec_enter_clear) begin
          clearing <= 1'b1;
        end
      end

      // Ring clear
      if (clear_start) begin
        clear_started <= 1'b1;
      end
      if (clear_done && clear_started) begin
        clearing <= 1'b0;
        clear_started <= 1'b0;
        frame_active <= 1'b0;
        end_issued <= 1'b0;
        lost_abort_issued <= 1'b0;
        base <= '0;
        seg_index <= '0;
        seg_start <= '0;
      end
    end
  end

  // Ring clear done, four-phase with the ADC reset request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_clear_done <= 1'b0;
    end else if (!adc_reset_req) begin
      ring_clear_done <= 1'b0;
    end else if (clear_done && clear_started) begin
      ring_clear_done <= 1'b1;
    end
  end

  // Clear initiator, on the power-on reset so that a core reset never cuts a handshake
  logic clr_wait_low;

  assign clear_idle = ~ring_clr_req & ~clr_wait_low;
  assign clear_done = clr_wait_low & ~clr_ack_sync;
  assign clear_pointers = ring_clr_req & clr_ack_sync;

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      ring_clr_req <= 1'b0;
      clr_wait_low <= 1'b0;
    end else begin
      if (clear_start && !clr_ack_sync) begin
        ring_clr_req <= 1'b1;
      end
      if (clear_pointers) begin
        ring_clr_req <= 1'b0;
        clr_wait_low <= 1'b1;
      end
      if (clear_done) begin
        clr_wait_low <= 1'b0;
      end
    end
  end

  // Published read pointer: the oldest sample still needed, one step a cycle
  logic [10:0] read_target;
  logic [10:0] read_pointer;
  logic        target_next_segment;
  logic        target_next_record;
  logic        clear_jump;

  assign target_next_segment = finalize & prev_exists & ~prev_killed & prev_read & ~early_found
                               & ~prev_tag[TAG_LAST];
  assign target_next_record = finalize & prev_exists & ~prev_killed & prev_read & ~early_found
                              & prev_tag[TAG_LAST];

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      read_target <= '0;
      read_pointer <= '0;
      core_rd_ptr_gray <= '0;
      clear_jump <= 1'b0;
    end else begin
      if (clear_pointers) begin
        read_target <= '0;
      end else if (early_abort) begin
        read_target <= early_pointer;
      end else if (target_next_segment) begin
        read_target <= prev_seg_start + ADVANCE;
      end else if (target_next_record) begin
        read_target <= base;
      end

      if (clear_pointers) begin
        read_pointer <= '0;
      end else if (read_pointer != read_target) begin
        read_pointer <= read_pointer + 11'd1;
      end

      core_rd_ptr_gray <= read_pointer ^ (read_pointer >> 1);
      clear_jump <= clear_pointers;
    end
  end

  // Stop handshake
  logic [DRAIN_W-1:0] drain_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_count <= '0;
      stop_ack <= 1'b0;
    end else if (!stop_req_sync) begin
      drain_count <= '0;
      stop_ack <= 1'b0;
    end else if (decide) begin
      if (drain_count == DRAIN_W'(CHAIN_DRAIN)) begin
        stop_ack <= 1'b1;
      end else begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // Restart window
  // A capture loss that happened while clk_core was stopped reaches this clock only after the restart:
  // the overrun and reset requests need their synchronizers, and a stopped clk_adc needs the monitor's
  // 8 quiet cycles. Losses seen in the first 32 cycles after stop_ack falls still count as lost while
  // stopped, whenever stop_req falls.
  logic [5:0] restart_window;
  logic       loss_level;
  logic       loss_before;
  logic       lost_while_stopped;

  assign loss_level = overrun_sync | adc_reset_req;
  assign lost_while_stopped = (stop_ack & loss_level) | ((restart_window != 6'd0) & loss_level & ~loss_before);

  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      restart_window <= '0;
      loss_before <= 1'b0;
    end else begin
      loss_before <= loss_level;
      if (stop_ack) begin
        restart_window <= 6'd32;
      end else if (restart_window != 6'd0) begin
        restart_window <= restart_window - 6'd1;
      end
    end
  end

  // Missed pulse timer and prime, kept over a core reset
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      missed_timer <= '1;
      prime_pending <= 1'b1;
    end else begin
      if (take_config) begin
        missed_timer <= 15'd1;
      end else if (missed_timer != '1) begin
        missed_timer <= missed_timer + 15'd1;
      end

      if (take_config) begin
        prime_pending <= 1'b0;
      end else if (lost_while_stopped) begin
        prime_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_taken <= 1'b0;
    end else begin
      cfg_taken <= take_config;
    end
  end

  // Read address, beat b reads sample 8*n1 + n2 with n1 = b[3:0], n2 = b[6:4]
  logic [6:0]  beat_offset;
  logic        beat_pad;
  logic        beat_fresh;

  assign beat_offset = {slot_cycle[3:0], slot_cycle[6:4]};
  assign beat_pad = cur_last & slot_cycle[3];
  assign beat_fresh = cur_first_segment ? (beat_offset != 7'd0) : (beat_offset[6:5] != 2'd0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Ring read port
  // On the power-on reset so that no macro input moves at an asynchronous edge of the core reset.
  always_ff @(posedge clk or negedge por_rst_n) begin
    if (!por_rst_n) begin
      fb_rd_men <= 1'b0;
      fb_rd_en <= 1'b0;
      fb_rd_addr <= '0;
    end else begin
      fb_rd_men <= core_running;
      fb_rd_en <= core_running & cur_read & ~beat_pad;
      if (cur_read) begin
        fb_rd_addr <= cur_seg_start[9:0] + {3'd0, beat_offset};
      end
    end
  end

  // Beat pipeline to the read data
  logic [2:0] pipe_valid;
  logic [2:0] pipe_pad;
  logic [2:0] pipe_fresh;
  logic [2:0] pipe_start;
  logic [6:0] pipe_offset [3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_valid <= '0;
      pipe_pad <= '0;
      pipe_fresh <= '0;
      pipe_start <= '0;
      for (int i = 0; i < 3; i++) begin
        pipe_offset[i] <= '0;
      end
    end else begin
      pipe_valid <= {pipe_valid[1:0], cur_read};
      pipe_pad <= {pipe_pad[1:0], beat_pad};
      pipe_fresh <= {pipe_fresh[1:0], beat_fresh};
      pipe_start <= {pipe_start[1:0], slot_cycle == 7'd0};
      pipe_offset[0] <= beat_offset;
      pipe_offset[1] <= pipe_offset[0];
      pipe_offset[2] <= pipe_offset[1];
    end
  end

  // Early marker search, lowest record index of the slot
  logic beat_marker;
  logic out_killed;
  logic beat_killed;

  assign beat_marker = pipe_valid[2] & ~pipe_pad[2] & pipe_fresh[2] & fb_rd_data[24];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      early_found <= 1'b0;
      early_offset <= '0;
    end else if (pipe_start[2]) begin
      early_found <= beat_marker;
      early_offset <= pipe_offset[2];
    end else if (beat_marker && (!early_found || pipe_offset[2] < early_offset)) begin
      early_found <= 1'b1;
      early_offset <= pipe_offset[2];
    end
  end

  // A slot read on behalf of a frame that its predecessor aborted leaves with its valid bits cleared
  assign beat_killed = finalize ? early_abort : out_killed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_killed <= 1'b0;
      s_start <= 1'b0;
      s_valid <= 1'b0;
      s_data <= '0;
    end else begin
      if (finalize) begin
        out_killed <= early_abort;
      end
      s_start <= pipe_start[2];
      s_valid <= pipe_valid[2] & ~beat_killed;
      if (pipe_valid[2] && !beat_killed && !pipe_pad[2]) begin
        s_data <= {fb_rd_data[23:12], 4'd0, fb_rd_data[11:0], 4'd0};
      end else begin
        s_data <= '0;
      end
    end
  end

  // Tag and frame events
  logic [5:0] frame_slots;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seg_tag <= '0;
      seg_tag_strobe <= 1'b0;
      ev_frame_start <= 1'b0;
      ev_frame_abort <= 1'b0;
      ev_frame_primed <= 1'b0;
      ev_frame_done <= 1'b0;
      frame_slots <= '0;
      frame_cycles <= '0;
    end else begin
      seg_tag_strobe <= finalize & prev_exists;
      ev_frame_start <= 1'b0;
      ev_frame_abort <= 1'b0;
      ev_frame_primed <= 1'b0;
      ev_frame_done <= 1'b0;
      if (finalize && prev_exists) begin
        seg_tag <= final_tag;
        ev_frame_start <= final_tag[TAG_FIRST];
        ev_frame_abort <= final_tag[TAG_ABORT];
        ev_frame_primed <= final_tag[TAG_FIRST] & final_tag[TAG_PRIME];
        ev_frame_done <= final_tag[TAG_LAST];
        if (final_tag[TAG_SEG_VALID]) begin
          frame_slots <= final_tag[TAG_FIRST] ? 6'd1 : frame_slots + 6'd1;
          if (final_tag[TAG_LAST]) begin
            frame_cycles <= {(final_tag[TAG_FIRST] ? 6'd1 : frame_slots + 6'd1), 7'd0};
          end
        end
      end
    end
  end

  // The published pointer moves one Gray step a cycle, except when the clear zeroes it
  /* verilator lint_off SYNCASYNCNET */
  read_pointer_one_step: assert property (@(posedge clk) disable iff (!por_rst_n)
    !clear_jump |-> $onehot0(core_rd_ptr_gray ^ (read_pointer ^ (read_pointer >> 1))));
  /* verilator lint_on SYNCASYNCNET */

endmodule
