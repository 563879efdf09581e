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

  // Write pointers, power-on reset only
  // write_ahead moves when a write is decided and the Gray pointer follows one edge later, in the
  // edge at which the macro takes the word.
  logic [9:0] write_ahead;
  logic       write_decide;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      write_ahead <= '0;
      ob_wr_ptr_gray <= '0;
    end else if (clear_pointer) begin
      write_ahead <= '0;
      ob_wr_ptr_gray <= '0;
    end else begin
      if (write_decide) begin
        write_ahead <= write_ahead + 10'd1;
      end
      ob_wr_ptr_gray <= write_ahead ^ (write_ahead >> 1);
    end
  end

  // Buffer full, counting a write already decided
  logic buffer_full;

  assign buffer_full = (write_ahead[9] != read_binary[9]) && (write_ahead[8:0] == read_binary[8:0]);

  // Frame state
  logic        writing_blocked;
  logic        frame_active;
  logic        frame_filling;
  logic        half_pending;
  logic [9:0]  frame_words;
  logic        low_valid;
  logic [15:0] low_rate;
  logic        data_word;
  logic        fill_word;
  logic [31:0] word_next;

  assign writing_blocked = out_reset_req || (clear_state != CLEAR_IDLE);
  assign data_word = frame_active && !frame_filling && ch_valid && ch_index[0] && !buffer_full;

  // Fill words are written at most every other cycle, so the clk_out side always keeps up
  assign fill_word = frame_active && frame_filling && !ob_wr_en && !buffer_full;
  assign write_decide = !writing_blocked && (data_word || fill_word);

  always_comb begin
    if (data_word) begin
      word_next = {ch_rate, low_valid ? low_rate : 16'h8000};
    end else if (half_pending) begin
      word_next = {16'h8000, low_rate};
    end else begin
      word_next = PAD_WORD;
    end
  end

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_active <= 1'b0;
      frame_filling <= 1'b0;
      half_pending <= 1'b0;
      frame_words <= '0;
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
        ob_wr_addr <= write_ahead[8:0];
        ob_wr_data <= word_next;
      end

      if (writing_blocked) begin
        // Abandoned without fill
        frame_active <= 1'b0;
        if (fr_start) begin
          ev_frame_dropped <= 1'b1;
        end
      end else if (fr_start) begin
        if (!frame_active && !buffer_full) begin
          frame_active <= 1'b1;
          frame_filling <= 1'b0;
          half_pending <= 1'b0;
          frame_words <= '0;
          low_valid <= 1'b0;
        end else begin
          ev_frame_dropped <= 1'b1;
        end
      end else if (frame_active) begin
        if (write_decide) begin
          frame_words <= frame_words + 10'd1;
          half_pending <= 1'b0;
          if (frame_words == FRAME_WORDS - 10'd1) begin
            frame_active <= 1'b0;
            ev_frame_sent <= 1'b1;
          end
        end

        if (!frame_filling && ch_valid) begin
          if (!ch_index[0]) begin
            low_valid <= 1'b1;
            low_rate <= ch_rate;
          end else begin
            low_valid <= 1'b0;
            if (buffer_full) begin
              frame_filling <= 1'b1;
            end
          end
        end

        // A held even channel at frame end becomes the half word
        if (!frame_filling && fr_end) begin
          frame_filling <= 1'b1;
          half_pending <= low_valid;
        end
      end
    end
  end

  // Pairing check: an odd channel always completes the word at the frame's own word count
  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(data_word && !writing_blocked && ch_index[9:1] != frame_words[8:0]));
      assert (!(data_word && ob_wr_en));
    end
  end

endmodule
