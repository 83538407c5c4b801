module clock_gating_checker
  import shaula_pkg::*;
#(
  parameter int LANES = 3
) (
  input logic clk_core,
  input logic core_rst_n,

  // live detector inputs
  input logic [SAMPLE_W-1:0] sample_data,
  input logic config_apply,
  input logic [ENERGY_W-1:0] cfg_detect_threshold,
  input logic [POWER_W-1:0] cfg_fade_threshold,
  input logic [KEPT_W-1:0] cfg_min_kept,

  // live detector, gated
  input logic settled,
  input logic [METRIC_W-1:0] candidate_metric,
  input logic [ENERGY_W+KEPT_W-1:0] threshold_product,
  input logic any_kept,
  input logic enough_kept,
  input logic eligible,
  input logic [REPETITIONS-1:0] candidate_mask,
  input logic candidate,
  input logic detect,
  input logic [REPETITIONS-1:0] detect_kept_mask,

  // flywheel
  input logic locked,
  input logic in_window,
  input logic [FRAME_LENGTH_W-1:0] remaining,
  input logic [WINDOW_W-1:0] window,

  // search inputs
  input logic accept,
  input logic [RATE_W-1:0] cfg_rate_base,
  input logic [RATE_W-1:0] cfg_rate_step,
  input logic [SAMPLE_W-1:0] capture_read_data,
  input logic capture_read_valid,
  input logic result_taken,

  // search control, ungated part
  input logic [2:0] state,
  input logic [1:0] prepare_state,
  input logic busy,
  input logic frequency_start,
  input logic [HYPOTHESIS_W-1:0] select_hypothesis,

  // search control, gated part
  input logic [$clog2(LANES)-1:0] select_index,
  input logic coarse_ready,
  input logic capture_release,

  // lanes
  input logic lane_done [LANES],
  input logic lane_metric_valid [LANES],
  input logic [LANE_METRIC_W-1:0] lane_metric [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_xp_re [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_xp_im [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_xq_re [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_xq_im [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_yp_re [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_yp_im [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_yq_re [LANES],
  input logic signed [LANE_CORR_W-1:0] lane_yq_im [LANES],
  input logic segment_valid [LANES],
  input logic signed [SEGMENT_CORR_W-1:0] segment_xp_re [LANES],
  input logic signed [SEGMENT_CORR_W-1:0] segment_xp_im [LANES],
  input logic signed [SEGMENT_CORR_W-1:0] segment_yp_re [LANES],
  input logic signed [SEGMENT_CORR_W-1:0] segment_yp_im [LANES],

  // frequency estimator
  input logic centre_valid,
  input logic [CENTRE_W-1:0] centre,
  input logic frequency_done,

  // results as the east output takes them
  input logic first_beat,
  input logic [4*ESTIMATE_W-1:0] x_estimate,
  input logic [4*ESTIMATE_W-1:0] y_estimate,
  input logic [HYPOTHESIS_W-1:0] hypothesis,
  input logic [KEPT_W-1:0] result_kept_count,
  input logic [PHASE_W-1:0] coarse_frequency
);

  // encodings of search_control's state_t and prepare_t, checked against the source by the runner
  localparam logic [2:0] PASS_WAIT = 3'd4;
  localparam logic [2:0] SELECT = 3'd5;
  localparam logic [1:0] PREPARE_IDLE = 2'd0;
  localparam logic [1:0] PREPARE_MULTIPLY = 2'd1;
  localparam logic [1:0] PREPARE_CONVERT = 2'd2;

  localparam int REPORTED = 10;
  localparam int CANDIDATE_TO_DETECT = PEAK_HOLD + 1;

  // spans from the preamble length alone, so that a wrong DETECT_LOOKBACK or RUN_SPAN in the package shows
  localparam int SPAN = PREAMBLE_LEN - 1;
  localparam int LOOKBACK = 2 * SPAN;

  // shadow live detector on the ungated clock
  logic [ENERGY_W-1:0] shadow_energy;
  logic [POWER_W-1:0] shadow_power;
  logic [POWER_W-1:0] shadow_fade_threshold;
  logic [METRIC_W-1:0] shadow_metric;
  logic [KEPT_W-1:0] shadow_kept_count;
  logic [REPETITIONS-1:0] shadow_kept_mask;
  logic shadow_detect;
  logic [REPETITIONS-1:0] shadow_detect_kept_mask;

  preamble_correlator u_shadow_correlator (
    .clk(clk_core),
    .sample_data(sample_data),
    .energy(shadow_energy),
    .power(shadow_power)
  );

  repetition_combiner u_shadow_combiner (
    .clk(clk_core),
    .energy(shadow_energy),
    .power(shadow_power),
    .fade_threshold(shadow_fade_threshold),
    .metric(shadow_metric),
    .kept_count(shadow_kept_count),
    .kept_mask(shadow_kept_mask)
  );

  peak_detector u_shadow_peak (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .live_enable(1'b1),
    .metric(shadow_metric),
    .kept_count(shadow_kept_count),
    .kept_mask(shadow_kept_mask),
    .config_apply(config_apply),
    .cfg_detect_threshold(cfg_detect_threshold),
    .cfg_fade_threshold(cfg_fade_threshold),
    .cfg_min_kept(cfg_min_kept),
    .fade_threshold(shadow_fade_threshold),
    .detect(shadow_detect),
    .detect_kept_mask(shadow_detect_kept_mask)
  );

  // shadow search on the ungated clock
  logic shadow_capture_release;
  logic [4*ESTIMATE_W-1:0] shadow_x_estimate;
  logic [4*ESTIMATE_W-1:0] shadow_y_estimate;
  logic [HYPOTHESIS_W-1:0] shadow_hypothesis;
  logic [KEPT_W-1:0] shadow_kept_count_result;
  logic [PHASE_W-1:0] shadow_coarse_frequency;

  search_control #(
    .LANES(LANES)
  ) u_shadow_search (
    .clk(clk_core),
    .clk_search(clk_core),
    .rst_n(core_rst_n),
    .start(accept),
    .kept_mask(detect_kept_mask),
    .cfg_rate_base(cfg_rate_base),
    .cfg_rate_step(cfg_rate_step),
    .capture_read_enable(),
    .capture_read_index(),
    .capture_read_data(capture_read_data),
    .capture_read_valid(capture_read_valid),
    .capture_release(shadow_capture_release),
    .busy(),
    .result_valid(),
    .result_taken(result_taken),
    .x_estimate(shadow_x_estimate),
    .y_estimate(shadow_y_estimate),
    .hypothesis(shadow_hypothesis),
    .kept_count(shadow_kept_count_result),
    .coarse_frequency(shadow_coarse_frequency)
  );

  // both copies come out of the same core reset
  logic known = 1'b0;

  always_ff @(posedge clk_core)
    if (!core_rst_n) known <= 1'b1;

  // live candidates
  // A candidate in cycle c is confirmed as a detect in cycle c + PEAK_HOLD + 1. In lock it is compared when its
  // position lies from LOOKBACK samples before the window, the first candidate after the restart, to the
  // window's end, that is while remaining is between PEAK_HOLD + 1 and 2W + PEAK_HOLD + 1 + LOOKBACK.
  // From SPAN samples before the window on, every best is eligible in both copies.
  logic [FRAME_LENGTH_W-1:0] span_high;
  logic [FRAME_LENGTH_W-1:0] eligible_high;
  logic candidate_span;
  logic candidate_window;
  logic eligible_span;
  logic candidate_differs;

  assign span_high = FRAME_LENGTH_W'({window, 1'b0}) + FRAME_LENGTH_W'(CANDIDATE_TO_DETECT + LOOKBACK);
  assign eligible_high = FRAME_LENGTH_W'({window, 1'b0}) + FRAME_LENGTH_W'(CANDIDATE_TO_DETECT + SPAN);
  assign candidate_window = remaining >= FRAME_LENGTH_W'(CANDIDATE_TO_DETECT)
    && remaining <= FRAME_LENGTH_W'({window, 1'b0}) + FRAME_LENGTH_W'(CANDIDATE_TO_DETECT);
  assign candidate_span = !locked || (remaining >= FRAME_LENGTH_W'(CANDIDATE_TO_DETECT) && remaining <= span_high);
  assign eligible_span = !locked || (remaining >= FRAME_LENGTH_W'(CANDIDATE_TO_DETECT) && remaining <= eligible_high);
  assign candidate_differs = settled !== u_shadow_peak.settled
    || (eligible_span && eligible !== u_shadow_peak.eligible)
    || (settled && (candidate_metric !== u_shadow_peak.candidate_metric
                    || threshold_product !== u_shadow_peak.threshold_product
                    || any_kept !== u_shadow_peak.any_kept
                    || enough_kept !== u_shadow_peak.enough_kept
                    || candidate_mask !== u_shadow_peak.candidate_mask));

  // live detections, in every cycle in which the flywheel could accept one
  logic detect_span;
  logic detect_differs;

  assign detect_span = !locked || in_window;
  assign detect_differs = detect !== shadow_detect
    || ((detect || shadow_detect) && detect_kept_mask !== shadow_detect_kept_mask);

  // lanes, where search control and the frequency estimator read them
  logic lane_read [LANES];
  logic lane_differs [LANES];
  logic pass_wait;
  logic selecting;

  assign pass_wait = state == PASS_WAIT;
  assign selecting = state == SELECT && select_hypothesis < HYPOTHESIS_W'(HYPOTHESES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read[l] = 1'b0;
      lane_differs[l] = 1'b0;
      if (l == 0 && busy) begin
        lane_read[l] = 1'b1;
        if (segment_valid[0] !== u_shadow_search.segment_valid[0]
            || (segment_valid[0] && (segment_xp_re[0] !== u_shadow_search.segment_xp_re[0]
                                     || segment_xp_im[0] !== u_shadow_search.segment_xp_im[0]
                                     || segment_yp_re[0] !== u_shadow_search.segment_yp_re[0]
                                     || segment_yp_im[0] !== u_shadow_search.segment_yp_im[0])))
          lane_differs[l] = 1'b1;
      end
      if (l == 0 && pass_wait) begin
        lane_read[l] = 1'b1;
        if (lane_metric_valid[0] !== u_shadow_search.lane_metric_valid[0]
            || lane_done[0] !== u_shadow_search.lane_done[0])
          lane_differs[l] = 1'b1;
      end
      if (selecting && select_index == l) begin
        lane_read[l] = 1'b1;
        if (lane_metric[l] !== u_shadow_search.lane_metric[l]
            || lane_xp_re[l] !== u_shadow_search.lane_xp_re[l] || lane_xp_im[l] !== u_shadow_search.lane_xp_im[l]
            || lane_xq_re[l] !== u_shadow_search.lane_xq_re[l] || lane_xq_im[l] !== u_shadow_search.lane_xq_im[l]
            || lane_yp_re[l] !== u_shadow_search.lane_yp_re[l] || lane_yp_im[l] !== u_shadow_search.lane_yp_im[l]
            || lane_yq_re[l] !== u_shadow_search.lane_yq_re[l] || lane_yq_im[l] !== u_shadow_search.lane_yq_im[l])
          lane_differs[l] = 1'b1;
      end
    end
  end

  // frequency estimator, where search control reads it
  logic estimator_differs;

  assign estimator_differs = (!frequency_start && frequency_done !== u_shadow_search.frequency_done)
    || (prepare_state == PREPARE_IDLE && centre_valid !== u_shadow_search.centre_valid)
    || (prepare_state == PREPARE_MULTIPLY && centre !== u_shadow_search.centre)
    || (prepare_state == PREPARE_CONVERT && coarse_ready
        && coarse_frequency !== u_shadow_search.coarse_frequency);

  // search datapath: the release that the capture buffer reads in every cycle, the lane being read, and the
  // result that the east output takes
  logic release_differs;
  logic select_differs;
  logic result_differs;

  assign release_differs = capture_release !== shadow_capture_release;
  assign select_differs = selecting && select_index !== u_shadow_search.select_index;
  assign result_differs = x_estimate !== shadow_x_estimate || y_estimate !== shadow_y_estimate
    || hypothesis !== shadow_hypothesis || result_kept_count !== shadow_kept_count_result
    || coarse_frequency !== shadow_coarse_frequency;

  // counts
  longint cycle = 0;
  longint searches = 0;
  longint candidate_cycles = 0;
  longint candidate_acquire = 0;
  longint candidate_lookback = 0;
  longint candidate_window_cycles = 0;
  longint candidates = 0;
  longint candidate_mismatches = 0;
  longint detect_cycles = 0;
  longint detect_acquire = 0;
  longint detect_window = 0;
  longint detections = 0;
  longint window_detections = 0;
  longint detect_mismatches = 0;
  longint lane_cycles = 0;
  longint lane_reads = 0;
  longint lane_mismatches = 0;
  longint estimator_cycles = 0;
  longint estimator_mismatches = 0;
  longint datapath_cycles = 0;
  longint results = 0;
  longint datapath_mismatches = 0;
  longint reported = 0;

  function automatic void report(string what);
    string mode;
    mode = locked ? "locked" : "acquiring";
    if (reported < REPORTED)
      $display("clock_gating: MISMATCH %s, %s, remaining %0d, core cycle %0d at %0.1f ns", what, mode, remaining,
               cycle, $realtime);
    reported++;
  endfunction

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (known && core_rst_n) begin
      if (accept) searches <= searches + 1;

      if (candidate_span) begin
        candidate_cycles <= candidate_cycles + 1;
        if (!locked) candidate_acquire <= candidate_acquire + 1;
        else if (candidate_window) candidate_window_cycles <= candidate_window_cycles + 1;
        else candidate_lookback <= candidate_lookback + 1;
        if (u_shadow_peak.candidate) candidates <= candidates + 1;
        if (candidate_differs) begin
          candidate_mismatches <= candidate_mismatches + 1;
          report($sformatf("live candidate: settled %b eligible %b metric %0d product %0d kept %b%b mask %02h, ungated %b %b %0d %0d %b%b %02h",
                           settled, eligible, candidate_metric, threshold_product, any_kept, enough_kept,
                           candidate_mask, u_shadow_peak.settled, u_shadow_peak.eligible,
                           u_shadow_peak.candidate_metric, u_shadow_peak.threshold_product, u_shadow_peak.any_kept,
                           u_shadow_peak.enough_kept, u_shadow_peak.candidate_mask));
        end
      end

      if (detect_span) begin
        detect_cycles <= detect_cycles + 1;
        if (!locked) detect_acquire <= detect_acquire + 1;
        else detect_window <= detect_window + 1;
        if (shadow_detect) detections <= detections + 1;
        if (shadow_detect && locked) window_detections <= window_detections + 1;
        if (detect_differs) begin
          detect_mismatches <= detect_mismatches + 1;
          report($sformatf("live detect %b mask %02h, ungated %b mask %02h", detect,
                           detect_kept_mask, shadow_detect, shadow_detect_kept_mask));
        end
      end

      if (lane_read.or() with (item)) begin
        lane_cycles <= lane_cycles + 1;
        lane_reads <= lane_reads + longint'(lane_read.sum() with (int'(item)));
        if (lane_differs.or() with (item)) begin
          lane_mismatches <= lane_mismatches + 1;
          for (int l = 0; l < LANES; l++)
            if (lane_differs[l])
              report($sformatf("search lane %0d in state %0d, select index %0d: segment valid %b, metric valid %b, done %b, metric %0d, ungated %b %b %b %0d",
                               l, state, select_index, segment_valid[l], lane_metric_valid[l], lane_done[l],
                               lane_metric[l], u_shadow_search.segment_valid[l], u_shadow_search.lane_metric_valid[l],
                               u_shadow_search.lane_done[l], u_shadow_search.lane_metric[l]));
        end
      end

      if (busy) begin
        estimator_cycles <= estimator_cycles + 1;
        if (estimator_differs) begin
          estimator_mismatches <= estimator_mismatches + 1;
          report($sformatf("frequency estimator: done %b centre valid %b centre %0d coarse %08h, ungated %b %b %0d %08h",
                           frequency_done, centre_valid, centre, coarse_frequency,
                           u_shadow_search.frequency_done, u_shadow_search.centre_valid, u_shadow_search.centre,
                           u_shadow_search.coarse_frequency));
        end
      end

      datapath_cycles <= datapath_cycles + 1;
      if (first_beat) results <= results + 1;
      if (release_differs || select_differs || (first_beat && result_differs)) begin
        datapath_mismatches <= datapath_mismatches + 1;
        report($sformatf("search datapath: release %b select %0d result %04h %016h %016h, ungated %b %0d %04h %016h %016h",
                         capture_release, select_index, {hypothesis, result_kept_count}, x_estimate, y_estimate,
                         shadow_capture_release, u_shadow_search.select_index,
                         {shadow_hypothesis, shadow_kept_count_result}, shadow_x_estimate, shadow_y_estimate));
      end
    end
  end

  final begin
    $display("clock_gating: searches %0d", searches);
    $display("clock_gating: live candidates compared %0d cycles, %0d acquiring, %0d before windows, %0d in windows, %0d candidates, %0d mismatches",
             candidate_cycles, candidate_acquire, candidate_lookback, candidate_window_cycles, candidates,
             candidate_mismatches);
    $display("clock_gating: live detections compared %0d cycles, %0d acquiring, %0d in windows, %0d detections, %0d in windows, %0d mismatches",
             detect_cycles, detect_acquire, detect_window, detections, window_detections, detect_mismatches);
    $display("clock_gating: search lanes compared %0d cycles, %0d reads, %0d mismatches",
             lane_cycles, lane_reads, lane_mismatches);
    $display("clock_gating: frequency estimator compared %0d cycles, %0d mismatches",
             estimator_cycles, estimator_mismatches);
    $display("clock_gating: search datapath compared %0d cycles, %0d results, %0d mismatches",
             datapath_cycles, results, datapath_mismatches);
  end

endmodule

bind shaula_acq clock_gating_checker #(
  .LANES(LANES)
) u_gating_check (
  .clk_core(clk_core),
  .core_rst_n(core_rst_n),
  .sample_data(sample_data),
  .config_apply(config_apply),
  .cfg_detect_threshold(cfg_detect_threshold),
  .cfg_fade_threshold(cfg_fade_threshold),
  .cfg_min_kept(cfg_min_kept),
  .settled(u_peak.settled),
  .candidate_metric(u_peak.candidate_metric),
  .threshold_product(u_peak.threshold_product),
  .any_kept(u_peak.any_kept),
  .enough_kept(u_peak.enough_kept),
  .eligible(u_peak.eligible),
  .candidate_mask(u_peak.candidate_mask),
  .candidate(u_peak.candidate),
  .detect(detect),
  .detect_kept_mask(detect_kept_mask),
  .locked(u_flywheel.locked),
  .in_window(u_flywheel.in_window),
  .remaining(u_flywheel.remaining),
  .window(u_flywheel.window),
  .accept(accept),
  .cfg_rate_base(cfg_rate_base),
  .cfg_rate_step(cfg_rate_step),
  .capture_read_data(capture_read_data),
  .capture_read_valid(capture_read_valid),
  .result_taken(result_taken),
  .state(u_search.state),
  .prepare_state(u_search.prepare_state),
  .busy(u_search.busy),
  .frequency_start(u_search.frequency_start),
  .select_hypothesis(u_search.select_hypothesis),
  .select_index(u_search.select_index),
  .coarse_ready(u_search.coarse_ready),
  .capture_release(capture_release),
  .lane_done(u_search.lane_done),
  .lane_metric_valid(u_search.lane_metric_valid),
  .lane_metric(u_search.lane_metric),
  .lane_xp_re(u_search.lane_xp_re),
  .lane_xp_im(u_search.lane_xp_im),
  .lane_xq_re(u_search.lane_xq_re),
  .lane_xq_im(u_search.lane_xq_im),
  .lane_yp_re(u_search.lane_yp_re),
  .lane_yp_im(u_search.lane_yp_im),
  .lane_yq_re(u_search.lane_yq_re),
  .lane_yq_im(u_search.lane_yq_im),
  .segment_valid(u_search.segment_valid),
  .segment_xp_re(u_search.segment_xp_re),
  .segment_xp_im(u_search.segment_xp_im),
  .segment_yp_re(u_search.segment_yp_re),
  .segment_yp_im(u_search.segment_yp_im),
  .centre_valid(u_search.centre_valid),
  .centre(u_search.centre),
  .frequency_done(u_search.frequency_done),
  .first_beat(u_east.first_beat),
  .x_estimate(x_estimate),
  .y_estimate(y_estimate),
  .hypothesis(hypothesis),
  .result_kept_count(result_kept_count),
  .coarse_frequency(coarse_frequency)
);
