module shaula_acq
  import shaula_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk_hr,
  input  logic clk_lr,
  input  logic rate_low,
  input  logic [31:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic [23:0] m_axis_tuser,
  output logic est_valid,
  output logic [63:0] est_data,
  input  logic rst_n,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // clocks
  logic clk_acq;
  logic stop_warning;
  logic clk_core;
  logic clock_resumed;

  rate_clock_mux u_rate_mux (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(rate_low),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_clk(scan_clk),
    .clk_acq(clk_acq),
    .clk_core(clk_core),
    .stop_warning(stop_warning)
  );

  always_ff @(posedge clk_acq) begin
    clock_resumed <= stop_warning;
  end

  // reset
  logic core_rst_n;

  reset_control u_reset (
    .clk_acq(clk_acq),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n)
  );

  // input and configuration
  logic [SAMPLE_W-1:0] sample_data;
  logic sample_valid;
  logic config_apply;
  logic [FRAME_LENGTH_W-1:0] cfg_frame_length;
  logic [WINDOW_W-1:0] cfg_window;
  logic [MISS_LIMIT_W-1:0] cfg_miss_limit;
  logic [ENERGY_W-1:0] cfg_detect_threshold;
  logic [POWER_W-1:0] cfg_fade_threshold;
  logic [KEPT_W-1:0] cfg_min_kept;
  logic [RATE_W-1:0] cfg_rate_base;
  logic [RATE_W-1:0] cfg_rate_step;

  config_decoder u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clock_resumed(clock_resumed),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .config_apply(config_apply),
    .cfg_frame_length(cfg_frame_length),
    .cfg_window(cfg_window),
    .cfg_miss_limit(cfg_miss_limit),
    .cfg_detect_threshold(cfg_detect_threshold),
    .cfg_fade_threshold(cfg_fade_threshold),
    .cfg_min_kept(cfg_min_kept),
    .cfg_rate_base(cfg_rate_base),
    .cfg_rate_step(cfg_rate_step)
  );

  // live detection
  logic live_enable;
  logic clk_live;

  clock_gate u_live_gate (
    .clk(clk_core),
    .enable(live_enable),
    .test_enable(test_mode),
    .gated_clk(clk_live)
  );

  logic [ENERGY_W-1:0] energy;
  logic [POWER_W-1:0] power;
  logic [POWER_W-1:0] fade_threshold;
  logic [METRIC_W-1:0] metric;
  logic [KEPT_W-1:0] kept_count;
  logic [REPETITIONS-1:0] kept_mask;
  logic detect;
  logic [REPETITIONS-1:0] detect_kept_mask;

  preamble_correlator u_correlator (
    .clk(clk_live),
    .sample_data(sample_data),
    .energy(energy),
    .power(power)
  );

  repetition_combiner u_combiner (
    .clk(clk_live),
    .energy(energy),
    .power(power),
    .fade_threshold(fade_threshold),
    .metric(metric),
    .kept_count(kept_count),
    .kept_mask(kept_mask)
  );

  peak_detector u_peak (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .live_enable(live_enable),
    .metric(metric),
    .kept_count(kept_count),
    .kept_mask(kept_mask),
    .config_apply(config_apply),
    .cfg_detect_threshold(cfg_detect_threshold),
    .cfg_fade_threshold(cfg_fade_threshold),
    .cfg_min_kept(cfg_min_kept),
    .fade_threshold(fade_threshold),
    .detect(detect),
    .detect_kept_mask(detect_kept_mask)
  );

  // capture and search
  logic accept;
  logic capture_release;
  logic capture_read_enable;
  logic [TABLE_ADDR_W-1:0] capture_read_index;
  logic [SAMPLE_W-1:0] capture_read_data;
  logic capture_read_valid;
  logic search_busy;
  logic result_valid;
  logic result_taken;
  logic [4*ESTIMATE_W-1:0] x_estimate;
  logic [4*ESTIMATE_W-1:0] y_estimate;
  logic [HYPOTHESIS_W-1:0] hypothesis;
  logic [KEPT_W-1:0] result_kept_count;
  logic [PHASE_W-1:0] coarse_frequency;

  capture_buffer u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_data(sample_data),
    .freeze(accept),
    .release_capture(capture_release),
    .read_enable(capture_read_enable),
    .read_index(capture_read_index),
    .read_data(capture_read_data),
    .read_valid(capture_read_valid)
  );

  // the gate is also open in reset, so that the search registers take their reset values
  logic search_clock_enable;
  logic clk_search;

  assign search_clock_enable = search_busy | ~core_rst_n;

  clock_gate u_search_gate (
    .clk(clk_core),
    .enable(search_clock_enable),
    .test_enable(test_mode),
    .gated_clk(clk_search)
  );

  search_control #(
    .LANES(LANES)
  ) u_search (
    .clk(clk_core),
    .clk_search(clk_search),
    .rst_n(core_rst_n),
    .start(accept),
    .kept_mask(detect_kept_mask),
    .cfg_rate_base(cfg_rate_base),
    .cfg_rate_step(cfg_rate_step),
    .capture_read_enable(capture_read_enable),
    .capture_read_index(capture_read_index),
    .capture_read_data(capture_read_data),
    .capture_read_valid(capture_read_valid),
    .capture_release(capture_release),
    .busy(search_busy),
    .result_valid(result_valid),
    .result_taken(result_taken),
    .x_estimate(x_estimate),
    .y_estimate(y_estimate),
    .hypothesis(hypothesis),
    .kept_count(result_kept_count),
    .coarse_frequency(coarse_frequency)
  );

  // frame tracking
  logic tag;
  logic tag_detected;
  logic tag_locked;
  logic tag_faded;
  logic [FRAME_COUNT_W-1:0] frame_count;

  flywheel u_flywheel (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .detect(detect),
    .cfg_frame_length(cfg_frame_length),
    .cfg_window(cfg_window),
    .cfg_miss_limit(cfg_miss_limit),
    .search_busy(search_busy),
    .kept_mask(detect_kept_mask),
    .accept(accept),
    .live_enable(live_enable),
    .tag(tag),
    .tag_detected(tag_detected),
    .tag_locked(tag_locked),
    .tag_faded(tag_faded),
    .frame_count(frame_count)
  );

  // delayed stream and east port
  logic [SAMPLE_W-1:0] delayed_data;
  logic delayed_valid;

  delay_line u_delay (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_data(sample_data),
    .sample_valid(sample_valid),
    .delayed_data(delayed_data),
    .delayed_valid(delayed_valid)
  );

  east_output u_east (
    .clk_core(clk_core),
    .clk_acq(clk_acq),
    .rst_n(core_rst_n),
    .stop_warning(stop_warning),
    .delayed_data(delayed_data),
    .delayed_valid(delayed_valid),
    .tag(tag),
    .tag_detected(tag_detected),
    .tag_locked(tag_locked),
    .tag_faded(tag_faded),
    .frame_count(frame_count),
    .result_valid(result_valid),
    .x_estimate(x_estimate),
    .y_estimate(y_estimate),
    .hypothesis(hypothesis),
    .kept_count(result_kept_count),
    .coarse_frequency(coarse_frequency),
    .result_taken(result_taken),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .est_valid(est_valid),
    .est_data(est_data)
  );

endmodule
