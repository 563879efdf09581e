diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 15:37:23.572298632 +0000
+++ b/tb/README.rst	2026-12-23 17:33:58.597399496 +0000
@@ -197,3 +197,43 @@
 give ``por_n`` a falling edge just after time 0 made the bench's own reference check fail at time 0
 and was not kept. The sign-off's bench check runs the RTL from ones, and its mutant check runs from
 random starts on a netlist without assertions, where every run passes.
+
+Revision 1.1
+------------
+
+The patch ``eco/tb.patch`` turns this bench into the bench of revision 1.1, which runs on the patched
+copy under ``build/eco1/src``. It keeps the twelve runs and their steps. Only the checks whose whole
+word moved with the revision change: ``ID`` reads 0x5244_0002, and in ``apb_map`` the unmapped address
+0x02C of the PSLVERR list becomes 0x034, since 0x02C is now ``OUTLIER``.
+
+The reference unwrapper applies each frame's ``OUTLIER`` setting, ``mag > D << (FACTOR + 1)`` while
+``RUN < RUN_LIMIT``. Every transfer carries the ``OUTLIER`` register as the bench last wrote it, or its
+reset value after an APB or power-on reset, and the configuration timeline keeps that word with each
+change, so a frame takes the setting of the transfer before its pulse. A frame primes only when
+``k_c`` or ``G`` changed, so an APPLY that changes ``OUTLIER`` alone must leave ``FRAMES_PRIMED`` as it
+was. Before a run the reference must also give the model's frames of the outlier case in
+``tests/cases`` under its schedule of settings.
+
+========================  ================================================================================
+Run                       What revision 1.1 adds
+========================  ================================================================================
+config_change             A second part from pulse 11: a return to carrier 32 and G = 4 primes the frame
+                          of pulse 11, from which the outlier case of ``tests/cases`` replaces the
+                          stimulus for 26 pulses. APPLY writes that change ``OUTLIER`` alone set factor 2
+                          with limit 1, factor 8 with limit 8, limit 4 (landing on a run of 4), factor 16
+                          with limit 15 and limit 0. Two ranges of channels then hold 15 outliers in a
+                          row. After frame 16 of the case the APB domain alone is reset: ``OUTLIER`` must
+                          read 0x0000_0301 while the later frames keep limit 15. Besides the scoreboard,
+                          every word of the 26 packets must equal the model's frames. The run simulates
+                          1.9 ms.
+apb_map                   ``OUTLIER`` reads 0x0000_0301 after power-on and after writes to other
+                          addresses, takes byte 0 and byte 1 under their strobes alone, reads 0x0F03
+                          after a write of ones, and leaves ``CONFIG``. PSLVERR stays on 0x030.
+========================  ================================================================================
+
+Each check of revision 1.1 was seen to fail on a fault planted in a scratch copy of the patched RTL
+(run record ``runs/2026-12-23-eco1-bench.rst``). The ``RUN_LIMIT`` bits 2 and 3 tied to 0 in the
+register, the held copy, the working copy, the slot tag, the gauge stage or the unwrapper fail
+``config_change`` on a word of the outlier case, as do the factor cases swapped and a setting taken
+one frame late. An ``OUTLIER`` change that primes fails it on ``FRAMES_PRIMED``. The register faults
+(a lost strobe, a lost APB reset, a tied bit) fail ``apb_map`` as well.
diff -ruN a/tb/rivulet_das_tb.sv b/tb/rivulet_das_tb.sv
--- a/tb/rivulet_das_tb.sv	2026-12-23 15:37:23.572580070 +0000
+++ b/tb/rivulet_das_tb.sv	2026-12-23 17:31:59.789480159 +0000
@@ -15,8 +15,10 @@
   localparam logic [11:0] ADDR_FRAME_CYCLES = 12'h020;
   localparam logic [11:0] ADDR_ABORT_CHANNELS = 12'h024;
   localparam logic [11:0] ADDR_FRAMES_STARTED = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
+  localparam logic [11:0] ADDR_OUTLIER = 12'h02C;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_0320;
+  localparam logic [31:0] OUTLIER_RESET = 32'h0000_0301;
 
   localparam logic [31:0] CTRL_APPLY = 32'h1;
   localparam logic [31:0] CTRL_CORE_RST = 32'h2;
@@ -299,6 +301,57 @@
     return 32'(config_carrier[config_index]) | (32'(config_gauge[config_index] - 1) << 8);
   endfunction
 
+  // Outlier case of revision 1.1: its pulses replace the stimulus from outlier_first_pulse on, with carrier
+  // 32 and G = 4, and the OUTLIER word of each of its frames follows the schedule below
+  localparam int OUTLIER_PULSES = 26;
+  localparam int OUTLIER_CHANGES = 5;
+  localparam int OUTLIER_APB_RESET_FRAME = 16;
+  localparam int OUTLIER_CHANGE_FRAME [OUTLIER_CHANGES] = '{1, 3, 6, 8, 24};
+  localparam logic [31:0] OUTLIER_CHANGE_WORD [OUTLIER_CHANGES] = '{32'h100, 32'h802, 32'h401, 32'hF03, 32'h001};
+  logic [23:0] outlier_samples [OUTLIER_PULSES * RECORD];
+  logic [15:0] outlier_gauge [OUTLIER_PULSES * CHANNELS];
+  logic [31:0] outlier_frames [OUTLIER_PULSES * FRAME_WORDS];
+  int outlier_first_pulse = -1;
+
+  task automatic load_outlier_case();
+    $readmemh("tests/cases/outlier_samples.hex", outlier_samples);
+    $readmemh("tests/cases/outlier_gauge.hex", outlier_gauge);
+    $readmemh("tests/cases/outlier_frames.hex", outlier_frames);
+  endtask
+
+  function automatic logic [31:0] outlier_of_case_frame(input int frame);
+    logic [31:0] word;
+    word = OUTLIER_RESET;
+    for (int i = 0; i < OUTLIER_CHANGES; i++) begin
+      if (OUTLIER_CHANGE_FRAME[i] <= frame) begin
+        word = OUTLIER_CHANGE_WORD[i];
+      end
+    end
+    return word;
+  endfunction
+
+  function automatic bit in_outlier_case(input int pulse);
+    return outlier_first_pulse >= 0 && pulse >= outlier_first_pulse && pulse < outlier_first_pulse + OUTLIER_PULSES;
+  endfunction
+
+  function automatic logic [23:0] case_sample(input int pulse, input int index);
+    if (in_outlier_case(pulse)) begin
+      return outlier_samples[(pulse - outlier_first_pulse) * RECORD + index];
+    end
+    return adc_samples[(pulse % CASE_PULSES) * RECORD + index];
+  endfunction
+
+  // The outlier case has gauge phases for carrier 32 and G = 4 alone
+  function automatic int case_gauge(input int config_index, input int pulse, input int c);
+    if (in_outlier_case(pulse)) begin
+      if (config_index != 0) begin
+        fail($sformatf("frame of pulse %0d in the outlier case with configuration %0d", pulse, config_index));
+      end
+      return int'(outlier_gauge[(pulse - outlier_first_pulse) * CHANNELS + c]);
+    end
+    return int'(gauge_phase[(config_index * CASE_PULSES + pulse % CASE_PULSES) * CHANNELS + c]);
+  endfunction
+
   // Pulse timeline. Sample s of the run is presented after the clk_adc edge nearest to
   // adc_t0 + 12.5 s, whether or not the clock runs, so a stopped clock loses samples as an
   // ADC would.
@@ -331,7 +384,7 @@
       logic [23:0] word;
       pulse = int'(sample / longint'(RECORD));
       index = int'(sample % longint'(RECORD));
-      word = adc_samples[(pulse % CASE_PULSES) * RECORD + index];
+      word = case_sample(pulse, index);
       adc_i <= word[11:0];
       adc_q <= word[23:12];
       adc_marker <= (index == 0) || (pulse == extra_marker_pulse && index == extra_marker_index);
@@ -543,14 +596,31 @@
   int change_pulse [MAX_CONFIG_CHANGES];
   int change_config [MAX_CONFIG_CHANGES];
 
+  // Every transfer carries the OUTLIER register as it stands, so each change also keeps the value that the
+  // bench last wrote there, or its reset value after an APB or power-on reset
+  logic [31:0] outlier_register = OUTLIER_RESET;
+  logic [31:0] change_outlier [MAX_CONFIG_CHANGES];
+
   function automatic void add_config_change(input int pulse, input int config_index);
     if (change_count < MAX_CONFIG_CHANGES) begin
       change_pulse[change_count] = pulse;
       change_config[change_count] = config_index;
+      change_outlier[change_count] = outlier_register;
       change_count++;
     end
   endfunction
 
+  function automatic logic [31:0] outlier_of_pulse(input int pulse);
+    logic [31:0] result;
+    result = OUTLIER_RESET;
+    for (int i = 0; i < change_count; i++) begin
+      if (change_pulse[i] <= pulse) begin
+        result = change_outlier[i];
+      end
+    end
+    return result;
+  endfunction
+
   function automatic int config_of_pulse(input int pulse);
     int result;
     result = 0;
@@ -567,6 +637,8 @@
   int frame_pulse [MAX_FRAMES];
   real frame_seen_ns [MAX_FRAMES];
   int frame_config [MAX_FRAMES];
+  logic [31:0] frame_outlier [MAX_FRAMES];
+  int frame_packet [MAX_FRAMES];
   bit frame_after_por [MAX_FRAMES];
   bit frame_prime_seen [MAX_FRAMES];
   bit frame_prime_forced [MAX_FRAMES];
@@ -637,8 +709,13 @@
 
   // One frame of the recursion; the result lands in frame_words[slot]
   function automatic void unwrap_frame(input int slot, input int config_index, input int pulse,
-                                       input bit prime, input int missed, input int count);
+                                       input bit prime, input int missed, input int count,
+                                       input logic [31:0] outlier);
     int rates [CHANNELS];
+    int factor;
+    int run_limit;
+    factor = int'(outlier[1:0]);
+    run_limit = int'(outlier[11:8]);
     if (prime) begin
       history_one = 0;
       history_two = 0;
@@ -661,7 +738,7 @@
       if (c >= count) begin
         continue;
       end
-      g = int'(gauge_phase[(config_index * CASE_PULSES + pulse % CASE_PULSES) * CHANNELS + c]);
+      g = case_gauge(config_index, pulse, c);
       age = (c < history_one) ? 1 : ((c < history_two) ? 2 : 0);
       if (age == 0) begin
         unwrap_phase[c] = g;
@@ -675,7 +752,7 @@
         error_term = signed16(g - unwrap_phase[c] - unwrap_rate[c]);
         rate = clamp_rate(unwrap_rate[c] + error_term);
         magnitude = error_term < 0 ? -error_term : error_term;
-        if (magnitude > 4 * unwrap_deviation[c] && unwrap_run[c] < 3) begin
+        if (magnitude > (unwrap_deviation[c] << (factor + 1)) && unwrap_run[c] < run_limit) begin
           rates[c] = unwrap_rate[c] & 32'hFFFF;
           unwrap_run[c] = unwrap_run[c] + 1;
         end else begin
@@ -712,7 +789,7 @@
     for (int c = 0; c < CASE_CONFIGS; c++) begin
       unwrap_reset();
       for (int frame = 0; frame <= CASE_PULSES; frame++) begin
-        unwrap_frame(0, c, frame, frame == 0, 0, CHANNELS);
+        unwrap_frame(0, c, frame, frame == 0, 0, CHANNELS, OUTLIER_RESET);
         for (int w = 0; w < FRAME_WORDS; w++) begin
           if (frame_words[0][w] !== frame_reference[(c * (CASE_PULSES + 1) + frame) * FRAME_WORDS + w]) begin
             mismatches++;
@@ -723,6 +800,23 @@
     if (mismatches != 0) begin
       fail($sformatf("bench unwrapper differs from the model in %0d words", mismatches));
     end
+
+    // the outlier case under its schedule of settings
+    mismatches = 0;
+    unwrap_reset();
+    outlier_first_pulse = 0;
+    for (int frame = 0; frame < OUTLIER_PULSES; frame++) begin
+      unwrap_frame(0, 0, frame, frame == 0, 0, CHANNELS, outlier_of_case_frame(frame));
+      for (int w = 0; w < FRAME_WORDS; w++) begin
+        if (frame_words[0][w] !== outlier_frames[frame * FRAME_WORDS + w]) begin
+          mismatches++;
+        end
+      end
+    end
+    outlier_first_pulse = -1;
+    if (mismatches != 0) begin
+      fail($sformatf("bench unwrapper differs from the model's outlier case in %0d words", mismatches));
+    end
     unwrap_reset();
   endtask
 
@@ -948,6 +1042,8 @@
     frame_pulse[slot] = pulse;
     frame_seen_ns[slot] = seen;
     frame_config[slot] = config_of_pulse(pulse);
+    frame_outlier[slot] = outlier_of_pulse(pulse);
+    frame_packet[slot] = -1;
     frame_after_por[slot] = por_pending_frame;
     por_pending_frame = 1'b0;
     frame_prime_forced[slot] = (prime_after_ns > 0.0 && seen > prime_after_ns);
@@ -1206,6 +1302,7 @@
   // which the next frame matches. Until that frame arrives, the state before the cut is kept.
   int pending_cut;
   int cut_config;
+  logic [31:0] cut_outlier;
   int cut_pulse;
   bit cut_prime;
   int cut_missed;
@@ -1247,15 +1344,17 @@
       // words before the cut are those of the whole frame
       save_state();
       cut_config = frame_config[slot];
+      cut_outlier = frame_outlier[slot];
       cut_pulse = frame_pulse[slot];
       cut_prime = prime;
       cut_missed = missed;
-      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, CHANNELS);
+      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, CHANNELS, frame_outlier[slot]);
       restore_state();
       frame_channels[slot] = CHANNELS;
       pending_cut = slot;
     end else begin
-      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
+      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot],
+                   frame_outlier[slot]);
     end
     mark_spoiled(slot);
     last_started_pulse = frame_pulse[slot];
@@ -1313,8 +1412,9 @@
       for (int k = 0; k <= CHANNELS; k++) begin
         int score;
         restore_state();
-        unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, k);
-        unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
+        unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, k, cut_outlier);
+        unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot],
+                     frame_outlier[slot]);
         score = matching_words(packet, slot);
         if (score > best_score) begin
           best_score = score;
@@ -1327,8 +1427,9 @@
     end
     if (best_score != FRAME_WORDS) begin
       restore_state();
-      unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, best_count);
-      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot]);
+      unwrap_frame(pending_cut, cut_config, cut_pulse, cut_prime, cut_missed, best_count, cut_outlier);
+      unwrap_frame(slot, frame_config[slot], frame_pulse[slot], prime, missed, frame_channels[slot],
+                   frame_outlier[slot]);
     end
     frame_channels[pending_cut] = best_count;
     $display("[%0t ns] frame of pulse %0d cut by the core reset after %0d channels", $time, cut_pulse,
@@ -1438,6 +1539,7 @@
       difference = first_difference(packet, slot);
       if (packet_length[packet] == FRAME_WORDS && difference < 0) begin
         frame_state[slot] = STATE_MATCHED;
+        frame_packet[slot] = packet;
         match_next++;
         return;
       end
@@ -1531,6 +1633,17 @@
     add_config_change(pulse, config_index);
   endtask
 
+  // A transfer that changes OUTLIER alone, so the configuration in use stays and no frame primes
+  task automatic apply_outlier(input logic [31:0] word);
+    int pulse;
+    apb_write(ADDR_OUTLIER, word);
+    outlier_register = word;
+    apb_write(ADDR_CTRL, ctrl_levels | CTRL_APPLY);
+    apb_wait_field(ADDR_CTRL, CTRL_APPLY, 32'h0, 20000.0, "OUTLIER transfer");
+    pulse = pulse_at($realtime - 1000.0) + 1;
+    add_config_change(pulse, change_config[change_count - 1]);
+  endtask
+
   task automatic power_on();
     por_n = 1'b0;
     apb_presetn = 1'b0;
@@ -1825,6 +1938,7 @@
     #1;
     apb_presetn = 1'b0;
     apb_in_reset = 1'b1;
+    outlier_register = OUTLIER_RESET;
     #1;
     apb_quiet = 1'b1;
     repeat (cycles) @(posedge bus_clk);
@@ -1842,6 +1956,7 @@
     #1;
     apb_presetn = 1'b0;
     apb_in_reset = 1'b1;
+    outlier_register = OUTLIER_RESET;
     repeat (2) @(posedge bus_clk);
     #1;
     apb_presetn = 1'b1;
@@ -1875,6 +1990,7 @@
     clear_poll_history();
     ctrl_levels = 32'h0;
     por_pending_frame = 1'b1;
+    outlier_register = OUTLIER_RESET;
     add_config_change(pulse_at($realtime) + 1, 0);
   endfunction
 
@@ -2338,6 +2454,60 @@
     apply_config(3);
   endtask
 
+  // Second part of config_change, from pulse first: the outlier case, primed by a return to the reset
+  // configuration, with the OUTLIER transfers of its schedule, each changing OUTLIER alone. The APB reset in
+  // the long run returns OUTLIER to its reset value and leaves the working copy, so the run goes on to 15.
+  // Every packet of the case must also equal the model's frame.
+  task automatic outlier_case_steps(input int first);
+    int change;
+    pulses = first + OUTLIER_PULSES;
+    outlier_first_pulse = first;
+    wait_pulse(first - 1, 25000.0);
+    apply_config(0);
+    change = 0;
+    for (int frame = 1; frame < OUTLIER_PULSES; frame++) begin
+      if (change < OUTLIER_CHANGES && OUTLIER_CHANGE_FRAME[change] == frame) begin
+        wait_pulse(first + frame - 1, 25000.0);
+        apply_outlier(OUTLIER_CHANGE_WORD[change]);
+        change++;
+      end
+      if (frame == OUTLIER_APB_RESET_FRAME) begin
+        wait_pulse(first + frame, 25000.0);
+        apb_reset(20);
+        apb_expect(ADDR_OUTLIER, 32'hFFFF_FFFF, OUTLIER_RESET, "OUTLIER after an APB reset");
+      end
+    end
+  endtask
+
+  task automatic check_outlier_case();
+    int mismatches;
+    mismatches = 0;
+    for (int frame = 0; frame < OUTLIER_PULSES; frame++) begin
+      int slot;
+      int packet;
+      slot = frame_of_pulse(outlier_first_pulse + frame);
+      packet = (slot < 0) ? -1 : frame_packet[slot];
+      if (packet < 0) begin
+        fail($sformatf("outlier case: frame %0d (pulse %0d) was not matched", frame, outlier_first_pulse + frame));
+        continue;
+      end
+      for (int w = 0; w < FRAME_WORDS; w++) begin
+        if (packet_words[packet][w] !== outlier_frames[frame * FRAME_WORDS + w]) begin
+          if (mismatches == 0) begin
+            $display("outlier case: frame %0d word %0d is 0x%08h, the model's is 0x%08h", frame, w,
+                     packet_words[packet][w], outlier_frames[frame * FRAME_WORDS + w]);
+          end
+          mismatches++;
+        end
+      end
+    end
+    if (mismatches != 0) begin
+      fail($sformatf("outlier case: %0d of %0d words differ from the model's frames", mismatches,
+                     OUTLIER_PULSES * FRAME_WORDS));
+    end
+    $display("outlier case: %0d frames of %0d words compared with the model", OUTLIER_PULSES, FRAME_WORDS);
+  endtask
+
   task automatic run_backpressure();
     int e;
     int sent_before;
@@ -2441,7 +2611,7 @@
     begin
       logic [11:0] unmapped [6];
       logic [11:0] read_only [9];
-      unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
+      unmapped = '{12'h034, 12'h030, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
       read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES_SENT, ADDR_FRAMES_ABORTED, ADDR_FRAMES_DROPPED,
                     ADDR_FRAMES_PRIMED, ADDR_FRAME_CYCLES, ADDR_ABORT_CHANNELS, ADDR_FRAMES_STARTED};
       foreach (unmapped[i]) begin
@@ -2469,6 +2639,7 @@
                    "read-only register after a write");
       end
       apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG after writes elsewhere");
+      apb_expect(ADDR_OUTLIER, 32'hFFFF_FFFF, OUTLIER_RESET, "OUTLIER after writes elsewhere");
     end
 
     // byte strobes
@@ -2491,6 +2662,31 @@
       apb_write(ADDR_CONFIG, CONFIG_RESET);
     end
 
+    // OUTLIER: reset value, byte strobes and unused bits
+    begin
+      logic [31:0] strobes [4];
+      logic [31:0] written [4];
+      logic [31:0] expected [4];
+      strobes = '{4'b0001, 4'b0010, 4'b0000, 4'b1100};
+      written = '{32'hFFFF_F0F2, 32'h0000_0A00, 32'hFFFF_F5F5, 32'hFFFF_F5F5};
+      expected = '{32'h0000_0302, 32'h0000_0A02, 32'h0000_0A02, 32'h0000_0A02};
+      apb_expect(ADDR_OUTLIER, 32'hFFFF_FFFF, OUTLIER_RESET, "OUTLIER reset value");
+      foreach (strobes[i]) begin
+        apb_acquire();
+        apb_access(1'b1, ADDR_OUTLIER, written[i], 4'(strobes[i]), 1'b0, data, error);
+        apb_release();
+        if (error !== 1'b0) begin
+          fail($sformatf("PSLVERR on a write of OUTLIER with strobes %04b", 4'(strobes[i])));
+        end
+        apb_expect(ADDR_OUTLIER, 32'hFFFF_FFFF, expected[i], $sformatf("OUTLIER after a write with strobes %04b",
+                                                                      4'(strobes[i])));
+      end
+      apb_write(ADDR_OUTLIER, 32'hFFFF_FFFF);
+      apb_expect(ADDR_OUTLIER, 32'hFFFF_FFFF, 32'h0000_0F03, "OUTLIER after a write of ones");
+      apb_expect(ADDR_CONFIG, 32'hF7F, CONFIG_RESET, "CONFIG after OUTLIER writes");
+      apb_write(ADDR_OUTLIER, OUTLIER_RESET);
+    end
+
     // reset levels and status
     begin
       logic [31:0] levels [3];
@@ -3151,6 +3347,7 @@
     add_config_change(0, 0);
 
     load_cases();
+    load_outlier_case();
     check_reference_unwrapper();
     if (test_name == "saturation") begin
       load_saturation();
@@ -3161,7 +3358,7 @@
       "reset_alone": watchdog_ns = 1750000.0;
       "reset_min": watchdog_ns = 2500000.0;
       "stop": watchdog_ns = 700000.0;
-      "config_change": watchdog_ns = 750000.0;
+      "config_change": watchdog_ns = 2300000.0;
       "backpressure": watchdog_ns = 700000.0;
       "apb_map": watchdog_ns = 400000.0;
       "adc_faults": watchdog_ns = 1100000.0;
@@ -3199,7 +3396,10 @@
         reset_phase_steps(pulses);
       end
       "stop": run_stop();
-      "config_change": run_config();
+      "config_change": begin
+        run_config();
+        outlier_case_steps(pulses);
+      end
       "backpressure": run_backpressure();
       "apb_map": run_apb_map();
       "adc_faults": run_adc_faults();
@@ -3218,6 +3418,9 @@
     if (test_name == "workload") begin
       $display("FIGURE frame_cycles %0d", frame_cycles_max);
     end
+    if (test_name == "config_change") begin
+      check_outlier_case();
+    end
     finish_bench();
   end
 
diff -ruN a/tests/unit/apb_regs_tb.sv b/tests/unit/apb_regs_tb.sv
--- a/tests/unit/apb_regs_tb.sv	2026-12-23 15:37:23.579046862 +0000
+++ b/tests/unit/apb_regs_tb.sv	2026-12-23 15:56:58.040029352 +0000
@@ -34,6 +34,8 @@
 
   logic [6:0] cfg_k_c;
   logic [3:0] cfg_gm1;
+  logic [1:0] cfg_factor;
+  logic [3:0] cfg_run_limit;
   logic cfg_changed;
   logic cfg_taken = 1'b0;
   logic ev_frame_start = 1'b0;
@@ -230,7 +232,7 @@
   endtask
 
   int seed;
-  logic [11:0] unmapped [8] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'h001, 12'h006, 12'h00B, 12'h027};
+  logic [11:0] unmapped [8] = '{12'h034, 12'h030, 12'h100, 12'h800, 12'h001, 12'h006, 12'h00B, 12'h027};
   logic [31:0] expected_status;
   logic [31:0] value;
 
@@ -255,7 +257,7 @@
     repeat (4) @(posedge clk_apb);
 
     // Reset values, first access right after release
-    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID");
+    read_reg(12'h000, 32'h5244_0002, 1'b0, "ID");
     read_reg(12'h004, 32'h0000_0000, 1'b0, "CTRL reset");
     read_reg(12'h008, 32'h0000_0320, 1'b0, "CONFIG reset");
     read_reg(12'h00C, 32'h0000_0000, 1'b0, "STATUS");
@@ -263,6 +265,9 @@
       read_reg(12'(a), 32'd0, 1'b0, $sformatf("counter 0x%03h reset", a));
     end
     check(cfg_k_c == 7'd32 && cfg_gm1 == 4'd3, $sformatf("working configuration reset value %h %h", cfg_k_c, cfg_gm1));
+    read_reg(12'h02C, 32'h0000_0301, 1'b0, "OUTLIER reset");
+    check(cfg_factor == 2'd1 && cfg_run_limit == 4'd3,
+          $sformatf("working outlier setting reset value %h %h", cfg_factor, cfg_run_limit));
     check(cfg_changed === 1'b1, "cfg_changed set at power-on");
     take_config();
     check(cfg_changed === 1'b0, "cfg_taken clears cfg_changed");
@@ -305,7 +310,7 @@
         write_reg(12'(a), 32'hFFFF_FFFF, 4'($urandom()), 1'b1, $sformatf("read-only write 0x%03h", a));
       end
     end
-    read_reg(12'h000, 32'h5244_0001, 1'b0, "ID after writes");
+    read_reg(12'h000, 32'h5244_0002, 1'b0, "ID after writes");
     read_reg(12'h004, 32'h0000_0000, 1'b0, "CTRL after refused writes");
     read_reg(12'h008, value & 32'h0000_0F7F, 1'b0, "CONFIG after refused writes");
     read_reg(12'h010, 32'd0, 1'b0, "FRAMES_SENT after refused write");
@@ -334,7 +339,7 @@
     write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY A");
     write_reg(12'h008, 32'h0000_0210, 4'b0011, 1'b0, "CONFIG while pending");
     write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY while pending");
-    check(dut.held_config == 11'h3A5, "held copy unchanged mid-transfer");
+    check(dut.held_config == {4'd3, 2'd1, 11'h3A5}, "held copy unchanged mid-transfer");
     apb_access(1'b0, 12'h004, 32'd0, 4'd0);
     check(read_value[0] === 1'b1, "APPLY pending while clk_core is stopped");
     core_run = 1'b1;
@@ -351,6 +356,66 @@
     wait_apply_done("apply with take held");
     cfg_taken = 1'b0;
     check(cfg_k_c == 7'h7F && cfg_gm1 == 4'hF, "loaded with take held");
+    take_config();
+
+    // OUTLIER and PSTRB
+    write_reg(12'h02C, 32'hFFFF_FFFF, 4'b1111, 1'b0, "OUTLIER all ones");
+    read_reg(12'h02C, 32'h0000_0F03, 1'b0, "OUTLIER mask");
+    write_reg(12'h02C, 32'h0000_05F2, 4'b0001, 1'b0, "OUTLIER byte 0");
+    read_reg(12'h02C, 32'h0000_0F02, 1'b0, "OUTLIER byte 0 only");
+    write_reg(12'h02C, 32'h0000_A401, 4'b0010, 1'b0, "OUTLIER byte 1");
+    read_reg(12'h02C, 32'h0000_0402, 1'b0, "OUTLIER byte 1 only");
+    write_reg(12'h02C, 32'h0000_0000, 4'b1100, 1'b0, "OUTLIER upper bytes");
+    read_reg(12'h02C, 32'h0000_0402, 1'b0, "OUTLIER upper strobes change nothing");
+    read_reg(12'h008, 32'h0000_0F7F, 1'b0, "CONFIG after OUTLIER writes");
+    for (int i = 0; i < 20; i++) begin
+      value = $urandom();
+      write_reg(12'h02C, value, 4'b0011, 1'b0, "OUTLIER random");
+      read_reg(12'h02C, value & 32'h0000_0F03, 1'b0, "OUTLIER random readback");
+    end
+    read_reg(12'h02E, 32'd0, 1'b1, "unaligned read 0x02E");
+    check(cfg_factor == 2'd1 && cfg_run_limit == 4'd3, "OUTLIER writes alone leave the working setting");
+
+    // An APPLY that changes OUTLIER alone loads it and reports no change
+    for (int i = 0; i < 4; i++) begin
+      logic [1:0] factor;
+      logic [3:0] run_limit;
+      factor = 2'(i + 2);
+      run_limit = (i == 3) ? 4'd15 : 4'(4 << i);
+      write_reg(12'h02C, {20'd0, run_limit, 6'd0, factor}, 4'b0011, 1'b0, "OUTLIER for apply");
+      write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY of OUTLIER alone");
+      wait_apply_done("apply of OUTLIER alone");
+      check(cfg_factor == factor && cfg_run_limit == run_limit,
+            $sformatf("working outlier setting %h %h after an APPLY, expected %h %h", cfg_factor, cfg_run_limit,
+                      factor, run_limit));
+      check(cfg_k_c == 7'h7F && cfg_gm1 == 4'hF, "an OUTLIER transfer leaves k_c and G");
+      check(cfg_changed === 1'b0, "an OUTLIER transfer alone leaves cfg_changed low");
+    end
+
+    // CONFIG and OUTLIER reach the working copy in the same cycle
+    write_reg(12'h008, 32'h0000_0B40, 4'b0011, 1'b0, "CONFIG with OUTLIER");
+    write_reg(12'h02C, 32'h0000_0700, 4'b0011, 1'b0, "OUTLIER with CONFIG");
+    fork
+      begin
+        write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY of both");
+        wait_apply_done("apply of both");
+      end
+      begin
+        @(cfg_k_c);
+        check(cfg_gm1 == 4'hB && cfg_factor == 2'd0 && cfg_run_limit == 4'd7, "CONFIG and OUTLIER load together");
+      end
+    join
+    check(cfg_changed === 1'b1, "cfg_changed after a CONFIG change that carries OUTLIER");
+    take_config();
+
+    // OUTLIER written while a transfer is pending leaves the held copy
+    core_run = 1'b0;
+    write_reg(12'h004, 32'h0000_0001, 4'b0001, 1'b0, "APPLY C");
+    write_reg(12'h02C, 32'h0000_0203, 4'b0011, 1'b0, "OUTLIER while pending");
+    check(dut.held_config == {4'd7, 2'd0, 11'h5C0}, "held outlier setting unchanged mid-transfer");
+    core_run = 1'b1;
+    wait_apply_done("apply C");
+    check(cfg_factor == 2'd0 && cfg_run_limit == 4'd7, "the pending transfer carries the earlier OUTLIER");
 
     // APPLY then an APB reset at once: the transfer completes
     write_reg(12'h008, 32'h0000_0433, 4'b0011, 1'b0, "CONFIG before APB reset");
@@ -398,11 +463,13 @@
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     read_reg(12'h008, 32'h0000_0320, 1'b0, "CONFIG default in the first cycle after APB reset");
+    read_reg(12'h02C, 32'h0000_0301, 1'b0, "OUTLIER default after APB reset");
     apb_access(1'b0, 12'h004, 32'd0, 4'd0);
     check(read_value[31:1] == 31'd0 && !read_error, "CTRL reset bits default after APB reset");
     check(!ctrl_core_rst, "APB reset clears CTRL.CORE_RST");
     wait_apply_done("apply across APB reset");
     check(cfg_k_c == 7'h33 && cfg_gm1 == 4'h4, "transfer completes across an APB reset");
+    check(cfg_factor == 2'd3 && cfg_run_limit == 4'd2, "the working outlier setting keeps the transferred value");
 
     // Status levels
     repeat (10) begin
diff -ruN a/tests/unit/gauge_unwrap_tb.sv b/tests/unit/gauge_unwrap_tb.sv
--- a/tests/unit/gauge_unwrap_tb.sv	2026-12-23 15:37:23.579402990 +0000
+++ b/tests/unit/gauge_unwrap_tb.sv	2026-12-23 16:24:38.348893068 +0000
@@ -29,6 +29,8 @@
   logic [1:0]  f_missed;
   logic        f_end;
   logic        f_abort;
+  logic [1:0]  f_factor;
+  logic [3:0]  f_run_limit;
 
   // Unwrapper outputs
   logic        ch_valid;
@@ -57,7 +59,9 @@
     .f_prime(f_prime),
     .f_missed(f_missed),
     .f_end(f_end),
-    .f_abort(f_abort)
+    .f_abort(f_abort),
+    .f_factor(f_factor),
+    .f_run_limit(f_run_limit)
   );
 
   unwrapper u_unwrap (
@@ -73,6 +77,8 @@
     .f_missed(f_missed),
     .f_end(f_end),
     .f_abort(f_abort),
+    .f_factor(f_factor),
+    .f_run_limit(f_run_limit),
     .ch_valid(ch_valid),
     .ch_index(ch_index),
     .ch_rate(ch_rate),
diff -ruN a/tests/unit/gen_unwrap_vectors.py b/tests/unit/gen_unwrap_vectors.py
--- a/tests/unit/gen_unwrap_vectors.py	2026-12-23 15:37:23.579454196 +0000
+++ b/tests/unit/gen_unwrap_vectors.py	2026-12-23 16:42:27.917834438 +0000
@@ -25,8 +25,10 @@
 TAG_ABORT = 1 << 3
 
 
-def tag(segment=0, valid=False, first=False, last=False, abort=False, prime=False, missed=0, gm1=3):
-    value = segment << 4
+def tag(segment=0, valid=False, first=False, last=False, abort=False, prime=False, missed=0, gm1=3,
+        factor=1, run_limit=3):
+    # a first slot carries the frame's outlier setting where the segment index would be
+    value = (factor | run_limit << 2) << 4 if first else segment << 4
     value |= TAG_SEG_VALID if valid else 0
     value |= TAG_FIRST if first else 0
     value |= TAG_LAST if last else 0
@@ -82,6 +84,17 @@
         (False, 0, None, 15),
     ]
 
+    # Quiet channels whose phase rate steps for good at frame 33 or 37, so that they hold outliers up to the
+    # limit of each frame after
+    quiet = [c for c in range(model.CHANNELS) if c not in spiky and c not in edge]
+    stepped = {c: (33 if k < 12 else 37, rng.choice([-1, 1]) * rng.randint(15000, 22000))
+               for k, c in enumerate(rng.sample(quiet, 24))}
+
+    # Outlier setting of each frame as (factor, run limit): the rule of release 1.0 until the edge steps of
+    # frame 31 are judged, then every factor and limits from 0 to 15
+    settings = [(1, 3)] * 32 + [(0, 1), (2, 8), (3, 15), (0, 15), (1, 0), (2, 4), (0, 2), (3, 7), (1, 12),
+                                (0, 15), (2, 3), (3, 1), (0, 6), (1, 9), (2, 15)]
+
     unwrap = model.Unwrapper()
     slots = []
     gauge_lines = []
@@ -91,10 +104,13 @@
 
     for index, (prime, missed, abort_segment, gm1) in enumerate(plan):
         G = gm1 + 1
+        factor, run_limit = settings[index]
         g = []
         for c in range(model.CHANNELS):
             noise = 6 if index < 31 else 40
             value = phase0[c] + index * rate[c] + rng.randint(-noise, noise)
+            if c in stepped and index >= stepped[c][0]:
+                value += stepped[c][1] * (index - stepped[c][0] + 1)
             if index == 31 and c in edge:
                 value += edge[c] * rng.choice([-1, 1])
             elif c in spiky and rng.random() < 0.6:
@@ -113,7 +129,8 @@
         for s in range(SEGMENTS):
             first = (s == 0)
             if abort_segment is not None and s == abort_segment:
-                slots.append((tag(s, first=first, abort=True, prime=prime, missed=missed, gm1=gm1),
+                slots.append((tag(s, first=first, abort=True, prime=prime, missed=missed, gm1=gm1,
+                                  factor=factor, run_limit=run_limit),
                               [rng.randint(0, 0xFFFF) for _ in range(BAND)]))
                 break
             beats = []
@@ -121,7 +138,7 @@
                 c = model.keep(s, j)
                 beats.append(angles[c] if c is not None else rng.randint(0, 0xFFFF))
             slots.append((tag(s, valid=True, first=first, last=(s == SEGMENTS - 1),
-                              prime=prime, missed=missed, gm1=gm1), beats))
+                              prime=prime, missed=missed, gm1=gm1, factor=factor, run_limit=run_limit), beats))
             if rng.random() < 0.1:
                 slots.append((0, [rng.randint(0, 0xFFFF) for _ in range(BAND)]))
 
@@ -135,12 +152,12 @@
         for c in range(count):
             age = model.channel_age(c, H1, H2)
             run_before = model.unpack_state(unwrap.memory[c])[3]
-            run_after = model.unpack_state(model.unwrap_channel(g[c], unwrap.memory[c], age)[1])[3]
+            run_after = model.unpack_state(model.unwrap_channel(g[c], unwrap.memory[c], age, factor, run_limit)[1])[3]
             cases[age] += 1
             if age == 1 and run_after == run_before + 1:
                 cases["outlier"] += 1
 
-        words = unwrap.run_frame(g, count, prime, missed)
+        words = unwrap.run_frame(g, count, prime, missed, factor, run_limit)
         for c in range(count):
             word = words[c // 2]
             rate_lines.append(f"{c:03x} {(word >> (16 * (c % 2))) & 0xFFFF:04x}")
diff -ruN a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
--- a/tests/reset/reset_tb.sv	2026-12-23 15:37:23.580839595 +0000
+++ b/tests/reset/reset_tb.sv	2026-12-23 15:58:05.394360344 +0000
@@ -13,7 +13,8 @@
   localparam real SETTLE_TIME = 2000.0;
   localparam int CORE_AFTER_APB = 18;
   localparam int PARTNER_AFTER_CORE = 16;
-  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5244_0002;
+  localparam logic [31:0] OUTLIER_RESET = 32'h0000_0301;
 
   logic clk_core = 1'b0;
   logic clk_adc = 1'b0;
@@ -357,6 +358,17 @@
         unknown_reads++;
         $display("  ID read %h", data);
       end
+      if (address == 'h2C && data !== OUTLIER_RESET) begin
+        unknown_reads++;
+        $display("  OUTLIER read %h", data);
+      end
+    end
+
+    // 0x02C is OUTLIER since revision 1.1, so the unmapped read moves to 0x030
+    apb_read(12'h030, data, error);
+    if ($isunknown(data) || $isunknown(error) || error !== 1'b1) begin
+      unknown_reads++;
+      $display("  read of 0x030 gave %h, pslverr %b", data, error);
     end
     verdict(unknown_reads == 0, $sformatf("%s: APB reads of every register and one unmapped address known, ID correct", label));
 
