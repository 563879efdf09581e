// Rivulet-DAS: spatial-FFT strain processor for one fiber of a DAS interrogator. ADC records are cut into
// overlapping segments, transformed along range, band-selected around the spatial carrier and turned into
// per-channel phase, gauge difference and unwrapped strain rate, one 1,024-channel frame per pulse.
module rivulet_das (
  // south: clock, stop and scan
  input  logic        clk_core,
  input  logic        stop_req,
  output logic        stop_ack,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // north: reset and APB4
  input  logic        por_n,
  input  logic        clk_apb,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // west: ADC
  input  logic        clk_adc,
  input  logic        adc_clk_ok,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        adc_marker,
  // east: AXI4-Stream
  input  logic        clk_out,
  output logic [31:0] axis_tdata,
  output logic        axis_tvalid,
  output logic        axis_tlast,
  input  logic        axis_tready
);

  import rivulet_pkg::*;

  // Clocks and resets
  logic clk_core_root;
  logic clk_adc_root;
  logic clk_out_root;
  logic clk_apb_root;
  logic apb_rst_n;
  logic core_rst_n;
  logic adc_rst_n;
  logic out_rst_n;
  logic apb_por_rst_n;
  logic core_por_rst_n;
  logic adc_por_rst_n;
  logic out_por_rst_n;
  logic core_quiesce;
  logic adc_reset_req;
  logic out_reset_req;
  logic stop_req_sync;
  logic core_in_reset;
  logic adc_in_reset;
  logic out_in_reset;
  logic adc_clk_lost;
  logic out_clk_lost;
  logic ctrl_core_rst;
  logic ctrl_adc_rst;
  logic ctrl_out_rst;
  logic ring_clear_done;
  logic out_clear_done;
  logic adc_clk_toggle;
  logic out_clk_toggle;

  // Configuration and status
  logic [6:0] cfg_k_c;
  logic [3:0] cfg_gm1;
  logic cfg_changed;
  logic cfg_taken;
  logic ev_frame_start;
  logic ev_frame_abort;
  logic ev_frame_done;
  logic [12:0] frame_cycles;
  logic ev_frame_sent;
  logic ev_frame_dropped;

  // Ring
  logic fb_wr_men;
  logic fb_wr_en;
  logic [9:0] fb_wr_addr;
  logic [24:0] fb_wr_data;
  logic fb_rd_men;
  logic fb_rd_en;
  logic [9:0] fb_rd_addr;
  logic [24:0] fb_rd_data;
  logic [10:0] adc_wr_ptr_gray;
  logic [10:0] core_rd_ptr_gray;
  logic adc_overrun;
  logic ring_clr_req;
  logic ring_clr_ack;

  // Processing chain
  logic s_start;
  logic s_valid;
  logic [31:0] s_data;
  logic [TAG_W-1:0] seg_tag;
  logic seg_tag_strobe;
  logic p16_start;
  logic p16_valid;
  logic [31:0] p16_data;
  logic tw_start;
  logic tw_valid;
  logic [31:0] tw_data;
  logic tp_start;
  logic tp_valid;
  logic [31:0] tp_data;
  logic [TAG_W-1:0] tp_tag;
  logic p8_start;
  logic p8_valid;
  logic [31:0] p8_data;
  logic [TAG_W-1:0] p8_tag;
  logic bs_start;
  logic bs_beat;
  logic bs_valid;
  logic [31:0] bs_data;
  logic [TAG_W-1:0] bs_tag;
  logic if_start;
  logic if_beat;
  logic if_valid;
  logic [31:0] if_data;
  logic [TAG_W-1:0] if_tag;
  logic cd_start;
  logic cd_beat;
  logic cd_valid;
  logic [15:0] cd_angle;
  logic [TAG_W-1:0] cd_tag;
  logic g_valid;
  logic [9:0] g_channel;
  logic [15:0] g_phase;
  logic f_start;
  logic f_prime;
  logic [1:0] f_missed;
  logic f_end;
  logic f_abort;
  logic ch_valid;
  logic [9:0] ch_index;
  logic [15:0] ch_rate;
  logic fr_start;
  logic fr_end;
  logic fr_abort;
  logic [10:0] fr_count;
  logic fr_primed;
  logic st_end;
  logic st_abort;
  logic [10:0] st_count;
  logic st_cut;

  // Output buffer
  logic ob_wr_men;
  logic ob_wr_en;
  logic [8:0] ob_wr_addr;
  logic [31:0] ob_wr_data;
  logic [9:0] ob_wr_ptr_gray;
  logic [9:0] ob_rd_ptr_gray;
  logic ob_clr_req;
  logic ob_clr_ack;
  logic ob_rd_men;
  logic ob_rd_en;
  logic [8:0] ob_rd_addr;
  logic [31:0] ob_rd_data;

  // Reset and clock controller
  rst_clk_ctrl u_rst_clk_ctrl (
    .clk_core_in(clk_core),
    .clk_adc_in(clk_adc),
    .clk_out_in(clk_out),
    .clk_apb_in(clk_apb),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_core(clk_core_root),
    .clk_adc(clk_adc_root),
    .clk_out(clk_out_root),
    .clk_apb(clk_apb_root),
    .por_n(por_n),
    .apb_presetn(apb_presetn),
    .adc_clk_ok(adc_clk_ok),
    .ctrl_core_rst(ctrl_core_rst),
    .ctrl_adc_rst(ctrl_adc_rst),
    .ctrl_out_rst(ctrl_out_rst),
    .ring_clear_done(ring_clear_done),
    .out_clear_done(out_clear_done),
    .adc_clk_toggle(adc_clk_toggle),
    .out_clk_toggle(out_clk_toggle),
    .stop_req(stop_req),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .adc_rst_n(adc_rst_n),
    .out_rst_n(out_rst_n),
    .apb_por_rst_n(apb_por_rst_n),
    .core_por_rst_n(core_por_rst_n),
    .adc_por_rst_n(adc_por_rst_n),
    .out_por_rst_n(out_por_rst_n),
    .core_quiesce(core_quiesce),
    .adc_reset_req(adc_reset_req),
    .out_reset_req(out_reset_req),
    .stop_req_sync(stop_req_sync),
    .core_in_reset(core_in_reset),
    .adc_in_reset(adc_in_reset),
    .out_in_reset(out_in_reset),
    .adc_clk_lost(adc_clk_lost),
    .out_clk_lost(out_clk_lost)
  );

  // APB registers
  apb_regs u_apb_regs (
    .clk_apb(clk_apb_root),
    .apb_rst_n(apb_rst_n),
    .apb_por_rst_n(apb_por_rst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl_core_rst(ctrl_core_rst),
    .ctrl_adc_rst(ctrl_adc_rst),
    .ctrl_out_rst(ctrl_out_rst),
    .core_in_reset(core_in_reset),
    .adc_in_reset(adc_in_reset),
    .out_in_reset(out_in_reset),
    .stop_ack(stop_ack),
    .adc_clk_lost(adc_clk_lost),
    .out_clk_lost(out_clk_lost),
    .clk_core(clk_core_root),
    .core_por_rst_n(core_por_rst_n),
    .cfg_k_c(cfg_k_c),
    .cfg_gm1(cfg_gm1),
    .cfg_changed(cfg_changed),
    .cfg_taken(cfg_taken),
    .ev_frame_start(ev_frame_start),
    .ev_frame_abort(ev_frame_abort),
    .ev_frame_cut(st_cut),
    .ev_frame_primed(fr_primed),
    .ev_frame_done(ev_frame_done),
    .frame_cycles(frame_cycles),
    .ev_frame_sent(ev_frame_sent),
    .ev_frame_dropped(ev_frame_dropped),
    .fr_end(st_end),
    .fr_abort(st_abort),
    .fr_count(st_count)
  );

  // West: capture and ring
  adc_capture u_adc_capture (
    .clk(clk_adc_root),
    .rst_n(adc_rst_n),
    .por_rst_n(adc_por_rst_n),
    .adc_i(adc_i),
    .adc_q(adc_q),
    .adc_marker(adc_marker),
    .fb_wr_men(fb_wr_men),
    .fb_wr_en(fb_wr_en),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_data(fb_wr_data),
    .adc_wr_ptr_gray(adc_wr_ptr_gray),
    .core_rd_ptr_gray(core_rd_ptr_gray),
    .ring_clr_req(ring_clr_req),
    .ring_clr_ack(ring_clr_ack),
    .adc_overrun(adc_overrun),
    .clk_toggle(adc_clk_toggle)
  );

  frame_buffer u_frame_buffer (
    .test_mode(test_mode),
    .wr_clk(clk_adc_root),
    .wr_men(fb_wr_men),
    .wr_en(fb_wr_en),
    .wr_addr(fb_wr_addr),
    .wr_data(fb_wr_data),
    .rd_clk(clk_core_root),
    .rd_rst_n(core_rst_n),
    .rd_men(fb_rd_men),
    .rd_en(fb_rd_en),
    .rd_addr(fb_rd_addr),
    .rd_data(fb_rd_data)
  );

  seg_reader u_seg_reader (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_rst_n(core_por_rst_n),
    .test_mode(test_mode),
    .fb_rd_men(fb_rd_men),
    .fb_rd_en(fb_rd_en),
    .fb_rd_addr(fb_rd_addr),
    .fb_rd_data(fb_rd_data),
    .adc_wr_ptr_gray(adc_wr_ptr_gray),
    .core_rd_ptr_gray(core_rd_ptr_gray),
    .adc_overrun(adc_overrun),
    .adc_reset_req(adc_reset_req),
    .ring_clr_req(ring_clr_req),
    .ring_clr_ack(ring_clr_ack),
    .ring_clear_done(ring_clear_done),
    .cfg_k_c(cfg_k_c),
    .cfg_gm1(cfg_gm1),
    .cfg_changed(cfg_changed),
    .cfg_taken(cfg_taken),
    .stop_req_sync(stop_req_sync),
    .stop_ack(stop_ack),
    .s_start(s_start),
    .s_valid(s_valid),
    .s_data(s_data),
    .seg_tag(seg_tag),
    .seg_tag_strobe(seg_tag_strobe),
    .ev_frame_start(ev_frame_start),
    .ev_frame_abort(ev_frame_abort),
    .ev_frame_primed(),
    .ev_frame_done(ev_frame_done),
    .frame_cycles(frame_cycles)
  );

  // Spatial FFT
  fft_pass16 u_fft_pass16 (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(s_start),
    .in_valid(s_valid),
    .in_data(s_data),
    .out_start(p16_start),
    .out_valid(p16_valid),
    .out_data(p16_data)
  );

  twiddle u_twiddle (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(p16_start),
    .in_valid(p16_valid),
    .in_data(p16_data),
    .out_start(tw_start),
    .out_valid(tw_valid),
    .out_data(tw_data)
  );

  transpose u_transpose (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(tw_start),
    .in_valid(tw_valid),
    .in_data(tw_data),
    .seg_tag(seg_tag),
    .seg_tag_strobe(seg_tag_strobe),
    .out_start(tp_start),
    .out_valid(tp_valid),
    .out_data(tp_data),
    .out_tag(tp_tag)
  );

  fft_pass8 u_fft_pass8 (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(tp_start),
    .in_valid(tp_valid),
    .in_data(tp_data),
    .in_tag(tp_tag),
    .out_start(p8_start),
    .out_valid(p8_valid),
    .out_data(p8_data),
    .out_tag(p8_tag)
  );

  // Band select and inverse pass
  band_select u_band_select (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(p8_start),
    .in_valid(p8_valid),
    .in_data(p8_data),
    .in_tag(p8_tag),
    .out_start(bs_start),
    .out_beat(bs_beat),
    .out_valid(bs_valid),
    .out_data(bs_data),
    .out_tag(bs_tag)
  );

  ifft32 u_ifft32 (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(bs_start),
    .in_beat(bs_beat),
    .in_valid(bs_valid),
    .in_data(bs_data),
    .in_tag(bs_tag),
    .out_start(if_start),
    .out_beat(if_beat),
    .out_valid(if_valid),
    .out_data(if_data),
    .out_tag(if_tag)
  );

  // Phase, gauge and unwrapping
  cordic u_cordic (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(if_start),
    .in_beat(if_beat),
    .in_valid(if_valid),
    .in_data(if_data),
    .in_tag(if_tag),
    .out_start(cd_start),
    .out_beat(cd_beat),
    .out_valid(cd_valid),
    .out_angle(cd_angle),
    .out_tag(cd_tag)
  );

  gauge_diff u_gauge_diff (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .in_start(cd_start),
    .in_beat(cd_beat),
    .in_valid(cd_valid),
    .in_angle(cd_angle),
    .in_tag(cd_tag),
    .g_valid(g_valid),
    .g_channel(g_channel),
    .g_phase(g_phase),
    .f_start(f_start),
    .f_prime(f_prime),
    .f_missed(f_missed),
    .f_end(f_end),
    .f_abort(f_abort)
  );

  unwrapper u_unwrapper (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .g_valid(g_valid),
    .g_channel(g_channel),
    .g_phase(g_phase),
    .f_start(f_start),
    .f_prime(f_prime),
    .f_missed(f_missed),
    .f_end(f_end),
    .f_abort(f_abort),
    .ch_valid(ch_valid),
    .ch_index(ch_index),
    .ch_rate(ch_rate),
    .fr_start(fr_start),
    .fr_end(fr_end),
    .fr_abort(fr_abort),
    .fr_count(fr_count),
    .fr_primed(fr_primed),
    .st_end(st_end),
    .st_abort(st_abort),
    .st_count(st_count),
    .st_cut(st_cut)
  );

  // East: output buffer and AXI4-Stream
  out_writer u_out_writer (
    .clk(clk_core_root),
    .rst_n(core_rst_n),
    .por_n(core_por_rst_n),
    .test_mode(test_mode),
    .ch_valid(ch_valid),
    .ch_index(ch_index),
    .ch_rate(ch_rate),
    .fr_start(fr_start),
    .fr_end(fr_end),
    .ob_wr_men(ob_wr_men),
    .ob_wr_en(ob_wr_en),
    .ob_wr_addr(ob_wr_addr),
    .ob_wr_data(ob_wr_data),
    .ob_wr_ptr_gray(ob_wr_ptr_gray),
    .ob_rd_ptr_gray(ob_rd_ptr_gray),
    .ob_clr_req(ob_clr_req),
    .ob_clr_ack(ob_clr_ack),
    .out_reset_req(out_reset_req),
    .out_clear_done(out_clear_done),
    .ev_frame_sent(ev_frame_sent),
    .ev_frame_dropped(ev_frame_dropped)
  );

  ram_2p_512x32 u_out_buffer (
    .test_mode(test_mode),
    .wr_clk(clk_core_root),
    .wr_men(ob_wr_men),
    .wr_en(ob_wr_en),
    .wr_addr(ob_wr_addr),
    .wr_data(ob_wr_data),
    .rd_clk(clk_out_root),
    .rd_rst_n(out_rst_n),
    .rd_men(ob_rd_men),
    .rd_en(ob_rd_en),
    .rd_addr(ob_rd_addr),
    .rd_data(ob_rd_data)
  );

  axis_tx u_axis_tx (
    .clk(clk_out_root),
    .rst_n(out_rst_n),
    .por_rst_n(out_por_rst_n),
    .ob_rd_men(ob_rd_men),
    .ob_rd_en(ob_rd_en),
    .ob_rd_addr(ob_rd_addr),
    .ob_rd_data(ob_rd_data),
    .ob_wr_ptr_gray(ob_wr_ptr_gray),
    .ob_rd_ptr_gray(ob_rd_ptr_gray),
    .ob_clr_req(ob_clr_req),
    .ob_clr_ack(ob_clr_ack),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tlast(axis_tlast),
    .axis_tready(axis_tready),
    .clk_toggle(out_clk_toggle)
  );

  // South: scan outputs
  // Each chain's last flop is joined to its gate's B input when the chains are stitched; the gates hold the
  // outputs low whenever test_mode is low
  for (genvar chain = 0; chain < 8; chain++) begin : g_scan_out
    sg13g2_and2_1 u_scan_out_gate (
      .A(test_mode),
      .B(1'b0),
      .X(scan_out[chain])
    );
  end

endmodule
