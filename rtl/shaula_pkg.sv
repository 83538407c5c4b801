package shaula_pkg;

  // frame format
  localparam int SAMPLE_W = 32;
  localparam int COMPONENT_W = 8;
  localparam int SEGMENT_LEN = 32;
  localparam int REPETITIONS = 8;
  localparam int PREAMBLE_LEN = SEGMENT_LEN * REPETITIONS;
  localparam int HYPOTHESES = 12;

  // preamble segments P (x polarization) and Q (y polarization), QPSK;
  // bit i set means component i of the symbol is -1, otherwise +1
  localparam logic [SEGMENT_LEN-1:0] P_RE_NEGATIVE = 32'h580ce0be;
  localparam logic [SEGMENT_LEN-1:0] P_IM_NEGATIVE = 32'hb04acedf;
  localparam logic [SEGMENT_LEN-1:0] Q_RE_NEGATIVE = 32'hf2a64a14;
  localparam logic [SEGMENT_LEN-1:0] Q_IM_NEGATIVE = 32'h1ae06475;

  // live correlator and combiner
  localparam int LIVE_CORR_W = 15;
  localparam int ENERGY_SHIFT = 9;
  localparam int ENERGY_W = 20;
  localparam int POWER_W = 22;
  localparam int METRIC_W = 23;
  localparam int KEPT_W = 4;
  localparam int COMBINER_DEPTH = SEGMENT_LEN * (REPETITIONS - 1);

  // live detection pipeline, in cycles
  localparam int CORRELATOR_LATENCY = 5;
  localparam int COMBINER_LATENCY = 1;
  localparam int PEAK_LATENCY = 2;

  // a preamble that ends at p can give candidates from p - RUN_SPAN to p + RUN_SPAN (its run), and a
  // best is confirmed only when no greater candidate follows it in a whole run's span
  localparam int RUN_SPAN = PREAMBLE_LEN - 1;
  localparam int PEAK_HOLD = RUN_SPAN;

  // detection timing, in cycles after the last preamble sample is accepted
  localparam int DETECT_OFFSET = CORRELATOR_LATENCY + COMBINER_LATENCY + PEAK_LATENCY + PEAK_HOLD;

  // search lanes
  localparam int PHASE_W = 32;
  localparam int TABLE_ADDR_W = 8;
  localparam int TABLE_W = 10;
  localparam int DEROTATE_SHIFT = 6;
  localparam int DEROTATED_W = 12;
  localparam int SEGMENT_CORR_W = 17;
  localparam int LANE_CORR_W = 20;
  localparam int ESTIMATE_SHIFT = 5;
  localparam int ESTIMATE_W = 16;
  localparam int LANE_METRIC_W = 30;

  // frequency pass
  localparam int LAG_SUM_W = 36;
  localparam int CORDIC_IN_W = 16;
  localparam int CORDIC_W = 20;
  localparam int CORDIC_ITERATIONS = 16;
  localparam int ANGLE_W = 16;
  localparam int CENTRE_W = 11;
  localparam int CENTRE_DEFAULT = 1020;

  // delay line and latency
  localparam int DELAY_SPAN = 2047;
  localparam int LATENCY = 2056;

  // configuration fields
  localparam int FRAME_LENGTH_W = 21;
  localparam int WINDOW_W = 8;
  localparam int MISS_LIMIT_W = 4;
  localparam int RATE_W = 24;
  localparam int FRAME_COUNT_W = 16;
  localparam int HYPOTHESIS_W = 4;

  localparam logic [6:0] ADDR_FRAME_LENGTH = 7'h01;
  localparam logic [6:0] ADDR_WINDOW = 7'h02;
  localparam logic [6:0] ADDR_MISS_LIMIT = 7'h03;
  localparam logic [6:0] ADDR_DETECT_THRESHOLD = 7'h04;
  localparam logic [6:0] ADDR_FADE_THRESHOLD = 7'h05;
  localparam logic [6:0] ADDR_MIN_KEPT = 7'h06;
  localparam logic [6:0] ADDR_RATE_BASE = 7'h07;
  localparam logic [6:0] ADDR_RATE_STEP = 7'h08;

  localparam logic [FRAME_LENGTH_W-1:0] FRAME_LENGTH_MIN = 21'd4096;
  localparam logic [FRAME_LENGTH_W-1:0] FRAME_LENGTH_MAX = 21'd1048576;

  // reset values
  localparam logic [FRAME_LENGTH_W-1:0] RESET_FRAME_LENGTH = 21'd8192;
  localparam logic [WINDOW_W-1:0] RESET_WINDOW = 8'd8;
  localparam logic [MISS_LIMIT_W-1:0] RESET_MISS_LIMIT = 4'd3;
  localparam logic [ENERGY_W-1:0] RESET_DETECT_THRESHOLD = 20'd4096;
  localparam logic [POWER_W-1:0] RESET_FADE_THRESHOLD = 22'd8192;
  localparam logic [KEPT_W-1:0] RESET_MIN_KEPT = 4'd6;

  // delay line and east output pipeline
  // the input stages pad the path to exactly LATENCY, and the constant 2 is
  // the write register plus the macro's own input register
  localparam int DELAY_READ_STAGES = 2;
  localparam int DELAY_OUTPUT_STAGES = 1;
  localparam int EAST_OUTPUT_STAGES = 1;
  localparam int DELAY_INPUT_STAGES = LATENCY - DELAY_SPAN - 2 - DELAY_READ_STAGES - DELAY_OUTPUT_STAGES - EAST_OUTPUT_STAGES;

  // capture read pipeline, in cycles
  localparam int CAPTURE_READ_LATENCY = 4;

  // live detector restart
  // The correlator and combiner clock restarts when the flywheel's remaining count falls to
  // 2W + RESTART_LEAD, so that the first candidate after the refill is n_pred - W - DETECT_LOOKBACK,
  // the first candidate of a preamble whose run reaches the window's first sample.
  localparam int DETECT_LOOKBACK = 2 * RUN_SPAN;
  localparam int RESTART_LEAD = DETECT_OFFSET + 1 + PREAMBLE_LEN + DETECT_LOOKBACK;

endpackage
