module peak_replace_tb;

  import shaula_pkg::*;

  localparam int PRODUCT_W = ENERGY_W + KEPT_W;
  localparam longint METRIC_TOP = (longint'(1) << METRIC_W) - 1;
  localparam longint PRODUCT_TOP = (longint'(1) << PRODUCT_W) - 1;
  localparam longint THRESHOLD_TOP = (longint'(1) << ENERGY_W) - 1;
  localparam int SHOWN_MISMATCHES = 8;

  logic clk = 0;
  logic [POWER_W-1:0] fade_threshold;
  logic detect;
  logic [REPETITIONS-1:0] detect_kept_mask;

  peak_detector u_peak (
    .clk(clk),
    .rst_n(1'b1),
    .live_enable(1'b1),
    .metric('0),
    .kept_count('0),
    .kept_mask('0),
    .config_apply(1'b0),
    .cfg_detect_threshold('0),
    .cfg_fade_threshold('0),
    .cfg_min_kept('0),
    .fade_threshold(fade_threshold),
    .detect(detect),
    .detect_kept_mask(detect_kept_mask)
  );

  // the test's operands, held on the detector's registers
  // No clock edge is given, so the forced registers and the replace logic between them are all that
  // is exercised.
  logic [METRIC_W-1:0] metric_operand = '0;
  logic [PRODUCT_W-1:0] product_operand = '0;
  logic [PRODUCT_W-1:0] best_operand = '0;
  logic holding_operand = 0;
  logic any_kept_operand = 1;
  logic enough_kept_operand = 1;

  initial begin
    force u_peak.candidate_metric = metric_operand;
    force u_peak.threshold_product = product_operand;
    force u_peak.best_margin = best_operand;
    force u_peak.holding = holding_operand;
    force u_peak.settled = 1'b1;
    force u_peak.any_kept = any_kept_operand;
    force u_peak.enough_kept = enough_kept_operand;
  end

  longint vectors = 0;
  longint mismatches = 0;
  longint ties = 0;
  longint greater_by_one = 0;
  longint below = 0;
  longint none_kept = 0;
  longint too_few_kept = 0;

  // replace against the specification: a candidate has K >= 1 and M >= T K, whether or not it keeps
  // min_kept, and while a candidate is held only a strictly greater margin M - T K replaces it
  task automatic check(longint metric, longint product, longint best, bit holding, bit any_kept = 1,
                       bit enough_kept = 1);
    longint margin;
    bit candidate;
    bit greater;
    bit replace;
    metric_operand = METRIC_W'(metric);
    product_operand = PRODUCT_W'(product);
    best_operand = PRODUCT_W'(best);
    holding_operand = holding;
    any_kept_operand = any_kept;
    enough_kept_operand = enough_kept;
    #1;
    margin = metric - product;
    candidate = any_kept && margin >= 0;
    greater = margin > best;
    replace = candidate && (!holding || greater);
    vectors++;
    if (candidate && holding && margin == best) ties++;
    if (candidate && holding && margin == best + 1) greater_by_one++;
    if (margin < 0) below++;
    if (!any_kept && margin >= 0) none_kept++;
    if (any_kept && !enough_kept && replace) too_few_kept++;
    if (u_peak.replace !== replace || u_peak.greater_margin !== greater) begin
      mismatches++;
      if (mismatches <= SHOWN_MISMATCHES)
        $display("peak_replace: MISMATCH metric %0d product %0d best_margin %0d holding %0d kept %b%b: replace %b greater_margin %b, expected %b %b",
                 metric, product, best, holding, any_kept, enough_kept, u_peak.replace, u_peak.greater_margin,
                 replace, greater);
    end
  endtask

  longint metric_edges[$] = '{0, 1, 2, (longint'(1) << 22) - 1, longint'(1) << 22, (longint'(1) << 22) + 1,
                              METRIC_TOP - 1, METRIC_TOP};
  longint product_edges[$] = '{0, 1, 2, THRESHOLD_TOP, THRESHOLD_TOP * REPETITIONS, METRIC_TOP, METRIC_TOP + 1,
                               THRESHOLD_TOP * ((1 << KEPT_W) - 1), PRODUCT_TOP - 1, PRODUCT_TOP};
  longint best_edges[$] = '{0, 1, 2, (longint'(1) << 22) - 1, longint'(1) << 22, METRIC_TOP - 1, METRIC_TOP,
                            METRIC_TOP + 1, PRODUCT_TOP - 1, PRODUCT_TOP};

  initial begin
    int seed = 1;
    longint count = 200000;
    longint metric;
    longint product;
    longint best;
    longint margin;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("count=%d", count));
    void'($urandom(seed));

    // every combination of the extremes, with no window kept and with fewer than min_kept
    foreach (metric_edges[m])
      foreach (product_edges[p])
        foreach (best_edges[b])
          for (int holding = 0; holding < 2; holding++)
            for (int kept = 0; kept < 3; kept++)
              check(metric_edges[m], product_edges[p], best_edges[b], holding, kept != 0, kept == 2);

    // ties and near ties at the extremes, also with M at its largest and with M = T K
    foreach (product_edges[p])
      foreach (best_edges[b])
        for (int offset = -2; offset <= 2; offset++) begin
          metric = product_edges[p] + best_edges[b] + offset;
          if (metric >= 0 && metric <= METRIC_TOP)
            for (int holding = 0; holding < 2; holding++)
              check(metric, product_edges[p], best_edges[b], holding);
          product = METRIC_TOP - best_edges[b] - offset;
          if (product >= 0 && product <= PRODUCT_TOP)
            check(METRIC_TOP, product, best_edges[b], 1);
          metric = product_edges[p] < METRIC_TOP ? product_edges[p] : METRIC_TOP;
          check(metric, metric, best_edges[b], 1);
        end

    // random operands over their widths, then thresholds and margins as the datapath makes them
    // with best_margin within two of the margin
    for (longint n = 0; n < count; n++) begin
      check(longint'($urandom) & METRIC_TOP, longint'({$urandom, $urandom}) & PRODUCT_TOP,
            longint'({$urandom, $urandom}) & PRODUCT_TOP, n[0], $urandom % 8 != 0, $urandom % 2 != 0);
      product = (longint'($urandom) & THRESHOLD_TOP) * ($urandom % (REPETITIONS + 1));
      margin = longint'($urandom) % (METRIC_TOP + 1 - product);
      best = margin + longint'($urandom % 5) - 2;
      check(product + margin, product, best < 0 ? 0 : best, 1);
    end

    $display("peak_replace: %0d vectors, %0d ties and %0d margins greater by one while holding, %0d below the threshold, %0d with no window kept, %0d replacing with fewer than min_kept",
             vectors, ties, greater_by_one, below, none_kept, too_few_kept);
    $display("peak_replace: compared %0d vectors, %0d mismatches", vectors, mismatches);
    $finish;
  end

endmodule
