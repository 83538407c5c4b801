module peak_detector
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic live_enable,
  input  logic [METRIC_W-1:0] metric,
  input  logic [KEPT_W-1:0] kept_count,
  input  logic [REPETITIONS-1:0] kept_mask,
  input  logic config_apply,
  input  logic [ENERGY_W-1:0] cfg_detect_threshold,
  input  logic [POWER_W-1:0] cfg_fade_threshold,
  input  logic [KEPT_W-1:0] cfg_min_kept,
  output logic [POWER_W-1:0] fade_threshold,
  output logic detect,
  output logic [REPETITIONS-1:0] detect_kept_mask
);

  localparam int PRODUCT_W = ENERGY_W + KEPT_W;
  localparam int AGE_W = $clog2(PEAK_HOLD);
  localparam int WARMUP = PREAMBLE_LEN - 1 + CORRELATOR_LATENCY + COMBINER_LATENCY + PEAK_LATENCY;
  localparam int ELIGIBLE = WARMUP + RUN_SPAN;
  localparam int WARMUP_W = $clog2(ELIGIBLE + 1);
  localparam int COMPARE_W = PRODUCT_W + 2;

  function automatic logic [COMPARE_W-1:0] carry_save_sum(logic [COMPARE_W-1:0] a, logic [COMPARE_W-1:0] b, logic [COMPARE_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [COMPARE_W-1:0] carry_save_carry(logic [COMPARE_W-1:0] a, logic [COMPARE_W-1:0] b, logic [COMPARE_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic holding;

  // threshold working copies, taken only while no candidate is held
  logic [ENERGY_W-1:0] detect_threshold;
  logic [KEPT_W-1:0] min_kept;
  logic update_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_threshold <= RESET_DETECT_THRESHOLD;
      fade_threshold <= RESET_FADE_THRESHOLD;
      min_kept <= RESET_MIN_KEPT;
      update_pending <= 1'b0;
    end else if (!holding && (config_apply || update_pending)) begin
      detect_threshold <= cfg_detect_threshold;
      fade_threshold <= cfg_fade_threshold;
      min_kept <= cfg_min_kept;
      update_pending <= 1'b0;
    end else if (config_apply) begin
      update_pending <= 1'b1;
    end
  end

  // the combiner compares a sample's power one cycle before its metric
  // reaches the first stage here, so these copies lag fade_threshold by one
  // cycle and every sample is judged against one set of thresholds
  logic [ENERGY_W-1:0] sample_detect_threshold;
  logic [KEPT_W-1:0] sample_min_kept;

  always_ff @(posedge clk) begin
    sample_detect_threshold <= detect_threshold;
    sample_min_kept <= min_kept;
  end

  // no candidates until every stage holds samples taken after reset, or after
  // the correlator and combiner clock restarts (settled), and no detection of a
  // best tested before a whole run's span has been tested after that (eligible),
  // since the run of a preamble that ended before the blanking would otherwise
  // give a detection away from its end
  logic [WARMUP_W-1:0] warmup_count;
  logic settled;
  logic eligible;

  always_ff @(posedge clk) begin
    if (!rst_n || !live_enable)
      warmup_count <= '0;
    else if (!eligible)
      warmup_count <= warmup_count + 1'b1;
  end

  assign settled = warmup_count >= WARMUP_W'(WARMUP);
  assign eligible = warmup_count == WARMUP_W'(ELIGIBLE);

  // threshold product
  logic [PRODUCT_W-1:0] threshold_product;
  logic any_kept;
  logic enough_kept;
  logic [METRIC_W-1:0] candidate_metric;
  logic [REPETITIONS-1:0] candidate_mask;

  always_ff @(posedge clk) begin
    threshold_product <= PRODUCT_W'(sample_detect_threshold) * PRODUCT_W'(kept_count);
    any_kept <= kept_count != '0;
    enough_kept <= kept_count >= sample_min_kept;
    candidate_metric <= metric;
    candidate_mask <= kept_mask;
  end

  // peak hold
  // every position with a kept window and a metric at or above the threshold is
  // a candidate, and the peak is the candidate with the greatest margin of the
  // metric over the threshold, so a kept window with low correlation counts
  // against its position. A best is confirmed when no greater candidate follows
  // it within PEAK_HOLD = RUN_SPAN samples, so one preamble's run gives one
  // confirmed best, and the best is a detection only when it keeps min_kept
  // repetitions and is eligible
  logic candidate;
  logic replace;
  logic confirm;
  logic [PRODUCT_W-1:0] margin;
  logic [PRODUCT_W-1:0] best_margin;
  logic [REPETITIONS-1:0] best_mask;
  logic best_detectable;
  logic [AGE_W-1:0] best_age;

  assign margin = PRODUCT_W'(candidate_metric) - threshold_product;
  assign candidate = settled && any_kept && PRODUCT_W'(candidate_metric) >= threshold_product;

  // greater margin
  // margin > best_margin is read as the sign of candidate_metric -
  // threshold_product - best_margin - 1 so that no carry chain waits on the
  // subtractor, and with operands below 2^23, 2^24 and 2^24 that value lies in
  // (-2^25, 2^23), which COMPARE_W bits hold without wrapping
  logic [COMPARE_W-1:0] compare_sum;
  logic [COMPARE_W-1:0] compare_carry;
  logic [COMPARE_W-1:0] compare_total;
  logic greater_margin;

  // the inverted operands need a one each to negate and the -1 takes one
  // back, so the one left goes into the free low bit of the carries
  assign compare_sum = carry_save_sum(COMPARE_W'(candidate_metric), ~COMPARE_W'(threshold_product), ~COMPARE_W'(best_margin));
  assign compare_carry = carry_save_carry(COMPARE_W'(candidate_metric), ~COMPARE_W'(threshold_product), ~COMPARE_W'(best_margin)) | COMPARE_W'(1);
  assign compare_total = compare_sum + compare_carry;
  assign greater_margin = !compare_total[COMPARE_W-1];

  // the test counts only while candidate holds, when margin is the true
  // non-negative difference as every best_margin loaded here is
  assign replace = candidate && (!holding || greater_margin);
  assign confirm = holding && !replace && best_age == AGE_W'(PEAK_HOLD - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      detect <= 1'b0;
    end else begin
      holding <= replace || (holding && !confirm);
      detect <= confirm && best_detectable;
    end
  end

  always_ff @(posedge clk) begin
    if (replace) begin
      best_margin <= margin;
      best_mask <= candidate_mask;
      best_detectable <= enough_kept && eligible;
      best_age <= '0;
    end else begin
      best_age <= best_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (confirm && best_detectable)
      detect_kept_mask <= best_mask;
  end

endmodule
