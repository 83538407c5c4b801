diff -ru a/rtl/east_output.sv b/rtl/east_output.sv
--- a/rtl/east_output.sv	2026-12-26 01:05:02.055802389 +0000
+++ b/rtl/east_output.sv	2026-12-26 01:05:02.205321026 +0000
@@ -10,6 +10,7 @@
   input  logic tag,
   input  logic tag_detected,
   input  logic tag_locked,
+  input  logic tag_faded,
   input  logic [FRAME_COUNT_W-1:0] frame_count,
   input  logic result_valid,
   input  logic [4*ESTIMATE_W-1:0] x_estimate,
@@ -30,7 +31,7 @@
   logic [23:0] tag_word;
 
   assign sample_next_valid = rst_n & delayed_valid;
-  assign tag_word = {5'b0, tag_locked, tag_detected, 1'b1, frame_count};
+  assign tag_word = {4'b0, tag_faded, tag_locked, tag_detected, 1'b1, frame_count};
 
   // estimate beats
   // beats 1 and 2 are copied at the tag, so the result is released at once
diff -ru a/rtl/flywheel.sv b/rtl/flywheel.sv
--- a/rtl/flywheel.sv	2026-12-26 01:05:02.055846542 +0000
+++ b/rtl/flywheel.sv	2026-12-26 01:05:02.205100353 +0000
@@ -8,10 +8,12 @@
   input  logic [WINDOW_W-1:0] cfg_window,
   input  logic [MISS_LIMIT_W-1:0] cfg_miss_limit,
   input  logic search_busy,
+  input  logic [REPETITIONS-1:0] kept_mask,
   output logic accept,
   output logic tag,
   output logic tag_detected,
   output logic tag_locked,
+  output logic tag_faded,
   output logic [FRAME_COUNT_W-1:0] frame_count
 );
 
@@ -93,6 +95,8 @@
     if (decision) begin
       tag_detected <= accept;
       tag_locked <= locked;
+      // a detection that kept fewer than all repetitions; 0 for a coasted frame
+      tag_faded <= accept & ~&kept_mask;
     end
   end
 
diff -ru a/rtl/shaula_acq.sv b/rtl/shaula_acq.sv
--- a/rtl/shaula_acq.sv	2026-12-26 01:05:02.056383198 +0000
+++ b/rtl/shaula_acq.sv	2026-12-26 01:05:02.205470447 +0000
@@ -192,6 +192,7 @@
   logic tag;
   logic tag_detected;
   logic tag_locked;
+  logic tag_faded;
   logic [FRAME_COUNT_W-1:0] frame_count;
 
   flywheel u_flywheel (
@@ -202,10 +203,12 @@
     .cfg_window(cfg_window),
     .cfg_miss_limit(cfg_miss_limit),
     .search_busy(search_busy),
+    .kept_mask(detect_kept_mask),
     .accept(accept),
     .tag(tag),
     .tag_detected(tag_detected),
     .tag_locked(tag_locked),
+    .tag_faded(tag_faded),
     .frame_count(frame_count)
   );
 
@@ -233,6 +236,7 @@
     .tag(tag),
     .tag_detected(tag_detected),
     .tag_locked(tag_locked),
+    .tag_faded(tag_faded),
     .frame_count(frame_count),
     .result_valid(result_valid),
     .x_estimate(x_estimate),
