--- a/tb/shaula_acq_tb.sv
+++ b/tb/shaula_acq_tb.sv
@@ -19,6 +19,10 @@
   localparam int CUT_MARGIN = 64;
   localparam real WATCHDOG_NS = 8.0e6;
   localparam int PROBE_AMPLITUDE = 32;
+  localparam int FADED_AMPLITUDE = 1;
+  localparam logic [REPETITIONS-1:0] NONE_FADED = 8'h00;
+  localparam logic [REPETITIONS-1:0] MIDDLE_FADED = 8'h08;
+  localparam logic [REPETITIONS-1:0] ENDS_FADED = 8'h81;
   localparam int PROBE_QUIET = 300;
   localparam int PROBE_RATE_STEP = 32768;
   localparam int PROBE_RATE_BASE = -5 * PROBE_RATE_STEP;
@@ -28,6 +32,7 @@
   localparam int PREPARE_CUT = 67;
   localparam int SCAN_BEATS = 9;
   localparam int STORM_CHANGES = 48;
+  localparam string CASE_FOLDER = "build/shaula_acq/eco_faded/src/tests/cases/";
 
   // ports
   logic clk_hr = 0;
@@ -110,6 +115,9 @@
     logic [31:0] prev_m_data;
     logic [23:0] prev_m_user;
     logic [63:0] prev_e_data;
+    int tag_beats;
+    logic tag_faded;
+    logic [15:0] tag_count;
   } checker_t;
 
   typedef enum int {FULL, PREFIX} playback_t;
@@ -138,7 +146,7 @@
   // expected streams and checker
   beat_t expected_beats[$];
   estimate_t expected_estimates[$];
-  checker_t state = '{0, 0, 0, 1'b0, 32'h0, 24'h0, 64'h0};
+  checker_t state = '{0, 0, 0, 1'b0, 32'h0, 24'h0, 64'h0, -1, 1'b0, 16'h0};
   bit checking = 0;
   int epoch = 0;
   int segment = 0;
@@ -171,6 +179,12 @@
   logic [MISS_LIMIT_W-1:0] frame_miss_limit = RESET_MISS_LIMIT;
   logic [15:0] tag_count = 0;
   logic [23:0] slot_user = 0;
+  bit flywheel_adrift = 0;
+  longint adrift_edges = 0;
+  longint adrift_hr = 0;
+  longint adrift_lr = 0;
+  int detected_tags_seen = 0;
+  int faded_tags_seen = 0;
 
   // figures
   longint latency_min = 0;
@@ -272,6 +286,14 @@
     return {1'b0, 1'b1, 1'b1, last, start, address, value};
   endfunction
 
+  // tag format
+  function automatic string tag_fault(logic [23:0] user);
+    if (user[23:20] != 0) return "reserved tag bits 23:20 set";
+    if (user[19] && user[16] && !user[17]) return "faded set on a coasted tag";
+    if (!user[16] && user != 0) return "tag fields without the tag bit";
+    return "";
+  endfunction
+
   // output checker
   function automatic bit beat_matches(beat_t expected, sample_t s);
     return expected.data == s.m_data && expected.user == s.m_user;
@@ -299,6 +321,11 @@
         st.e_next++;
     end
 
+    if (s.m_valid && tag_fault(s.m_user) != "") begin
+      why = $sformatf("%s in %s", tag_fault(s.m_user), show_beat(s.m_user, s.m_data));
+      return 0;
+    end
+
     // sample beats
     if (s.m_valid) begin
       while (st.m_next < expected_beats.size() && expected_beats[st.m_next].segment < segment &&
@@ -391,6 +418,28 @@
       return 0;
     end
 
+    // faded against the kept count in beat 2 of the tag's estimate. Around a clock stop the beats can be apart, and
+    // elsewhere only a reset leaves a gap in the burst.
+    if (st.tag_beats >= 0) begin
+      if (s.e_valid) st.tag_beats++;
+      else if (!relaxed) st.tag_beats = -1;
+      if (st.tag_beats == 2) begin
+        if (s.e_data[63:48] != st.tag_count || (s.e_data[43:40] < REPETITIONS) != st.tag_faded) begin
+          why = $sformatf("tag %0d shows faded %b, but beat 2 of its estimate (%016h) has frame count %0d and kept %0d",
+                          st.tag_count, st.tag_faded, s.e_data, s.e_data[63:48], s.e_data[43:40]);
+          return 0;
+        end
+        st.tag_beats = -1;
+      end
+    end
+    if (s.m_valid && s.m_user[16] && s.m_user[17]) begin
+      st.tag_beats = 0;
+      st.tag_faded = s.m_user[19];
+      st.tag_count = s.m_user[15:0];
+      detected_tags_seen++;
+      if (s.m_user[19]) faded_tags_seen++;
+    end
+
     st.prev_e_valid = s.e_valid;
     st.prev_m_data = s.m_data;
     st.prev_m_user = s.m_user;
@@ -448,8 +497,15 @@
   // idle from the last change on one clock to the first change on the next. Each clock is followed up to its own
   // last change.
   function automatic void open_window(int old_clock, int new_clock);
-    if (flywheel_locked)
-      fail("bench fault: a clock stop with the flywheel locked, so its coasted tags could not be placed");
+    // a stop with the flywheel locked moves its next coast by a number of core cycles that the ports do not show,
+    // so after it no sample may be sent that could reach that coast. The core takes at most one cycle per pin
+    // clock edge.
+    if (flywheel_locked && !flywheel_adrift) begin
+      flywheel_adrift = 1;
+      adrift_edges = coast_edge - edges_of(coast_clock);
+      adrift_hr = hr_edges;
+      adrift_lr = lr_edges;
+    end
     in_window = 1;
     window_old = old_clock;
     window_new = new_clock;
@@ -511,6 +567,7 @@
     int keep;
     segment++;
     reset_flywheel();
+    state.tag_beats = -1;
     keep = expected_beats.size();
     for (int i = state.m_next; i < expected_beats.size(); i++) begin
       if (expected_beats[i].epoch != epoch || expected_beats[i].clock != clock) continue;
@@ -601,6 +658,8 @@
     if (case_playing) return;
     if (flywheel_unknown && line[34] && !line[33])
       fail("bench fault: samples after a full case playback, whose flywheel the bench does not follow");
+    if (flywheel_adrift && line[34] && !line[33] && hr_edges - adrift_hr + lr_edges - adrift_lr + 1 >= adrift_edges)
+      fail("bench fault: a sample that may meet a coast moved by a clock stop");
     if (flywheel_locked && epoch == coast_epoch && drive_clock == coast_clock && accept_edge == coast_edge)
       coast();
   endtask
@@ -685,6 +744,7 @@
     packet_open = 0;
     flywheel_locked = 0;
     flywheel_unknown = 0;
+    flywheel_adrift = 0;
     tag_count = 0;
   endfunction
 
@@ -724,27 +784,29 @@
   task automatic load_case(string name);
     int samples;
     int visible_detected;
+    int visible_faded;
     case_name = name;
     count_lines[0] = 0;
     count_lines[1] = 0;
     count_lines[2] = 0;
-    $readmemh({"tests/cases/", name, "/counts.hex"}, count_lines);
+    $readmemh({CASE_FOLDER, name, "/counts.hex"}, count_lines);
     case_lines = int'(count_lines[0]);
     case_samples = int'(count_lines[1]);
     case_estimates = int'(count_lines[2]);
     if (case_lines <= 0 || case_lines > STIMULUS_MAX || case_samples > STIMULUS_MAX || case_estimates > ESTIMATE_MAX)
       fail($sformatf("case %s: counts %0d %0d %0d are outside the bench's arrays", name, case_lines, case_samples,
                      case_estimates));
-    $readmemh({"tests/cases/", name, "/stimulus.hex"}, stimulus_lines);
-    if (case_samples > 0) $readmemh({"tests/cases/", name, "/expected_samples.hex"}, sample_lines);
+    $readmemh({CASE_FOLDER, name, "/stimulus.hex"}, stimulus_lines);
+    if (case_samples > 0) $readmemh({CASE_FOLDER, name, "/expected_samples.hex"}, sample_lines);
     if (case_estimates > 0) begin
-      $readmemh({"tests/cases/", name, "/expected_est.hex"}, estimate_lines);
-      $readmemh({"tests/cases/", name, "/expected_est_cycles.hex"}, estimate_cycles);
+      $readmemh({CASE_FOLDER, name, "/expected_est.hex"}, estimate_lines);
+      $readmemh({CASE_FOLDER, name, "/expected_est_cycles.hex"}, estimate_cycles);
     end
 
     // the model's files must agree with each other
     samples = 0;
     visible_detected = 0;
+    visible_faded = 0;
     tag_lines.delete();
     for (int line = 0; line < case_lines; line++) begin
       if (^stimulus_lines[line] === 1'bx) fail($sformatf("case %s: stimulus line %0d is unreadable", name, line));
@@ -754,9 +816,13 @@
         if (sample_lines[samples][31:0] != stimulus_lines[line][31:0])
           fail($sformatf("case %s: expected beat %0d tdata %08h differs from stimulus line %0d (%08h)", name, samples,
                          sample_lines[samples][31:0], line, stimulus_lines[line][31:0]));
+        if (tag_fault(sample_lines[samples][55:32]) != "")
+          fail($sformatf("case %s: expected beat %0d: %s", name, samples, tag_fault(sample_lines[samples][55:32])));
         if (sample_lines[samples][48] && sample_lines[samples][49]) begin
           visible_detected++;
+          visible_faded += sample_lines[samples][51];
           tag_lines.push_back(line);
+          check_case_tag(line, sample_lines[samples][55:32]);
         end
         samples++;
       end
@@ -765,10 +831,22 @@
       fail($sformatf("case %s: %0d sample lines in the stimulus, %0d expected beats", name, samples, case_samples));
     if (case_estimates % 3 != 0) fail($sformatf("case %s: %0d estimate beats, not whole frames", name, case_estimates));
     case_has_hidden_estimates = case_estimates != 3 * visible_detected;
-    $display("case %s: %0d cycles, %0d beats, %0d estimate beats, %0d visible detected tags", name, case_lines,
-             case_samples, case_estimates, visible_detected);
+    $display("case %s: %0d cycles, %0d beats, %0d estimate beats, %0d visible detected tags, %0d of them faded", name,
+             case_lines, case_samples, case_estimates, visible_detected, visible_faded);
   endtask
 
+  // beat 2 of the estimate beside a detected tag on stimulus line `line`
+  function automatic void check_case_tag(int line, logic [23:0] user);
+    for (int i = 2; i < case_estimates; i += 3)
+      if (longint'(estimate_cycles[i]) == longint'(line) + LATENCY + 2) begin
+        if (estimate_lines[i][63:48] != user[15:0] || (estimate_lines[i][43:40] < REPETITIONS) != user[19])
+          fail($sformatf("case %s: tag %06h on line %0d against beat 2 %016h of its estimate", case_name, user, line,
+                         estimate_lines[i]));
+        return;
+      end
+    fail($sformatf("case %s: detected tag %06h on line %0d has no estimate", case_name, user, line));
+  endfunction
+
   // a full playback also holds every estimate beat to the model's output cycle, counted from line 0
   task automatic play_case(playback_t mode, int last_line);
     bit accepted;
@@ -827,19 +905,22 @@
     return tag_line(index) + CUT_MARGIN;
   endfunction
 
-  // probe frame: an ideal preamble (the P and Q segments at amplitude PROBE_AMPLITUDE, eight times) between quiet
-  // samples, with its tag and estimate computed here from the detection and search arithmetic
+  // probe frame: an ideal preamble (the P and Q segments at amplitude PROBE_AMPLITUDE, eight times, with the
+  // repetitions in `faded` at FADED_AMPLITUDE) between quiet samples, with its tag and estimate computed here from
+  // the detection and search arithmetic
   function automatic int segment_component(logic [SEGMENT_LEN-1:0] negative, int i);
     return negative[i] ? -1 : 1;
   endfunction
 
-  function automatic logic [31:0] probe_sample(int n);
+  function automatic logic [31:0] probe_sample(int n, logic [REPETITIONS-1:0] faded);
     int i;
+    int amplitude;
     i = n % SEGMENT_LEN;
-    return {8'(PROBE_AMPLITUDE * segment_component(P_RE_NEGATIVE, i)),
-            8'(PROBE_AMPLITUDE * segment_component(P_IM_NEGATIVE, i)),
-            8'(PROBE_AMPLITUDE * segment_component(Q_RE_NEGATIVE, i)),
-            8'(PROBE_AMPLITUDE * segment_component(Q_IM_NEGATIVE, i))};
+    amplitude = faded[n / SEGMENT_LEN] ? FADED_AMPLITUDE : PROBE_AMPLITUDE;
+    return {8'(amplitude * segment_component(P_RE_NEGATIVE, i)),
+            8'(amplitude * segment_component(P_IM_NEGATIVE, i)),
+            8'(amplitude * segment_component(Q_RE_NEGATIVE, i)),
+            8'(amplitude * segment_component(Q_IM_NEGATIVE, i))};
   endfunction
 
   function automatic int round_away(real value);
@@ -866,8 +947,9 @@
     sum_im += im * pr - re * pi;
   endfunction
 
-  function automatic void probe_estimate(int rate_base, int rate_step, int frame_count, output logic [63:0] beat0,
-                                         output logic [63:0] beat1, output logic [63:0] beat2);
+  function automatic void probe_estimate(int rate_base, int rate_step, int frame_count, logic [REPETITIONS-1:0] faded,
+                                         output logic [63:0] beat0, output logic [63:0] beat1,
+                                         output logic [63:0] beat2);
     logic [31:0] sample;
     int xr;
     int xi;
@@ -890,6 +972,9 @@
     logic [15:0] angle;
     logic [31:0] coarse;
     int centre;
+    int pair_sum;
+    int pairs;
+    int reciprocal[REPETITIONS] = '{0, 65536, 32768, 21845, 16384, 13107, 10923, 9362};
     int table_cos[256];
     int table_sin[256];
     logic [31:0] rate;
@@ -903,6 +988,7 @@
     longint metric;
     longint best_metric;
     int best;
+    int kept;
 
     // frequency pass: lane 0 at zero phase, frequency and rate gives x' = 4x
     for (int r = 0; r < REPETITIONS; r++) begin
@@ -911,7 +997,7 @@
       segment_y_re[r] = 0;
       segment_y_im[r] = 0;
       for (int i = 0; i < SEGMENT_LEN; i++) begin
-        sample = probe_sample(r * SEGMENT_LEN + i);
+        sample = probe_sample(r * SEGMENT_LEN + i, faded);
         correlate(4 * int'($signed(sample[31:24])), 4 * int'($signed(sample[23:16])), i, 0, segment_x_re[r],
                   segment_x_im[r]);
         correlate(4 * int'($signed(sample[15:8])), 4 * int'($signed(sample[7:0])), i, 0, segment_y_re[r],
@@ -919,10 +1005,15 @@
       end
     end
 
-    // lag-one sum over kept pairs (every repetition is kept)
+    // lag-one sum over kept pairs
     lag_re = 0;
     lag_im = 0;
+    pair_sum = 0;
+    pairs = 0;
     for (int k = 1; k < REPETITIONS; k++) begin
+      if (faded[k] || faded[k - 1]) continue;
+      pair_sum += k;
+      pairs++;
       lag_re += segment_x_re[k] * segment_x_re[k - 1] + segment_x_im[k] * segment_x_im[k - 1] +
                 segment_y_re[k] * segment_y_re[k - 1] + segment_y_im[k] * segment_y_im[k - 1];
       lag_im += segment_x_im[k] * segment_x_re[k - 1] - segment_x_re[k] * segment_x_im[k - 1] +
@@ -959,8 +1050,8 @@
     angle = angle_sum[15:0];
     coarse = {{16{angle[15]}}, angle} << 11;
 
-    // centre from seven kept pairs: 8 * (32 * 28 / 7 - 0.5)
-    centre = ((256 * 28 - 4 * 7) * 9362 + 32768) >> 16;
+    // centre of the kept pairs, 8 * (32 * 28 / 7 - 0.5) with every repetition kept
+    centre = pairs == 0 ? CENTRE_DEFAULT : ((256 * pair_sum - 4 * pairs) * reciprocal[pairs] + 32768) >> 16;
 
     // hypotheses
     for (int index = 0; index < 256; index++) begin
@@ -975,7 +1066,7 @@
       phase = 0;
       foreach (sums[j]) sums[j] = 0;
       for (int n = 0; n < PREAMBLE_LEN; n++) begin
-        sample = probe_sample(n);
+        sample = probe_sample(n, faded);
         address = int'(phase[31:24]);
         xr = $signed(sample[31:24]);
         xi = $signed(sample[23:16]);
@@ -1005,7 +1096,8 @@
              16'(best_sums[2] >>> ESTIMATE_SHIFT), 16'(best_sums[3] >>> ESTIMATE_SHIFT)};
     beat1 = {16'(best_sums[4] >>> ESTIMATE_SHIFT), 16'(best_sums[5] >>> ESTIMATE_SHIFT),
              16'(best_sums[6] >>> ESTIMATE_SHIFT), 16'(best_sums[7] >>> ESTIMATE_SHIFT)};
-    beat2 = {16'(frame_count), 4'(best), 4'(REPETITIONS), 8'h00, coarse};
+    kept = REPETITIONS - $countones(faded);
+    beat2 = {16'(frame_count), 4'(best), 4'(kept), 8'h00, coarse};
   endfunction
 
   // the probe frame has no Doppler, so hypothesis 5 (rate 0) wins outright
@@ -1014,9 +1106,11 @@
     send_config(0, 1, ADDR_RATE_STEP, 24'(PROBE_RATE_STEP));
   endtask
 
-  // quiet samples around the frame keep the windows next to it unfaded, so the true end of the preamble is the
-  // strict best under any ranking of candidates
-  task automatic probe(bit detected, int rate_base, int rate_step, int frame_count);
+  // quiet samples around the frame keep the windows next to it unfaded, so with no repetition faded the true end of
+  // the preamble is the strict best under any ranking of candidates. A faded end repetition leaves a neighbour 32
+  // samples away with one more kept window, which the margin rule ranks below the true end because a quiet
+  // window's energy is far under the detect threshold.
+  task automatic probe(bit detected, int rate_base, int rate_step, int frame_count, logic [REPETITIONS-1:0] faded);
     bit accepted;
     longint accept_edge;
     logic [31:0] data;
@@ -1024,16 +1118,16 @@
     if (flywheel_locked) fail("bench fault: a probe sent while the flywheel is locked");
     quiet_traffic(PROBE_QUIET);
     for (int n = 0; n < PREAMBLE_LEN; n++) begin
-      data = probe_sample(n);
+      data = probe_sample(n, faded);
       present({4'b0100, data}, accepted, accept_edge);
       if (accepted) push_beat(data, 24'h0, accept_edge);
     end
     data = quiet_sample(sample_counter++);
     present({4'b0100, data}, accepted, accept_edge);
-    if (accepted) push_beat(data, detected ? {8'h03, 16'(frame_count)} : 24'h0, accept_edge);
+    if (accepted) push_beat(data, detected ? {4'h0, |faded, 3'b011, 16'(frame_count)} : 24'h0, accept_edge);
     if (detected) begin
       lock_flywheel(accept_edge, 16'(frame_count));
-      probe_estimate(rate_base, rate_step, frame_count, beats[0], beats[1], beats[2]);
+      probe_estimate(rate_base, rate_step, frame_count, faded, beats[0], beats[1], beats[2]);
       for (int i = 0; i < 3; i++) push_estimate(beats[i], i, accept_edge + LATENCY + i);
     end
     quiet_traffic(PROBE_QUIET);
@@ -1322,8 +1416,11 @@
   endtask
 
   task automatic test_fades();
-    string names[$] = '{"fades", "fade_edges", "margins", "pairs"};
+    string names[$] = '{"fades", "fade_edges", "faded_tags", "margins", "pairs"};
     case_series(names);
+    if (faded_tags_seen == 0 || faded_tags_seen == detected_tags_seen)
+      fail($sformatf("%0d detected tags seen, %0d of them faded, so the faded bit was not seen both ways",
+                     detected_tags_seen, faded_tags_seen));
   endtask
 
   task automatic test_config();
@@ -1340,7 +1437,7 @@
     quiet_traffic(FIRST_ACCESS_SLOTS);
     send_config(0, 1, ADDR_FADE_THRESHOLD, 24'h3fffff);
     send_probe_rates();
-    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0);
+    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, MIDDLE_FADED);
   endtask
 
   task automatic test_rate_switch();
@@ -1355,6 +1452,9 @@
       quiet_traffic(LATENCY + 200);
     end
     packet_across_switch();
+
+    // the probe's faded tag is still in the delay line when clk_acq stops, and leaves after the restart
+    switch_rate(drive_clock == HR, -1.0);
     quiet_traffic(200);
     drain();
   endtask
@@ -1373,10 +1473,11 @@
     // the first packet after the reset is taken, so its maximum threshold leaves the probe undetected
     quiet_traffic(FIRST_ACCESS_SLOTS);
     send_config(1, 1, ADDR_DETECT_THRESHOLD, 24'h0fffff);
-    probe(0, 0, 0, 0);
+    probe(0, 0, 0, 0, NONE_FADED);
     quiet_traffic(LATENCY);
 
-    // a second cut packet: its remaining beats are ignored, so the threshold is back at its reset value
+    // a second cut packet: its remaining beats are ignored, so the threshold is back at its reset value. The probe
+    // after it has both end repetitions faded, unlike the tag that the first reset removed.
     send_config(1, 0, ADDR_DETECT_THRESHOLD, 24'h0fffff);
     quiet_traffic(3);
     core_reset(6, 1);
@@ -1384,7 +1485,7 @@
     send_config(0, 0, ADDR_MIN_KEPT, 24'(RESET_MIN_KEPT));
     send_config(0, 1, ADDR_WINDOW, 24'(RESET_WINDOW));
     send_probe_rates();
-    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0);
+    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, ENDS_FADED);
     drain();
     scan_reset();
   endtask
@@ -1399,7 +1500,7 @@
     send_config(0, 0, ADDR_MIN_KEPT, 24'h8);
     send_config(0, 1, ADDR_WINDOW, 24'h1);
     send_probe_rates();
-    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0);
+    probe(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, NONE_FADED);
     quiet_traffic(LATENCY);
 
     // both resets together in mid-traffic
@@ -1494,7 +1595,8 @@
       "reset_lengths": test_reset_lengths();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
-    $display("%0d clock stops checked, %0d beats with latency measured", windows, latency_count);
+    $display("%0d clock stops checked, %0d beats with latency measured, %0d detected tags seen, %0d of them faded",
+             windows, latency_count, detected_tags_seen, faded_tags_seen);
     conclude(1);
   end
 
