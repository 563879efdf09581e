// Output buffer writer. Channel rates are paired into words (channel 2i in bits 15:0) and written
// at the 10-bit write pointer, whose Gray copy is published to the clk_out side in the cycle the word
// lands. A frame is admitted only if no earlier frame still owes words and the buffer has room; its
// missing words are filled with 0x80008000 at frame end or after the first word that finds the buffer
// full. An output reset request abandons the frame and runs the four-phase pointer clear with axis_tx.
module out_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        ch_valid,
  input  logic [9:0]  ch_index,
  input  logic [15:0] ch_rate,
  input  logic        fr_start,
  input  logic        fr_end,
  output logic        ob_wr_men,
  output logic        ob_wr_en,
  output logic [8:0]  ob_wr_addr,
  output logic [31:0] ob_wr_data,
  output logic [9:0]  ob_wr_ptr_gray,
  input  logic [9:0]  ob_rd_ptr_gray,
  output logic        ob_clr_req,
  input  logic        ob_clr_ack,
  input  logic        out_reset_req,
  output logic        out_clear_done,
  output logic        ev_frame_sent,
  output logic        ev_frame_dropped
);

  // Channel in to word written, in cycles
  localparam int LATENCY = 1;

  localparam logic [31:0] PAD_WORD = 32'h8000_8000;
  localparam logic [9:0] FRAME_WORDS = 10'd512;

  logic rst_core_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Macro enable, power-on reset only, low while the core is in reset
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      ob_wr_men <= 1'b0;
    end else begin
      ob_wr_men <= rst_core_n;
    end
  end

  // Read pointer and clear acknowledge from clk_out
  logic [9:0] read_gray_sync;
  logic [9:0] read_binary;
  logic       clear_ack_sync;

  sync2 #(
    .WIDTH(10)
  ) u_read_sync (
    .clk(clk),
    .rst_n(por_n),
    .d(ob_rd_ptr_gray),
    .q(read_gray_sync)
  );

  sync2 #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(por_n),
    .d(ob_clr_ack),
    .q(clear_ack_sync)
  );

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int k = 8; k >= 0; k--) begin
      binary[k] = binary[k+1] ^ gray[k];
    end
    return binary;
  endfunction

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      read_binary <= '0;
    end else begin
      read_binary <= gray_to_binary(read_gray_sync);
    end
  end

  // Clear handshake, power-on reset only
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_REQUEST,
    CLEAR_RELEASE,
    CLEAR_DONE
  } clear_state_t;

  clear_state_t clear_state;
  logic         clear_pointer;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      clear_state <= CLEAR_IDLE;
      ob_clr_req <= 1'b0;
      out_clear_done <= 1'b0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (out_reset_req) begin
            clear_state <= CLEAR_REQUEST;
            ob_clr_req <= 1'b1;
          end
        end
        CLEAR_REQUEST: begin
          if (clear_ack_sync) begin
            clear_state <= CLEAR_RELEASE;
            ob_clr_req <= 1'b0;
          end
        end
        CLEAR_RELEASE: begin
          if (!clear_ack_sync) begin
            clear_state <= CLEAR_DONE;
            out_clear_done <= 1'b1;
          end
        end
        default: begin
          if (!out_reset_req) begin
            clear_state <= CLEAR_IDLE;
            out_clear_done <= 1'b0;
          end
        end
      endcase
    end
  end

  assign clear_pointer = (clear_state == CLEAR_REQUEST) && clear_ack_sync;

  // Write frontier and published pointer
  // Each admitted frame owns 512 words from its base and writes them in order, so a frame's frontier is
  // its base plus its count. A frame may be admitted while the one before it still owes padding; its
  // words then land beyond the older frame's frontier, and the published pointer moves on to them one
  // step a cycle once the older frame is complete. The Gray copy is registered in the edge at which the
  // macro takes the word that the step covers.
  logic       write_decide;
  logic [9:0] visible;
  logic [9:0] frontier;
  logic [9:0] visible_next;

  // Frame slots: the current frame, and an older one that is only padding
  logic        cur_active;
  logic        cur_filling;
  logic        cur_cut;
  logic        half_pending;
  logic [9:0]  cur_base;
  logic [9:0]  cur_count;
  logic        old_active;
  logic [9:0]  old_base;
  logic [9:0]  old_count;
  logic [9:0]  next_base;
  logic        low_valid;
  logic [15:0] low_rate;

  logic [9:0] frontier_ahead;

  // The pointer only moves towards a frontier less than one buffer ahead, so a frame state cleared by a
  // core reset never sends it round the ring before the pointer clear
  assign frontier = old_active ? (old_base + old_count) : (cur_base + cur_count);
  assign frontier_ahead = frontier - visible;
  assign visible_next = ((frontier_ahead != 10'd0) && (frontier_ahead <= FRAME_WORDS)) ? (visible + 10'd1) : visible;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      visible <= '0;
      ob_wr_ptr_gray <= '0;
    end else if (clear_pointer) begin
      visible <= '0;
      ob_wr_ptr_gray <= '0;
    end else begin
      visible <= visible_next;
      ob_wr_ptr_gray <= visible_next ^ (visible_next >> 1);
    end
  end

  // Room for a word at an address: it must lie less than one buffer ahead of the read pointer
  function automatic logic has_room(input logic [9:0] address, input logic [9:0] read);
    logic [9:0] ahead;
    begin
      ahead = address - read;
      has_room = ~ahead[9];
    end
  endfunction

  // Write choice: a data word of the current frame first, else padding at most every other cycle,
  // so the clk_out side always keeps up; the older frame pads before the current one
  logic        writing_blocked;
  logic [9:0]  data_address;
  logic [9:0]  old_address;
  logic [9:0]  cur_address;
  logic        data_offered;
  logic        data_word;
  logic        data_cut;
  logic        old_fill;
  logic        cur_fill;
  logic        fill_slot;
  logic [9:0]  write_address;
  logic [31:0] word_next;
  logic        new_room;

  assign writing_blocked = out_reset_req || (clear_state != CLEAR_IDLE);
  assign data_address = cur_base + cur_count;
  assign old_address = old_base + old_count;
  assign cur_address = data_address;
  assign data_offered = cur_active && !cur_filling && ch_valid && ch_index[0];
  assign data_word = data_offered && has_room(data_address, read_binary);
  assign data_cut = data_offered && !has_room(data_address, read_binary);
  assign fill_slot = !ob_wr_en && !data_word;
  assign old_fill = fill_slot && old_active && has_room(old_address, read_binary);
  assign cur_fill = fill_slot && !old_active && cur_active && cur_filling && has_room(cur_address, read_binary);
  assign write_decide = !writing_blocked && (data_word || old_fill || cur_fill);
  assign new_room = has_room(next_base, read_binary);

  // Admission: with no frame in hand, room for the new frame's first word; behind a frame that is padding
  // after its end (with no half word left), always, since its words then wait for room one by one. A frame
  // cut by a full buffer pads before any other is admitted, so backpressure refuses frames rather than
  // cutting each one. The chain puts at least one slot between an aborted frame's end and the next start.
  logic admit;
  logic move_to_old;

  assign admit = !writing_blocked && fr_start && !old_active
    && ((!cur_active && new_room) || (cur_active && cur_filling && !cur_cut && !half_pending));
  assign move_to_old = admit && cur_active;

  always_comb begin
    if (data_word) begin
      write_address = data_address;
      word_next = {ch_rate, low_valid ? low_rate : 16'h8000};
    end else if (old_fill) begin
      write_address = old_address;
      word_next = PAD_WORD;
    end else begin
      write_address = cur_address;
      word_next = half_pending ? {16'h8000, low_rate} : PAD_WORD;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cur_active <= 1'b0;
      cur_filling <= 1'b0;
      cur_cut <= 1'b0;
      half_pending <= 1'b0;
      cur_count <= '0;
      old_active <= 1'b0;
      old_count <= '0;
      low_valid <= 1'b0;
      low_rate <= '0;
      ob_wr_en <= 1'b0;
      ob_wr_addr <= '0;
      ob_wr_data <= '0;
      ev_frame_sent <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      ob_wr_en <= write_decide;
      ev_frame_sent <= 1'b0;
      ev_frame_dropped <= 1'b0;

      if (write_decide) begin
        ob_wr_addr <= write_address[8:0];
        ob_wr_data <= word_next;
      end

      if (writing_blocked) begin
        // Abandoned without fill; a zero count keeps the published pointer where it is until the clear
        cur_active <= 1'b0;
        old_active <= 1'b0;
        cur_count <= '0;
        if (fr_start) begin
          ev_frame_dropped <= 1'b1;
        end
      end else begin
        // Older frame: padding only
        if (old_fill) begin
          old_count <= old_count + 10'd1;
          if (old_count == FRAME_WORDS - 10'd1) begin
            old_active <= 1'b0;
            ev_frame_sent <= 1'b1;
          end
        end

        if (fr_start) begin
          if (admit) begin
            // A current frame that still owes padding moves to the older slot
            if (move_to_old) begin
              old_active <= 1'b1;
              old_count <= cur_count;
            end
            cur_active <= 1'b1;
            cur_filling <= 1'b0;
            cur_cut <= 1'b0;
            half_pending <= 1'b0;
            cur_count <= '0;
            low_valid <= 1'b0;
          end else begin
            ev_frame_dropped <= 1'b1;
          end
        end else if (cur_active) begin
          if (data_word || cur_fill) begin
            cur_count <= cur_count + 10'd1;
            if (cur_fill) begin
              half_pending <= 1'b0;
            end
            if (cur_count == FRAME_WORDS - 10'd1) begin
              cur_active <= 1'b0;
              ev_frame_sent <= 1'b1;
            end
          end

          if (!cur_filling && ch_valid) begin
            if (!ch_index[0]) begin
              low_valid <= 1'b1;
              low_rate <= ch_rate;
            end else begin
              low_valid <= 1'b0;
              if (data_cut) begin
                cur_filling <= 1'b1;
                cur_cut <= 1'b1;
              end
            end
          end

          // A held even channel at frame end becomes the half word
          if (!cur_filling && fr_end) begin
            cur_filling <= 1'b1;
            half_pending <= low_valid;
          end
        end
      end
    end
  end

  // Base of the next frame: right after the current one, from 0 after a pointer clear
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      next_base <= '0;
      cur_base <= '0;
      old_base <= '0;
    end else if (clear_pointer) begin
      next_base <= '0;
      cur_base <= '0;
      old_base <= '0;
    end else if (admit) begin
      next_base <= next_base + FRAME_WORDS;
      cur_base <= next_base;
      if (move_to_old) begin
        old_base <= cur_base;
      end
    end
  end

  // Pairing and rate checks: an odd channel always completes the word at the frame's own word count, and a
  // padding word never follows another write in the next cycle. A data word may follow a padding word of
  // the older frame at once, since the port takes one write a cycle.
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(data_word && !writing_blocked && ch_index[9:1] != cur_count[8:0]));
      assert (!((old_fill || cur_fill) && ob_wr_en));
    end
  end

endmodule
