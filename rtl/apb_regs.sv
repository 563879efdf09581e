// APB4 register slave in clk_apb, with the configuration receiver and the status counters in clk_core.
// CTRL.APPLY copies CONFIG into a held register and raises a four-phase request; the core loads its working
// configuration from the held copy under the synchronized request and acknowledges. The counters are copied
// into a held bank in clk_core and handed to clk_apb by a request toggle, so every read sees one snapshot.
// Transfer and status registers are reset only by the power-on resets, so a domain reset never cuts a transfer.
module apb_regs (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_por_rst_n,
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Reserved data bits, the upper strobes and PPROT are not used by any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        ctrl_core_rst,
  output logic        ctrl_adc_rst,
  output logic        ctrl_out_rst,

  input  logic        core_in_reset,
  input  logic        adc_in_reset,
  input  logic        out_in_reset,
  input  logic        stop_ack,
  input  logic        adc_clk_lost,
  input  logic        out_clk_lost,

  input  logic        clk_core,
  input  logic        core_por_rst_n,
  output logic [6:0]  cfg_k_c,
  output logic [3:0]  cfg_gm1,
  output logic        cfg_changed,
  input  logic        cfg_taken,

  input  logic        ev_frame_start,
  input  logic        ev_frame_abort,
  input  logic        ev_frame_cut,
  input  logic        ev_frame_primed,
  input  logic        ev_frame_done,
  input  logic [12:0] frame_cycles,
  input  logic        ev_frame_sent,
  input  logic        ev_frame_dropped,
  input  logic        fr_end,
  input  logic        fr_abort,
  input  logic [10:0] fr_count
);

  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
  localparam logic [6:0] CARRIER_RESET = 7'd32;
  localparam logic [3:0] GAUGE_RESET = 4'd3;
  localparam int SNAP_W = 104;

  // Address decode
  logic setup;
  logic access;
  logic [9:0] word;
  logic mapped;
  logic read_only;
  logic decode_error;

  assign setup = apb_psel & ~apb_penable;
  assign access = apb_psel & apb_penable;
  assign word = apb_paddr[11:2];
  assign mapped = (apb_paddr[1:0] == 2'b00) && (word <= 10'd10);
  assign read_only = (word != 10'd1) && (word != 10'd2);
  assign decode_error = ~mapped | (apb_pwrite & read_only);

  // Register writes
  logic write_ctrl;
  logic write_config;
  logic [2:0] ctrl_reset_bits;
  logic [6:0] carrier;
  logic [3:0] gauge;

  // Ready and completion
  // PREADY is low while the APB domain is in reset and in the first cycle after it, so that a transfer
  // whose setup phase fell inside the reset waits one cycle; that cycle then takes the setup's place.
  logic ready_q;
  logic late_setup;
  logic complete;

  assign late_setup = access & ~ready_q;
  assign complete = access & ready_q;

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign write_ctrl = complete & apb_pwrite & ~decode_error & (word == 10'd1);
  assign write_config = complete & apb_pwrite & ~decode_error & (word == 10'd2);

  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_reset_bits <= '0;
      carrier <= CARRIER_RESET;
      gauge <= GAUGE_RESET;
    end else begin
      if (write_ctrl && apb_pstrb[0]) begin
        ctrl_reset_bits <= apb_pwdata[3:1];
      end
      if (write_config && apb_pstrb[0]) begin
        carrier <= apb_pwdata[6:0];
      end
      if (write_config && apb_pstrb[1]) begin
        gauge <= apb_pwdata[11:8];
      end
    end
  end

  assign ctrl_core_rst = ctrl_reset_bits[0];
  assign ctrl_adc_rst = ctrl_reset_bits[1];
  assign ctrl_out_rst = ctrl_reset_bits[2];

  // Apply request, APB side
  logic apply_req_q;
  logic apply_ack_q;
  logic apply_ack_sync;
  logic apply_pending;
  logic apply_load;
  logic held_clk;
  logic [10:0] held_config;

  assign apply_pending = apply_req_q | apply_ack_sync;
  assign apply_load = write_ctrl & apb_pstrb[0] & apb_pwdata[0] & ~apply_pending;

  sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_apply_ack_sync (
    .clk(clk_apb),
    .rst_n(apb_por_rst_n),
    .d(apply_ack_q),
    .q(apply_ack_sync)
  );

  always_ff @(posedge clk_apb or negedge apb_por_rst_n) begin
    if (!apb_por_rst_n) begin
      apply_req_q <= 1'b0;
    end else if (apply_load) begin
      apply_req_q <= 1'b1;
    end else if (apply_ack_sync) begin
      apply_req_q <= 1'b0;
    end
  end

  clock_gate u_held_config_gate (
    .clk(clk_apb),
    .enable(apply_load),
    .reset_n(apb_por_rst_n),
    .test_enable(test_mode),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk or negedge apb_por_rst_n) begin
    if (!apb_por_rst_n) begin
      held_config <= {GAUGE_RESET, CARRIER_RESET};
    end else begin
      held_config <= {gauge, carrier};
    end
  end

  // Apply receiver, core side
  logic apply_req_sync;
  logic core_load;
  logic working_clk;
  logic [10:0] working_config;

  sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_apply_req_sync (
    .clk(clk_core),
    .rst_n(core_por_rst_n),
    .d(apply_req_q),
    .q(apply_req_sync)
  );

  assign core_load = apply_req_sync & ~apply_ack_q;

  clock_gate u_working_config_gate (
    .clk(clk_core),
    .enable(core_load),
    .reset_n(core_por_rst_n),
    .test_enable(test_mode),
    .gclk(working_clk)
  );

  always_ff @(posedge working_clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      working_config <= {GAUGE_RESET, CARRIER_RESET};
    end else begin
      working_config <= held_config;
    end
  end

  // A load that changes the value wins over a take in the same cycle, because the reader took the old one
  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      apply_ack_q <= 1'b0;
      cfg_changed <= 1'b1;
    end else begin
      apply_ack_q <= apply_req_sync;
      if (core_load && (held_config != working_config)) begin
        cfg_changed <= 1'b1;
      end else if (cfg_taken) begin
        cfg_changed <= 1'b0;
      end
    end
  end

  assign cfg_k_c = working_config[6:0];
  assign cfg_gm1 = working_config[10:7];

  // Status counters
  logic [15:0] frames_sent;
  logic [15:0] frames_aborted;
  logic [15:0] frames_dropped;
  logic [15:0] frames_primed;
  logic [12:0] last_frame_cycles;
  logic [10:0] abort_channels;
  logic [15:0] frames_started;

  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      frames_sent <= '0;
      frames_aborted <= '0;
      frames_dropped <= '0;
      frames_primed <= '0;
      last_frame_cycles <= '0;
      abort_channels <= '0;
      frames_started <= '0;
    end else begin
      if (ev_frame_sent) begin
        frames_sent <= frames_sent + 16'd1;
      end
      if (ev_frame_abort || ev_frame_cut) begin
        frames_aborted <= frames_aborted + 16'd1;
      end
      if (ev_frame_dropped) begin
        frames_dropped <= frames_dropped + 16'd1;
      end
      if (ev_frame_primed) begin
        frames_primed <= frames_primed + 16'd1;
      end
      if (ev_frame_done) begin
        last_frame_cycles <= frame_cycles;
      end
      if (fr_end && fr_abort) begin
        abort_channels <= fr_count;
      end
      if (ev_frame_start) begin
        frames_started <= frames_started + 16'd1;
      end
    end
  end

  // Status snapshot, core side
  // A new snapshot is taken only once the APB side has acknowledged the previous one, so the held bank
  // is stable whenever clk_apb copies it.
  logic snap_req_q;
  logic snap_ack_q;
  logic snap_ack_sync;
  logic snap_idle;
  logic snap_core_clk;
  logic [SNAP_W-1:0] snap_live;
  logic [SNAP_W-1:0] snap_held;

  assign snap_live = {frames_started, abort_channels, last_frame_cycles, frames_primed, frames_dropped,
                      frames_aborted, frames_sent};
  assign snap_idle = (snap_ack_sync == snap_req_q);

  sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_snap_ack_sync (
    .clk(clk_core),
    .rst_n(core_por_rst_n),
    .d(snap_ack_q),
    .q(snap_ack_sync)
  );

  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      snap_req_q <= 1'b0;
    end else if (snap_idle) begin
      snap_req_q <= ~snap_req_q;
    end
  end

  clock_gate u_snap_core_gate (
    .clk(clk_core),
    .enable(snap_idle),
    .reset_n(core_por_rst_n),
    .test_enable(test_mode),
    .gclk(snap_core_clk)
  );

  always_ff @(posedge snap_core_clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      snap_held <= '0;
    end else begin
      snap_held <= snap_live;
    end
  end

  // Status snapshot, APB side
  logic snap_req_sync;
  logic snap_new;
  logic snap_apb_clk;
  logic [SNAP_W-1:0] snap_bank;

  sync2 #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_snap_req_sync (
    .clk(clk_apb),
    .rst_n(apb_por_rst_n),
    .d(snap_req_q),
    .q(snap_req_sync)
  );

  assign snap_new = (snap_req_sync != snap_ack_q);

  always_ff @(posedge clk_apb or negedge apb_por_rst_n) begin
    if (!apb_por_rst_n) begin
      snap_ack_q <= 1'b0;
    end else begin
      snap_ack_q <= snap_req_sync;
    end
  end

  clock_gate u_snap_apb_gate (
    .clk(clk_apb),
    .enable(snap_new),
    .reset_n(apb_por_rst_n),
    .test_enable(test_mode),
    .gclk(snap_apb_clk)
  );

  always_ff @(posedge snap_apb_clk or negedge apb_por_rst_n) begin
    if (!apb_por_rst_n) begin
      snap_bank <= '0;
    end else begin
      snap_bank <= snap_held;
    end
  end

  // Status levels
  logic [5:0] status_sync;

  sync2 #(
    .WIDTH(6),
    .RESET_VALUE(6'b000111)
  ) u_status_sync (
    .clk(clk_apb),
    .rst_n(apb_por_rst_n),
    .d({out_clk_lost, adc_clk_lost, stop_ack, out_in_reset, adc_in_reset, core_in_reset}),
    .q(status_sync)
  );

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word)
      10'd0: read_data = ID_VALUE;
      10'd1: read_data = {28'd0, ctrl_reset_bits, apply_pending};
      10'd2: read_data = {20'd0, gauge, 1'b0, carrier};
      10'd3: read_data = {25'd0, status_sync, apply_pending};
      10'd4: read_data = {16'd0, snap_bank[15:0]};
      10'd5: read_data = {16'd0, snap_bank[31:16]};
      10'd6: read_data = {16'd0, snap_bank[47:32]};
      10'd7: read_data = {16'd0, snap_bank[63:48]};
      10'd8: read_data = {19'd0, snap_bank[76:64]};
      10'd9: read_data = {21'd0, snap_bank[87:77]};
      10'd10: read_data = {16'd0, snap_bank[103:88]};
      default: read_data = '0;
    endcase
  end

  // Outputs are registered in the setup phase and held through the access phase
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (setup || late_setup) begin
      apb_prdata <= (apb_pwrite || !mapped) ? 32'd0 : read_data;
      apb_pslverr <= decode_error;
    end else if (!access) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  assign apb_pready = ready_q;

endmodule
