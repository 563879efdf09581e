// Reset and clock controller. The four domain clocks leave through test muxes, every domain reset asserts
// asynchronously and releases through a two-flop synchronizer and a 16-cycle release counter, in the order
// APB, core, then ADC and output. An ADC or output reset is raised as a request to the core, which finishes
// or abandons its frame and clears the shared pointer pair; the partner domain is released only after that.
// Asynchronous reset sources pass a reset synchronizer in clk_core first, so a pulse of any length is held
// until clk_core has seen it, even when it falls while clk_core is stopped.
module rst_clk_ctrl (
  input  logic clk_core_in,
  input  logic clk_adc_in,
  input  logic clk_out_in,
  input  logic clk_apb_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_core,
  output logic clk_adc,
  output logic clk_out,
  output logic clk_apb,

  input  logic por_n,
  input  logic apb_presetn,
  input  logic adc_clk_ok,
  input  logic ctrl_core_rst,
  input  logic ctrl_adc_rst,
  input  logic ctrl_out_rst,
  input  logic ring_clear_done,
  input  logic out_clear_done,
  input  logic adc_clk_toggle,
  input  logic out_clk_toggle,
  input  logic stop_req,

  output logic apb_rst_n,
  output logic core_rst_n,
  output logic adc_rst_n,
  output logic out_rst_n,
  output logic apb_por_rst_n,
  output logic core_por_rst_n,
  output logic adc_por_rst_n,
  output logic out_por_rst_n,

  output logic core_quiesce,
  output logic adc_reset_req,
  output logic out_reset_req,
  output logic stop_req_sync,

  output logic core_in_reset,
  output logic adc_in_reset,
  output logic out_in_reset,
  output logic adc_clk_lost,
  output logic out_clk_lost
);

  localparam int RELEASE_CYCLES = 16;
  localparam int MONITOR_CYCLES = 8;

  // Clock roots
  clock_mux u_core_clock_mux (
    .clk_func(clk_core_in),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk(clk_core)
  );

  clock_mux u_adc_clock_mux (
    .clk_func(clk_adc_in),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk(clk_adc)
  );

  clock_mux u_out_clock_mux (
    .clk_func(clk_out_in),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk(clk_out)
  );

  clock_mux u_apb_clock_mux (
    .clk_func(clk_apb_in),
    .clk_test(scan_clk),
    .select(test_mode),
    .clk(clk_apb)
  );

  // Power-on resets per domain
  reset_sync u_apb_por_sync (
    .clk(clk_apb),
    .arst_n(por_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(apb_por_rst_n)
  );

  reset_sync u_core_por_sync (
    .clk(clk_core),
    .arst_n(por_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(core_por_rst_n)
  );

  reset_sync u_adc_por_sync (
    .clk(clk_adc),
    .arst_n(por_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(adc_por_rst_n)
  );

  reset_sync u_out_por_sync (
    .clk(clk_out),
    .arst_n(por_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(out_por_rst_n)
  );

  // APB domain
  logic apb_source_n;
  logic apb_arst_n;

  assign apb_source_n = por_n & apb_presetn;

  reset_mux u_apb_source_mux (
    .rst_func_n(apb_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(apb_arst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(clk_apb),
    .arst_n(apb_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(apb_rst_n)
  );

  // Source catchers in clk_core
  // Each holds its source low until two clk_core edges after it has gone, so that the following
  // synchronizer sees even a pulse that began and ended while clk_core was stopped.
  logic core_source_n;
  logic adc_source_n;
  logic out_source_n;
  logic core_source_arst_n;
  logic adc_source_arst_n;
  logic out_source_arst_n;
  logic core_catch_n;
  logic adc_catch_n;
  logic out_catch_n;

  assign core_source_n = por_n & ~ctrl_core_rst;
  assign adc_source_n = por_n & adc_clk_ok & ~ctrl_adc_rst;
  assign out_source_n = por_n & ~ctrl_out_rst;

  reset_mux u_core_source_mux (
    .rst_func_n(core_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(core_source_arst_n)
  );

  reset_mux u_adc_source_mux (
    .rst_func_n(adc_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(adc_source_arst_n)
  );

  reset_mux u_out_source_mux (
    .rst_func_n(out_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(out_source_arst_n)
  );

  reset_sync u_core_catch (
    .clk(clk_core),
    .arst_n(core_source_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(core_catch_n)
  );

  reset_sync u_adc_catch (
    .clk(clk_core),
    .arst_n(adc_source_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(adc_catch_n)
  );

  reset_sync u_out_catch (
    .clk(clk_core),
    .arst_n(out_source_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(out_catch_n)
  );

  // Synchronized levels in clk_core
  logic [4:0] core_levels_sync;
  logic core_request;
  logic adc_external;
  logic out_external;
  logic apb_ready;
  logic adc_toggle_sync;
  logic out_toggle_sync;

  // The catcher outputs assert asynchronously, so they are synchronized again before use as data
  sync2 #(
    .WIDTH(5),
    .RESET_VALUE(5'b00000)
  ) u_core_level_sync (
    .clk(clk_core),
    .rst_n(core_por_rst_n),
    .d({out_catch_n, adc_catch_n, core_catch_n, apb_rst_n, stop_req}),
    .q(core_levels_sync)
  );

  assign stop_req_sync = core_levels_sync[0];
  assign apb_ready = core_levels_sync[1];
  assign core_request = ~core_levels_sync[2];
  assign adc_external = ~core_levels_sync[3];
  assign out_external = ~core_levels_sync[4];

  sync2 #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_toggle_sync (
    .clk(clk_core),
    .rst_n(core_por_rst_n),
    .d({out_clk_toggle, adc_clk_toggle}),
    .q({out_toggle_sync, adc_toggle_sync})
  );

  // Core sequencer
  // The quiesce register rises one cycle before the core reset so that units stop their macro writes.
  logic core_quiesce_q;
  logic core_rst_q;
  logic [3:0] core_count;

  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      core_quiesce_q <= 1'b1;
      core_rst_q <= 1'b0;
      core_count <= '0;
    end else begin
      core_quiesce_q <= core_request;
      if (core_quiesce_q) begin
        core_rst_q <= 1'b0;
        core_count <= '0;
      end else if (!core_rst_q) begin
        if (!apb_ready) begin
          core_count <= '0;
        end else begin
          core_count <= core_count + 4'd1;
          if (core_count == 4'(RELEASE_CYCLES - 1)) begin
            core_rst_q <= 1'b1;
          end
        end
      end
    end
  end

  assign core_quiesce = core_quiesce_q;
  assign core_in_reset = ~core_rst_q;

  reset_mux u_core_reset_mux (
    .rst_func_n(core_rst_q),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(core_rst_n)
  );

  // Clock monitors
  logic adc_toggle_last;
  logic out_toggle_last;
  logic [3:0] adc_quiet;
  logic [3:0] out_quiet;

  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      adc_toggle_last <= 1'b0;
      out_toggle_last <= 1'b0;
      adc_quiet <= '0;
      out_quiet <= '0;
    end else begin
      adc_toggle_last <= adc_toggle_sync;
      out_toggle_last <= out_toggle_sync;

      if (adc_toggle_sync != adc_toggle_last) begin
        adc_quiet <= '0;
      end else if (adc_quiet != 4'(MONITOR_CYCLES)) begin
        adc_quiet <= adc_quiet + 4'd1;
      end

      if (out_toggle_sync != out_toggle_last) begin
        out_quiet <= '0;
      end else if (out_quiet != 4'(MONITOR_CYCLES)) begin
        out_quiet <= out_quiet + 4'd1;
      end
    end
  end

  logic adc_lost_now;
  logic out_lost_now;

  assign adc_lost_now = (adc_quiet == 4'(MONITOR_CYCLES));
  assign out_lost_now = (out_quiet == 4'(MONITOR_CYCLES));

  // Status copies for clk_apb come straight from flops, as a synchronizer input must
  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      adc_clk_lost <= 1'b0;
      out_clk_lost <= 1'b0;
    end else begin
      adc_clk_lost <= adc_lost_now;
      out_clk_lost <= out_lost_now;
    end
  end

  // Partner reset requests
  // A request rises only while the core's done flag is low and falls only once done is high and every
  // source has gone, so a stale done from the previous request is never taken for a new clear.
  logic adc_source;
  logic out_source;
  logic adc_req_q;
  logic out_req_q;

  assign adc_source = adc_external | adc_lost_now | core_in_reset | core_quiesce_q;
  assign out_source = out_external | out_lost_now | core_in_reset | core_quiesce_q;

  always_ff @(posedge clk_core or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      adc_req_q <= 1'b1;
      out_req_q <= 1'b1;
    end else begin
      if (!adc_req_q && adc_source && !ring_clear_done) begin
        adc_req_q <= 1'b1;
      end else if (adc_req_q && !adc_source && ring_clear_done) begin
        adc_req_q <= 1'b0;
      end

      if (!out_req_q && out_source && !out_clear_done) begin
        out_req_q <= 1'b1;
      end else if (out_req_q && !out_source && out_clear_done) begin
        out_req_q <= 1'b0;
      end
    end
  end

  assign adc_reset_req = adc_req_q;
  assign out_reset_req = out_req_q;

  // Release permits
  // Cleared straight from the catchers, so the partner reset asserts even with clk_core stopped.
  logic adc_allow_q;
  logic out_allow_q;

  always_ff @(posedge clk_core or negedge adc_catch_n) begin
    if (!adc_catch_n) begin
      adc_allow_q <= 1'b0;
    end else begin
      adc_allow_q <= ~adc_req_q & ~adc_source;
    end
  end

  always_ff @(posedge clk_core or negedge out_catch_n) begin
    if (!out_catch_n) begin
      out_allow_q <= 1'b0;
    end else begin
      out_allow_q <= ~out_req_q & ~out_source;
    end
  end

  // ADC domain
  logic adc_domain_source_n;
  logic adc_domain_arst_n;
  logic adc_sync_n;
  logic adc_rst_q;
  logic [3:0] adc_count;

  assign adc_domain_source_n = por_n & adc_clk_ok & adc_allow_q;

  reset_mux u_adc_domain_mux (
    .rst_func_n(adc_domain_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(adc_domain_arst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk(clk_adc),
    .arst_n(adc_domain_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(adc_sync_n)
  );

  always_ff @(posedge clk_adc or negedge adc_sync_n) begin
    if (!adc_sync_n) begin
      adc_rst_q <= 1'b0;
      adc_count <= '0;
    end else if (!adc_rst_q) begin
      adc_count <= adc_count + 4'd1;
      if (adc_count == 4'(RELEASE_CYCLES - 1)) begin
        adc_rst_q <= 1'b1;
      end
    end
  end

  assign adc_in_reset = ~adc_rst_q;

  reset_mux u_adc_reset_mux (
    .rst_func_n(adc_rst_q),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(adc_rst_n)
  );

  // Output domain
  logic out_domain_source_n;
  logic out_domain_arst_n;
  logic out_sync_n;
  logic out_rst_q;
  logic [3:0] out_count;

  assign out_domain_source_n = por_n & out_allow_q;

  reset_mux u_out_domain_mux (
    .rst_func_n(out_domain_source_n),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(out_domain_arst_n)
  );

  reset_sync u_out_reset_sync (
    .clk(clk_out),
    .arst_n(out_domain_arst_n),
    .test_mode(test_mode),
    .test_rst_n(por_n),
    .rst_n(out_sync_n)
  );

  always_ff @(posedge clk_out or negedge out_sync_n) begin
    if (!out_sync_n) begin
      out_rst_q <= 1'b0;
      out_count <= '0;
    end else if (!out_rst_q) begin
      out_count <= out_count + 4'd1;
      if (out_count == 4'(RELEASE_CYCLES - 1)) begin
        out_rst_q <= 1'b1;
      end
    end
  end

  assign out_in_reset = ~out_rst_q;

  reset_mux u_out_reset_mux (
    .rst_func_n(out_rst_q),
    .rst_test_n(por_n),
    .select(test_mode),
    .rst_n(out_rst_n)
  );

endmodule
