diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-23 15:28:28.517117519 +0000
+++ b/rtl/apb_regs.sv	2026-12-23 15:29:20.802787107 +0000
@@ -1,6 +1,6 @@
 // APB4 register slave in clk_apb, with the configuration receiver and the status counters in clk_core.
-// CTRL.APPLY copies CONFIG into a held register and raises a four-phase request; the core loads its working
-// configuration from the held copy under the synchronized request and acknowledges. The counters are copied
+// CTRL.APPLY copies CONFIG and OUTLIER into a held register and raises a four-phase request; the core loads
+// its working configuration from the held copy under the synchronized request and acknowledges. The counters are copied
 // into a held bank in clk_core and handed to clk_apb by a request toggle, so every read sees one snapshot.
 // Transfer and status registers are reset only by the power-on resets, so a domain reset never cuts a transfer.
 module apb_regs (
@@ -38,6 +38,8 @@
   input  logic        core_por_rst_n,
   output logic [6:0]  cfg_k_c,
   output logic [3:0]  cfg_gm1,
+  output logic [1:0]  cfg_factor,
+  output logic [3:0]  cfg_run_limit,
   output logic        cfg_changed,
   input  logic        cfg_taken,
 
@@ -54,9 +56,12 @@
   input  logic [10:0] fr_count
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
   localparam logic [6:0] CARRIER_RESET = 7'd32;
   localparam logic [3:0] GAUGE_RESET = 4'd3;
+  localparam logic [1:0] FACTOR_RESET = 2'd1;
+  localparam logic [3:0] RUN_LIMIT_RESET = 4'd3;
+  localparam logic [16:0] CONFIG_RESET = {RUN_LIMIT_RESET, FACTOR_RESET, GAUGE_RESET, CARRIER_RESET};
   localparam int SNAP_W = 104;
 
   // Address decode
@@ -70,16 +75,19 @@
   assign setup = apb_psel & ~apb_penable;
   assign access = apb_psel & apb_penable;
   assign word = apb_paddr[11:2];
-  assign mapped = (apb_paddr[1:0] == 2'b00) && (word <= 10'd10);
-  assign read_only = (word != 10'd1) && (word != 10'd2);
+  assign mapped = (apb_paddr[1:0] == 2'b00) && (word <= 10'd11);
+  assign read_only = (word != 10'd1) && (word != 10'd2) && (word != 10'd11);
   assign decode_error = ~mapped | (apb_pwrite & read_only);
 
   // Register writes
   logic write_ctrl;
   logic write_config;
+  logic write_outlier;
   logic [2:0] ctrl_reset_bits;
   logic [6:0] carrier;
   logic [3:0] gauge;
+  logic [1:0] factor;
+  logic [3:0] run_limit;
 
   // Ready and completion
   // PREADY is low while the APB domain is in reset and in the first cycle after it, so that a transfer
@@ -101,12 +109,15 @@
 
   assign write_ctrl = complete & apb_pwrite & ~decode_error & (word == 10'd1);
   assign write_config = complete & apb_pwrite & ~decode_error & (word == 10'd2);
+  assign write_outlier = complete & apb_pwrite & ~decode_error & (word == 10'd11);
 
   always_ff @(posedge clk_apb or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       ctrl_reset_bits <= '0;
       carrier <= CARRIER_RESET;
       gauge <= GAUGE_RESET;
+      factor <= FACTOR_RESET;
+      run_limit <= RUN_LIMIT_RESET;
     end else begin
       if (write_ctrl && apb_pstrb[0]) begin
         ctrl_reset_bits <= apb_pwdata[3:1];
@@ -117,6 +128,12 @@
       if (write_config && apb_pstrb[1]) begin
         gauge <= apb_pwdata[11:8];
       end
+      if (write_outlier && apb_pstrb[0]) begin
+        factor <= apb_pwdata[1:0];
+      end
+      if (write_outlier && apb_pstrb[1]) begin
+        run_limit <= apb_pwdata[11:8];
+      end
     end
   end
 
@@ -131,7 +148,7 @@
   logic apply_pending;
   logic apply_load;
   logic held_clk;
-  logic [10:0] held_config;
+  logic [16:0] held_config;
 
   assign apply_pending = apply_req_q | apply_ack_sync;
   assign apply_load = write_ctrl & apb_pstrb[0] & apb_pwdata[0] & ~apply_pending;
@@ -166,9 +183,9 @@
 
   always_ff @(posedge held_clk or negedge apb_por_rst_n) begin
     if (!apb_por_rst_n) begin
-      held_config <= {GAUGE_RESET, CARRIER_RESET};
+      held_config <= CONFIG_RESET;
     end else begin
-      held_config <= {gauge, carrier};
+      held_config <= {run_limit, factor, gauge, carrier};
     end
   end
 
@@ -176,7 +193,7 @@
   logic apply_req_sync;
   logic core_load;
   logic working_clk;
-  logic [10:0] working_config;
+  logic [16:0] working_config;
 
   sync2 #(
     .WIDTH(1),
@@ -200,20 +217,21 @@
 
   always_ff @(posedge working_clk or negedge core_por_rst_n) begin
     if (!core_por_rst_n) begin
-      working_config <= {GAUGE_RESET, CARRIER_RESET};
+      working_config <= CONFIG_RESET;
     end else begin
       working_config <= held_config;
     end
   end
 
-  // A load that changes the value wins over a take in the same cycle, because the reader took the old one
+  // A load that changes k_c or G wins over a take in the same cycle, because the reader took the old one.
+  // The outlier setting is left out of the comparison, so a transfer that changes only OUTLIER primes nothing.
   always_ff @(posedge clk_core or negedge core_por_rst_n) begin
     if (!core_por_rst_n) begin
       apply_ack_q <= 1'b0;
       cfg_changed <= 1'b1;
     end else begin
       apply_ack_q <= apply_req_sync;
-      if (core_load && (held_config != working_config)) begin
+      if (core_load && (held_config[10:0] != working_config[10:0])) begin
         cfg_changed <= 1'b1;
       end else if (cfg_taken) begin
         cfg_changed <= 1'b0;
@@ -223,6 +241,8 @@
 
   assign cfg_k_c = working_config[6:0];
   assign cfg_gm1 = working_config[10:7];
+  assign cfg_factor = working_config[12:11];
+  assign cfg_run_limit = working_config[16:13];
 
   // Status counters
   logic [15:0] frames_sent;
@@ -388,6 +408,7 @@
       10'd8: read_data = {19'd0, snap_bank[76:64]};
       10'd9: read_data = {21'd0, snap_bank[87:77]};
       10'd10: read_data = {16'd0, snap_bank[103:88]};
+      10'd11: read_data = {20'd0, run_limit, 6'd0, factor};
       default: read_data = '0;
     endcase
   end
diff -ruN a/rtl/gauge_diff.sv b/rtl/gauge_diff.sv
--- a/rtl/gauge_diff.sv	2026-12-23 15:28:28.518484954 +0000
+++ b/rtl/gauge_diff.sv	2026-12-23 15:29:20.803700511 +0000
@@ -21,7 +21,9 @@
   output logic             f_prime,
   output logic [1:0]       f_missed,
   output logic             f_end,
-  output logic             f_abort
+  output logic             f_abort,
+  output logic [1:0]       f_factor,
+  output logic [3:0]       f_run_limit
 );
 
   // Input beat to gauge phase, in cycles
@@ -53,7 +55,7 @@
   assign tag_first = in_tag[TAG_FIRST];
   assign tag_last = in_tag[TAG_LAST];
   assign tag_abort = in_tag[TAG_ABORT];
-  assign tag_segment = in_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB];
+  assign tag_segment = tag_first ? 6'd0 : in_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB];
 
   // Beat index within the slot
   logic [4:0] beat_count;
@@ -107,6 +109,8 @@
       f_missed <= '0;
       f_end <= 1'b0;
       f_abort <= 1'b0;
+      f_factor <= 2'd1;
+      f_run_limit <= 4'd3;
     end else begin
       if (in_beat) begin
         beat_count <= beat_index + 5'd1;
@@ -127,6 +131,8 @@
         f_prime <= in_tag[TAG_PRIME];
         f_missed <= in_tag[TAG_MISSED_MSB:TAG_MISSED_LSB];
         gauge_select_q <= in_tag[TAG_GM1_MSB:TAG_GM1_LSB];
+        f_factor <= in_tag[TAG_FACTOR_MSB:TAG_FACTOR_LSB];
+        f_run_limit <= in_tag[TAG_RUN_LIMIT_MSB:TAG_RUN_LIMIT_LSB];
       end
 
       // An abort ends the frame one cycle after its start; a last slot one cycle after its last channel
diff -ruN a/rtl/rivulet_das.sv b/rtl/rivulet_das.sv
--- a/rtl/rivulet_das.sv	2026-12-23 15:28:28.520506917 +0000
+++ b/rtl/rivulet_das.sv	2026-12-23 15:29:44.976433005 +0000
@@ -74,6 +74,8 @@
   // Configuration and status
   logic [6:0] cfg_k_c;
   logic [3:0] cfg_gm1;
+  logic [1:0] cfg_factor;
+  logic [3:0] cfg_run_limit;
   logic cfg_changed;
   logic cfg_taken;
   logic ev_frame_start;
@@ -141,6 +143,8 @@
   logic [1:0] f_missed;
   logic f_end;
   logic f_abort;
+  logic [1:0] f_factor;
+  logic [3:0] f_run_limit;
   logic ch_valid;
   logic [9:0] ch_index;
   logic [15:0] ch_rate;
@@ -239,6 +243,8 @@
     .core_por_rst_n(core_por_rst_n),
     .cfg_k_c(cfg_k_c),
     .cfg_gm1(cfg_gm1),
+    .cfg_factor(cfg_factor),
+    .cfg_run_limit(cfg_run_limit),
     .cfg_changed(cfg_changed),
     .cfg_taken(cfg_taken),
     .ev_frame_start(ev_frame_start),
@@ -307,6 +313,8 @@
     .ring_clear_done(ring_clear_done),
     .cfg_k_c(cfg_k_c),
     .cfg_gm1(cfg_gm1),
+    .cfg_factor(cfg_factor),
+    .cfg_run_limit(cfg_run_limit),
     .cfg_changed(cfg_changed),
     .cfg_taken(cfg_taken),
     .stop_req_sync(stop_req_sync),
@@ -450,7 +458,9 @@
     .f_prime(f_prime),
     .f_missed(f_missed),
     .f_end(f_end),
-    .f_abort(f_abort)
+    .f_abort(f_abort),
+    .f_factor(f_factor),
+    .f_run_limit(f_run_limit)
   );
 
   unwrapper u_unwrapper (
@@ -466,6 +476,8 @@
     .f_missed(f_missed),
     .f_end(f_end),
     .f_abort(f_abort),
+    .f_factor(f_factor),
+    .f_run_limit(f_run_limit),
     .ch_valid(ch_valid),
     .ch_index(ch_index),
     .ch_rate(ch_rate),
diff -ruN a/rtl/rivulet_pkg.sv b/rtl/rivulet_pkg.sv
--- a/rtl/rivulet_pkg.sv	2026-12-23 15:28:28.520651118 +0000
+++ b/rtl/rivulet_pkg.sv	2026-12-23 15:29:20.801961769 +0000
@@ -25,6 +25,12 @@
   localparam int TAG_GM1_LSB = 20;
   localparam int TAG_GM1_MSB = 23;
 
+  // On a FIRST slot the segment index is always 0, so those bits carry the frame's outlier setting
+  localparam int TAG_FACTOR_LSB = 4;
+  localparam int TAG_FACTOR_MSB = 5;
+  localparam int TAG_RUN_LIMIT_LSB = 6;
+  localparam int TAG_RUN_LIMIT_MSB = 9;
+
   // Clamp to [-32768, 32767]
   function automatic logic [15:0] saturate16(input logic signed [17:0] value);
     if (value > 18'sd32767) begin
diff -ruN a/rtl/seg_reader.sv b/rtl/seg_reader.sv
--- a/rtl/seg_reader.sv	2026-12-23 15:28:28.521042833 +0000
+++ b/rtl/seg_reader.sv	2026-12-23 15:29:20.803335977 +0000
@@ -29,6 +29,8 @@
 
   input  logic [6:0]       cfg_k_c,
   input  logic [3:0]       cfg_gm1,
+  input  logic [1:0]       cfg_factor,
+  input  logic [3:0]       cfg_run_limit,
   input  logic             cfg_changed,
   output logic             cfg_taken,
 
@@ -255,6 +257,10 @@
     dec_tag[TAG_ABORT] = dec_abort;
     if (dec_read || dec_abort) begin
       dec_tag[TAG_SEG_INDEX_MSB:TAG_SEG_INDEX_LSB] = dec_seg_index;
+      if (dec_first) begin
+        dec_tag[TAG_FACTOR_MSB:TAG_FACTOR_LSB] = cfg_factor;
+        dec_tag[TAG_RUN_LIMIT_MSB:TAG_RUN_LIMIT_LSB] = cfg_run_limit;
+      end
       dec_tag[TAG_KC_MSB:TAG_KC_LSB] = dec_first ? cfg_k_c : frame_k_c;
       dec_tag[TAG_GM1_MSB:TAG_GM1_LSB] = dec_first ? cfg_gm1 : frame_gm1;
     end
diff -ruN a/rtl/unwrapper.sv b/rtl/unwrapper.sv
--- a/rtl/unwrapper.sv	2026-12-23 15:28:28.521557117 +0000
+++ b/rtl/unwrapper.sv	2026-12-23 15:29:20.804047742 +0000
@@ -16,6 +16,8 @@
   input  logic [1:0]  f_missed,
   input  logic        f_end,
   input  logic        f_abort,
+  input  logic [1:0]  f_factor,
+  input  logic [3:0]  f_run_limit,
   output logic        ch_valid,
   output logic [9:0]  ch_index,
   output logic [15:0] ch_rate,
@@ -85,6 +87,21 @@
     end
   end
 
+  // Outlier setting of the frame
+  // Taken at the frame start, when no channel of the previous frame is left in the pipeline.
+  logic [1:0] frame_factor;
+  logic [3:0] frame_run_limit;
+
+  always_ff @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      frame_factor <= 2'd1;
+      frame_run_limit <= 4'd3;
+    end else if (f_start) begin
+      frame_factor <= f_factor;
+      frame_run_limit <= f_run_limit;
+    end
+  end
+
   // Stage 0: age from the history as this frame left it
   logic [1:0] age;
 
@@ -311,11 +328,21 @@
 
   // Stage C (edge 7): outlier test, deviation update and selection
   logic               c_outlier_next;
+  logic [20:0]        c_threshold;
   logic signed [16:0] c_step;
   logic [16:0]        c_tracked;
   logic [15:0]        c_deviation_next;
 
-  assign c_outlier_next = ({1'b0, b_magnitude} > {b_deviation, 2'b00}) && (b_run < 4'd3);
+  always_comb begin
+    case (frame_factor)
+      2'd0: c_threshold = {4'd0, b_deviation, 1'b0};
+      2'd1: c_threshold = {3'd0, b_deviation, 2'b00};
+      2'd2: c_threshold = {2'd0, b_deviation, 3'b000};
+      default: c_threshold = {1'd0, b_deviation, 4'b0000};
+    endcase
+  end
+
+  assign c_outlier_next = ({4'd0, b_magnitude} > c_threshold) && (b_run < frame_run_limit);
   assign c_step = 17'(signed'(18'(b_magnitude) - 18'(b_deviation)) >>> 3);
   assign c_tracked = 17'(b_deviation) + c_step;
   assign c_deviation_next = (c_tracked < 17'd64) ? 16'd64 : c_tracked[15:0];
