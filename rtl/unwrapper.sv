// Per-channel phase unwrapper. Every channel's 64-bit state is read from its bank (channel c in bank
// c mod 2 at address c >> 1), updated by the recursion over five pipeline stages and written back seven
// cycles after the read, so a bank's read and write never share a cycle while channels are at least
// four cycles apart. The frame history (H1, H2, K) is updated at frame start and gives each channel's
// age; K counts the channels whose state write has actually reached the macro.
module unwrapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        test_mode,
  input  logic        g_valid,
  input  logic [9:0]  g_channel,
  input  logic [15:0] g_phase,
  input  logic        f_start,
  input  logic        f_prime,
  input  logic [1:0]  f_missed,
  input  logic        f_end,
  input  logic        f_abort,
  output logic        ch_valid,
  output logic [9:0]  ch_index,
  output logic [15:0] ch_rate,
  output logic        fr_start,
  output logic        fr_end,
  output logic        fr_abort,
  output logic [10:0] fr_count,
  output logic        fr_primed,
  output logic        st_end,
  output logic        st_abort,
  output logic [10:0] st_count,
  output logic        st_cut
);

  // Gauge phase in to rate out, in cycles (frame events take the same path)
  localparam int LATENCY = 9;

  logic rst_core_n;

  reset_retime u_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(rst_core_n)
  );

  // Macro enable, power-on reset only, low while the core is in reset
  logic macro_enable;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      macro_enable <= 1'b0;
    end else begin
      macro_enable <= rst_core_n;
    end
  end

  // Frame history, power-on reset only
  logic [10:0] history1;
  logic [10:0] history2;
  logic [10:0] count;
  logic        write_commit;
  logic [9:0]  write_channel;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      history1 <= '0;
      history2 <= '0;
      count <= '0;
    end else begin
      if (f_start) begin
        if (f_prime || f_missed[1]) begin
          history1 <= '0;
          history2 <= '0;
        end else if (f_missed == 2'd0) begin
          history1 <= count;
          history2 <= history1;
        end else begin
          history1 <= '0;
          history2 <= count;
        end
        count <= '0;
      end else if (write_commit) begin
        count <= {1'b0, write_channel} + 11'd1;
      end
    end
  end

  // Stage 0: age from the history as this frame left it
  logic [1:0] age;

  always_comb begin
    if ({1'b0, g_channel} < history1) begin
      age = 2'd1;
    end else if ({1'b0, g_channel} < history2) begin
      age = 2'd2;
    end else begin
      age = 2'd0;
    end
  end

  // Channel and event pipeline; index k holds the values taken at the k-th edge after the input
  localparam int DEPTH = 9;

  logic        pipe_valid [1:DEPTH];
  logic [9:0]  pipe_channel [1:DEPTH];
  logic [15:0] pipe_phase [1:4];
  logic [1:0]  pipe_age [1:4];
  logic        pipe_start [1:DEPTH];
  logic        pipe_primed [1:DEPTH];
  logic        pipe_end [1:DEPTH];
  logic        pipe_abort [1:DEPTH];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        pipe_valid[k] <= 1'b0;
        pipe_channel[k] <= '0;
        pipe_start[k] <= 1'b0;
        pipe_primed[k] <= 1'b0;
        pipe_end[k] <= 1'b0;
        pipe_abort[k] <= 1'b0;
      end
      for (int k = 1; k <= 4; k++) begin
        pipe_phase[k] <= '0;
        pipe_age[k] <= '0;
      end
    end else begin
      pipe_valid[1] <= g_valid;
      pipe_channel[1] <= g_channel;
      pipe_phase[1] <= g_phase;
      pipe_age[1] <= age;
      pipe_start[1] <= f_start;
      pipe_primed[1] <= f_start && (f_prime || f_missed[1]);
      pipe_end[1] <= f_end;
      pipe_abort[1] <= f_end && f_abort;
      for (int k = 2; k <= DEPTH; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
        pipe_channel[k] <= pipe_channel[k-1];
        pipe_start[k] <= pipe_start[k-1];
        pipe_primed[k] <= pipe_primed[k-1];
        pipe_end[k] <= pipe_end[k-1];
        pipe_abort[k] <= pipe_abort[k-1];
      end
      for (int k = 2; k <= 4; k++) begin
        pipe_phase[k] <= pipe_phase[k-1];
        pipe_age[k] <= pipe_age[k-1];
      end
    end
  end

  // State banks
  // Read pins are set at edge 1 (macro reads at edge 2, data registered at edge 3), write pins at
  // edge 8 (macro writes at edge 9).
  logic [1:0]  read_request;
  logic [1:0]  write_request;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];
  logic [63:0] state_next;
  logic        state_write;

  assign read_request[0] = g_valid && !g_channel[0];
  assign read_request[1] = g_valid && g_channel[0];
  assign write_request[0] = state_write && !pipe_channel[7][0];
  assign write_request[1] = state_write && pipe_channel[7][0];

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
        bank_wdata[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= read_request[b] || write_request[b];
        bank_write[b] <= write_request[b];
        if (write_request[b]) begin
          bank_address[b] <= pipe_channel[7][9:1];
          bank_wdata[b] <= state_next;
        end else if (read_request[b]) begin
          bank_address[b] <= g_channel[9:1];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ram_1p_512x64 u_state (
      .test_mode(test_mode),
      .clk(clk),
      .rst_n(rst_core_n),
      .men(macro_enable),
      .en(bank_enable[b]),
      .we(bank_write[b]),
      .addr(bank_address[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // The write of a channel lands at edge 9, so K counts it at the same edge
  assign write_commit = (bank_enable[0] && bank_write[0]) || (bank_enable[1] && bank_write[1]);
  assign write_channel = pipe_channel[8];

  // Stage S (edge 4): bank select
  // Registered on its own because the two banks sit at opposite edges of the block.
  logic [51:0] state_read;
  logic [15:0] state_p;
  logic [15:0] state_r;
  logic [15:0] state_d;
  logic [3:0]  state_run;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_read <= '0;
    end else begin
      state_read <= pipe_channel[3][0] ? bank_rdata[1][51:0] : bank_rdata[0][51:0];
    end
  end

  assign state_p = state_read[15:0];
  assign state_r = state_read[31:16];
  assign state_d = state_read[47:32];
  assign state_run = state_read[51:48];

  // Stage A (edge 5): both phase errors

  logic [15:0] a_error1;
  logic [15:0] a_error2;
  logic [15:0] a_phase;
  logic [15:0] a_rate;
  logic [15:0] a_deviation;
  logic [3:0]  a_run;
  logic [1:0]  a_age;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      a_error1 <= '0;
      a_error2 <= '0;
      a_phase <= '0;
      a_rate <= '0;
      a_deviation <= '0;
      a_run <= '0;
      a_age <= '0;
    end else begin
      a_error1 <= pipe_phase[4] - state_p - state_r;
      a_error2 <= pipe_phase[4] - state_p - {state_r[14:0], 1'b0};
      a_phase <= pipe_phase[4];
      a_rate <= state_r;
      a_deviation <= state_d;
      a_run <= state_run;
      a_age <= pipe_age[4];
    end
  end

  // Stage B (edge 6): candidate rates and error magnitude
  logic signed [16:0] b_sum1;
  logic signed [17:0] b_sum2;
  logic signed [16:0] b_half2;
  logic [16:0]        b_magnitude_next;

  assign b_sum1 = 17'(signed'(a_rate)) + 17'(signed'(a_error1));
  assign b_sum2 = (18'(signed'(a_rate)) <<< 1) + 18'(signed'(a_error2));
  assign b_half2 = 17'(b_sum2 >>> 1);
  assign b_magnitude_next = a_error1[15] ? 17'(-signed'(17'(signed'(a_error1)))) : {1'b0, a_error1};

  function automatic logic [15:0] clamp_rate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      clamp_rate = 16'sd32767;
    end else if (value < -17'sd32767) begin
      clamp_rate = -16'sd32767;
    end else begin
      clamp_rate = value[15:0];
    end
  endfunction

  logic [15:0] b_rate1;
  logic [15:0] b_rate2;
  logic [16:0] b_magnitude;
  logic [15:0] b_phase;
  logic [15:0] b_rate;
  logic [15:0] b_deviation;
  logic [3:0]  b_run;
  logic [1:0]  b_age;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_rate1 <= '0;
      b_rate2 <= '0;
      b_magnitude <= '0;
      b_phase <= '0;
      b_rate <= '0;
      b_deviation <= '0;
      b_run <= '0;
      b_age <= '0;
    end else begin
      b_rate1 <= clamp_rate(b_sum1);
      b_rate2 <= clamp_rate(b_half2);
      b_magnitude <= b_magnitude_next;
      b_phase <= a_phase;
      b_rate <= a_rate;
      b_deviation <= a_deviation;
      b_run <= a_run;
      b_age <= a_age;
    end
  end

  // Stage C (edge 7): outlier test, deviation update and selection
  logic               c_outlier_next;
  logic signed [16:0] c_step;
  logic [16:0]        c_tracked;
  logic [15:0]        c_deviation_next;

  assign c_outlier_next = ({1'b0, b_magnitude} > {b_deviation, 2'b00}) && (b_run < 4'd3);
  assign c_step = 17'(signed'(18'(b_magnitude) - 18'(b_deviation)) >>> 3);
  assign c_tracked = 17'(b_deviation) + c_step;
  assign c_deviation_next = (c_tracked < 17'd64) ? 16'd64 : c_tracked[15:0];

  logic [15:0] c_out;
  logic [15:0] c_phase;
  logic [15:0] c_rate;
  logic [15:0] c_deviation;
  logic [3:0]  c_run;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      c_out <= '0;
      c_phase <= '0;
      c_rate <= '0;
      c_deviation <= '0;
      c_run <= '0;
    end else begin
      c_phase <= b_phase;
      case (b_age)
        2'd1: begin
          if (c_outlier_next) begin
            c_out <= b_rate;
            c_rate <= b_rate;
            c_deviation <= b_deviation;
            c_run <= b_run + 4'd1;
          end else begin
            c_out <= b_rate1;
            c_rate <= b_rate1;
            c_deviation <= c_deviation_next;
            c_run <= '0;
          end
        end
        2'd2: begin
          c_out <= b_rate2;
          c_rate <= b_rate2;
          c_deviation <= b_deviation;
          c_run <= '0;
        end
        default: begin
          c_out <= 16'h8000;
          c_rate <= '0;
          c_deviation <= 16'd2048;
          c_run <= '0;
        end
      endcase
    end
  end

  // Stage D (edge 8): write pins are set from the state word, rate waits one edge for the write
  assign state_write = pipe_valid[7];
  assign state_next = {12'd0, c_run, c_deviation, c_rate, c_phase};

  logic [15:0] d_out;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      d_out <= '0;
    end else begin
      d_out <= c_out;
    end
  end

  // Outputs (edge 9)
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ch_valid <= 1'b0;
      ch_index <= '0;
      ch_rate <= '0;
      fr_start <= 1'b0;
      fr_primed <= 1'b0;
      fr_end <= 1'b0;
      fr_abort <= 1'b0;
      fr_count <= '0;
    end else begin
      ch_valid <= pipe_valid[8];
      ch_index <= pipe_channel[8];
      ch_rate <= d_out;
      fr_start <= pipe_start[8];
      fr_primed <= pipe_primed[8];
      fr_end <= pipe_end[8];
      fr_abort <= pipe_abort[8];
      if (pipe_end[8]) begin
        fr_count <= count;
      end
    end
  end

  // Frames cut by a core reset
  // The chain's own frame end never comes for a frame that a core reset cuts, so a power-on-reset flag
  // marks a frame as open and reports it to the status counters as aborted, with the channels written so
  // far, in the first cycle of the core reset.
  logic frame_open;
  logic cut_end;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      frame_open <= 1'b0;
      cut_end <= 1'b0;
    end else begin
      cut_end <= 1'b0;
      if (!rst_core_n) begin
        if (frame_open) begin
          frame_open <= 1'b0;
          cut_end <= 1'b1;
        end
      end else if (f_start) begin
        frame_open <= 1'b1;
      end else if (pipe_end[8]) begin
        frame_open <= 1'b0;
      end
    end
  end

  assign st_end = fr_end | cut_end;
  assign st_abort = fr_abort | cut_end;
  assign st_count = cut_end ? count : fr_count;
  assign st_cut = cut_end;

  // Channel order
  // Channels must arrive as 0, 1, 2, ... within a frame; a wrapped channel index would alias a state
  // address of an earlier channel.
  logic [10:0] expected_channel;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      expected_channel <= '0;
    end else if (f_start) begin
      expected_channel <= '0;
    end else if (g_valid) begin
      expected_channel <= {1'b0, g_channel} + 11'd1;
    end
  end

  // Schedule checks
  // A bank never gets a read and a write in one cycle, and no channel is still in the pipeline when
  // the next frame resets K.
  logic pipe_busy;

  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 1; k <= DEPTH; k++) begin
      pipe_busy = pipe_busy || pipe_valid[k] || pipe_end[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core_n) begin
      assert (!(read_request[0] && write_request[0]));
      assert (!(read_request[1] && write_request[1]));
      assert (!(g_valid && (g_channel != expected_channel[9:0] || expected_channel > 11'd1023)));
      assert (!(f_start && pipe_busy));
    end
  end

endmodule
