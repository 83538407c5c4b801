module search_control
  import shaula_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             clk_search,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic [REPETITIONS-1:0]           kept_mask,
  input  logic [RATE_W-1:0]                cfg_rate_base,
  input  logic [RATE_W-1:0]                cfg_rate_step,
  output logic                             capture_read_enable,
  output logic [$clog2(PREAMBLE_LEN)-1:0]  capture_read_index,
  input  logic [SAMPLE_W-1:0]              capture_read_data,
  input  logic                             capture_read_valid,
  output logic                             capture_release,
  output logic                             busy,
  output logic                             result_valid,
  input  logic                             result_taken,
  output logic [4*ESTIMATE_W-1:0]          x_estimate,
  output logic [4*ESTIMATE_W-1:0]          y_estimate,
  output logic [HYPOTHESIS_W-1:0]          hypothesis,
  output logic [KEPT_W-1:0]                kept_count,
  output logic [PHASE_W-1:0]               coarse_frequency
);

  localparam int PASSES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int LANE_INDEX_W = $clog2(LANES);
  localparam int PASS_W = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int CENTRE_BIT_W = $clog2(CENTRE_W);
  localparam int OFFSET_SHIFT = 3;
  localparam int OFFSET_PRODUCT_W = PHASE_W + OFFSET_SHIFT;

  // sequence
  typedef enum logic [2:0] {
    IDLE,
    FREQUENCY_READ,
    LOAD,
    PASS_READ,
    PASS_WAIT,
    SELECT,
    RESULT
  } state_t;

  typedef enum logic [1:0] {
    PREPARE_IDLE,
    PREPARE_MULTIPLY,
    PREPARE_CONVERT,
    PREPARE_DONE
  } prepare_t;

  state_t                   state;
  prepare_t                 prepare_state;
  logic                     frequency_start;
  logic                     pass_start;
  logic                     frequency_pass;
  logic [PASS_W-1:0]        pass;
  logic [LANE_INDEX_W-1:0]  select_index;
  logic [HYPOTHESIS_W-1:0]  select_hypothesis;
  logic                     coarse_ready;
  logic [REPETITIONS-1:0]   kept;

  logic                     sample_valid;
  logic [SAMPLE_W-1:0]      sample_data;

  logic [PHASE_W-1:0]       lane_frequency [LANES];
  logic [PHASE_W-1:0]       lane_rate [LANES];
  logic                     lane_done [LANES];
  logic                     lane_metric_valid [LANES];
  logic [LANE_METRIC_W-1:0] lane_metric [LANES];

  logic signed [LANE_CORR_W-1:0] lane_xp_re [LANES];
  logic signed [LANE_CORR_W-1:0] lane_xp_im [LANES];
  logic signed [LANE_CORR_W-1:0] lane_xq_re [LANES];
  logic signed [LANE_CORR_W-1:0] lane_xq_im [LANES];
  logic signed [LANE_CORR_W-1:0] lane_yp_re [LANES];
  logic signed [LANE_CORR_W-1:0] lane_yp_im [LANES];
  logic signed [LANE_CORR_W-1:0] lane_yq_re [LANES];
  logic signed [LANE_CORR_W-1:0] lane_yq_im [LANES];

  logic                             segment_valid [LANES];
  logic signed [SEGMENT_CORR_W-1:0] segment_xp_re [LANES];
  logic signed [SEGMENT_CORR_W-1:0] segment_xp_im [LANES];
  logic signed [SEGMENT_CORR_W-1:0] segment_yp_re [LANES];
  logic signed [SEGMENT_CORR_W-1:0] segment_yp_im [LANES];

  logic                     centre_valid;
  logic [CENTRE_W-1:0]      centre;
  logic                     frequency_done;

  logic                     last_lane;
  logic                     last_pass;
  logic                     launch;
  logic                     take;

  assign last_lane = (select_index == LANE_INDEX_W'(LANES - 1));
  assign last_pass = (pass == PASS_W'(PASSES - 1));
  assign launch = (state == LOAD) && (prepare_state == PREPARE_DONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      capture_read_enable <= 1'b0;
      frequency_start <= 1'b0;
      pass_start <= 1'b0;
      busy <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      frequency_start <= 1'b0;
      pass_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FREQUENCY_READ;
            capture_read_enable <= 1'b1;
            frequency_start <= 1'b1;
            busy <= 1'b1;
          end
        end
        FREQUENCY_READ: begin
          if (capture_read_index == '1) begin
            state <= LOAD;
            capture_read_enable <= 1'b0;
          end
        end
        LOAD: begin
          if (launch) begin
            state <= PASS_READ;
            capture_read_enable <= 1'b1;
            pass_start <= 1'b1;
          end
        end
        PASS_READ: begin
          if (capture_read_index == '1) begin
            state <= PASS_WAIT;
            capture_read_enable <= 1'b0;
          end
        end
        PASS_WAIT: begin
          if (lane_metric_valid[0]) begin
            state <= SELECT;
          end
        end
        SELECT: begin
          if (last_lane && last_pass) begin
            state <= RESULT;
            result_valid <= 1'b1;
          end else if (last_lane) begin
            state <= LOAD;
          end
        end
        RESULT: begin
          if (result_taken) begin
            state <= IDLE;
            busy <= 1'b0;
            result_valid <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      capture_read_index <= '0;
    end else if (capture_read_enable) begin
      capture_read_index <= capture_read_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      kept <= kept_mask;
      frequency_pass <= 1'b1;
      pass <= '0;
      select_hypothesis <= '0;
    end else begin
      if (launch) begin
        frequency_pass <= 1'b0;
      end
      if (state == SELECT) begin
        select_hypothesis <= select_hypothesis + 1'b1;
      end
      if (state == SELECT && last_lane && !last_pass) begin
        pass <= pass + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_search) begin
    if (state == SELECT && !last_lane) begin
      select_index <= select_index + 1'b1;
    end else begin
      select_index <= '0;
    end
  end

  always_ff @(posedge clk_search) begin
    if (!rst_n) begin
      coarse_ready <= 1'b0;
    end else if (frequency_start) begin
      coarse_ready <= 1'b0;
    end else if (frequency_done) begin
      coarse_ready <= 1'b1;
    end
  end

  // the capture is written again once the last pass has consumed its last sample
  always_ff @(posedge clk_search) begin
    if (!rst_n) begin
      capture_release <= 1'b0;
    end else begin
      capture_release <= (state == PASS_WAIT) && last_pass && lane_done[0];
    end
  end

  // read data gets one register before it fans out to the lanes
  always_ff @(posedge clk_search) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= capture_read_valid;
    end
  end

  always_ff @(posedge clk_search) begin
    sample_data <= capture_read_data;
  end

  // lane start values: rho_h, then f_c - ((rho_h * n_c8) >>> 3), one hypothesis at a time
  logic [PHASE_W-1:0]          next_rate;
  logic [PHASE_W-1:0]          rate_step;
  logic [LANE_INDEX_W-1:0]     prepare_lane;
  logic [CENTRE_BIT_W-1:0]     prepare_bit;
  logic [OFFSET_PRODUCT_W-1:0] offset_product;
  logic [OFFSET_PRODUCT_W-1:0] offset_product_next;
  logic                        prepare_last_lane;
  logic [CENTRE_W-1:0]         centre_bits;

  assign offset_product_next = (offset_product << 1)
    + (centre_bits[CENTRE_W-1] ? OFFSET_PRODUCT_W'($signed(next_rate)) : '0);
  assign prepare_last_lane = (prepare_lane == LANE_INDEX_W'(LANES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_state <= PREPARE_IDLE;
    end else if (state == IDLE && start) begin
      prepare_state <= PREPARE_IDLE;
    end else begin
      case (prepare_state)
        PREPARE_IDLE: begin
          if (centre_valid) begin
            prepare_state <= PREPARE_MULTIPLY;
          end
        end
        PREPARE_MULTIPLY: begin
          if (prepare_bit == '0 && prepare_last_lane) begin
            prepare_state <= PREPARE_CONVERT;
          end
        end
        PREPARE_CONVERT: begin
          if (coarse_ready && prepare_last_lane) begin
            prepare_state <= PREPARE_DONE;
          end
        end
        PREPARE_DONE: begin
          if (pass_start && !last_pass) begin
            prepare_state <= PREPARE_MULTIPLY;
          end
        end
        default: prepare_state <= PREPARE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      next_rate <= PHASE_W'($signed(cfg_rate_base));
      rate_step <= PHASE_W'($signed(cfg_rate_step));
    end else if (prepare_state == PREPARE_MULTIPLY && prepare_bit == '0) begin
      next_rate <= next_rate + rate_step;
    end
  end

  always_ff @(posedge clk_search) begin
    if (prepare_state == PREPARE_MULTIPLY && prepare_bit != '0) begin
      offset_product <= offset_product_next;
      prepare_bit <= prepare_bit - 1'b1;
    end else begin
      offset_product <= '0;
      prepare_bit <= CENTRE_BIT_W'(CENTRE_W - 1);
    end
  end

  // centre bits, shifted with prepare_bit
  // The top bit is centre[prepare_bit] from a flop, so the multiplier step has
  // no 11-way select on prepare_bit ahead of its 35-bit fanout (u_search.prepare_bit
  // to u_search.lane_frequency). centre holds still from centre_valid to the
  // end of the search.
  always_ff @(posedge clk_search) begin
    if (prepare_state == PREPARE_MULTIPLY && prepare_bit != '0)
      centre_bits <= centre_bits << 1;
    else
      centre_bits <= centre;
  end

  always_ff @(posedge clk_search) begin
    if (prepare_state == PREPARE_MULTIPLY && prepare_bit == '0) begin
      prepare_lane <= prepare_last_lane ? '0 : prepare_lane + 1'b1;
    end else if (prepare_state == PREPARE_CONVERT && coarse_ready) begin
      prepare_lane <= prepare_last_lane ? '0 : prepare_lane + 1'b1;
    end else if (prepare_state == PREPARE_IDLE || prepare_state == PREPARE_DONE) begin
      prepare_lane <= '0;
    end
  end

  // lane_frequency holds the offset until the coarse frequency is known
  logic [PHASE_W-1:0] converted_frequency;

  assign converted_frequency = coarse_frequency - lane_frequency[prepare_lane];

  always_ff @(posedge clk_search) begin
    for (int l = 0; l < LANES; l++) begin
      if (prepare_lane == LANE_INDEX_W'(l)) begin
        if (prepare_state == PREPARE_MULTIPLY && prepare_bit == '0) begin
          lane_rate[l] <= next_rate;
          lane_frequency[l] <= offset_product_next[OFFSET_PRODUCT_W-1:OFFSET_SHIFT];
        end else if (prepare_state == PREPARE_CONVERT && coarse_ready) begin
          lane_frequency[l] <= converted_frequency;
        end
      end
    end
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic                 start_lane;
    logic                 valid_lane;
    logic [PHASE_W-1:0]   frequency_lane;
    logic [PHASE_W-1:0]   rate_lane;

    if (l == 0) begin : g_first
      assign start_lane = pass_start || frequency_start;
      assign valid_lane = sample_valid;
      assign frequency_lane = frequency_pass ? '0 : lane_frequency[l];
      assign rate_lane = frequency_pass ? '0 : lane_rate[l];
    end else begin : g_other
      assign start_lane = pass_start;
      assign valid_lane = sample_valid && !frequency_pass;
      assign frequency_lane = lane_frequency[l];
      assign rate_lane = lane_rate[l];
    end

    search_lane #(
      .LANE(l)
    ) u_search_lane (
      .clk          (clk_search),
      .rst_n        (rst_n),
      .start        (start_lane),
      .segment_mode (frequency_pass),
      .frequency    (frequency_lane),
      .rate         (rate_lane),
      .sample_valid (valid_lane),
      .sample_data  (sample_data),
      .segment_valid(segment_valid[l]),
      .segment_xp_re(segment_xp_re[l]),
      .segment_xp_im(segment_xp_im[l]),
      .segment_yp_re(segment_yp_re[l]),
      .segment_yp_im(segment_yp_im[l]),
      .done         (lane_done[l]),
      .xp_re        (lane_xp_re[l]),
      .xp_im        (lane_xp_im[l]),
      .xq_re        (lane_xq_re[l]),
      .xq_im        (lane_xq_im[l]),
      .yp_re        (lane_yp_re[l]),
      .yp_im        (lane_yp_im[l]),
      .yq_re        (lane_yq_re[l]),
      .yq_im        (lane_yq_im[l]),
      .metric       (lane_metric[l]),
      .metric_valid (lane_metric_valid[l])
    );
  end

  frequency_estimator u_frequency (
    .clk             (clk_search),
    .rst_n           (rst_n),
    .start           (frequency_start),
    .kept_mask       (kept),
    .segment_valid   (segment_valid[0]),
    .segment_xp_re   (segment_xp_re[0]),
    .segment_xp_im   (segment_xp_im[0]),
    .segment_yp_re   (segment_yp_re[0]),
    .segment_yp_im   (segment_yp_im[0]),
    .centre_valid    (centre_valid),
    .centre          (centre),
    .done            (frequency_done),
    .coarse_frequency(coarse_frequency)
  );

  // selection in hypothesis order, ties keep the lower index
  logic [LANE_METRIC_W-1:0]      best_metric;
  logic [HYPOTHESIS_W-1:0]       best_hypothesis;
  logic signed [LANE_CORR_W-1:0] best_xp_re;
  logic signed [LANE_CORR_W-1:0] best_xp_im;
  logic signed [LANE_CORR_W-1:0] best_xq_re;
  logic signed [LANE_CORR_W-1:0] best_xq_im;
  logic signed [LANE_CORR_W-1:0] best_yp_re;
  logic signed [LANE_CORR_W-1:0] best_yp_im;
  logic signed [LANE_CORR_W-1:0] best_yq_re;
  logic signed [LANE_CORR_W-1:0] best_yq_im;

  assign take = (state == SELECT)
    && (select_hypothesis < HYPOTHESIS_W'(HYPOTHESES))
    && (select_hypothesis == '0 || lane_metric[select_index] > best_metric);

  always_ff @(posedge clk_search) begin
    if (take) begin
      best_metric <= lane_metric[select_index];
      best_hypothesis <= select_hypothesis;
      best_xp_re <= lane_xp_re[select_index];
      best_xp_im <= lane_xp_im[select_index];
      best_xq_re <= lane_xq_re[select_index];
      best_xq_im <= lane_xq_im[select_index];
      best_yp_re <= lane_yp_re[select_index];
      best_yp_im <= lane_yp_im[select_index];
      best_yq_re <= lane_yq_re[select_index];
      best_yq_im <= lane_yq_im[select_index];
    end
  end

  logic signed [ESTIMATE_W-1:0] estimate_xp_re;
  logic signed [ESTIMATE_W-1:0] estimate_xp_im;
  logic signed [ESTIMATE_W-1:0] estimate_xq_re;
  logic signed [ESTIMATE_W-1:0] estimate_xq_im;
  logic signed [ESTIMATE_W-1:0] estimate_yp_re;
  logic signed [ESTIMATE_W-1:0] estimate_yp_im;
  logic signed [ESTIMATE_W-1:0] estimate_yq_re;
  logic signed [ESTIMATE_W-1:0] estimate_yq_im;

  polarization_estimator u_polarization (
    .xp_re         (best_xp_re),
    .xp_im         (best_xp_im),
    .xq_re         (best_xq_re),
    .xq_im         (best_xq_im),
    .yp_re         (best_yp_re),
    .yp_im         (best_yp_im),
    .yq_re         (best_yq_re),
    .yq_im         (best_yq_im),
    .estimate_xp_re(estimate_xp_re),
    .estimate_xp_im(estimate_xp_im),
    .estimate_xq_re(estimate_xq_re),
    .estimate_xq_im(estimate_xq_im),
    .estimate_yp_re(estimate_yp_re),
    .estimate_yp_im(estimate_yp_im),
    .estimate_yq_re(estimate_yq_re),
    .estimate_yq_im(estimate_yq_im)
  );

  // result, in the order of the estimate beats
  assign x_estimate = {estimate_xp_re, estimate_xp_im, estimate_xq_re, estimate_xq_im};
  assign y_estimate = {estimate_yp_re, estimate_yp_im, estimate_yq_re, estimate_yq_im};
  assign hypothesis = best_hypothesis;

  always_comb begin
    kept_count = '0;
    for (int r = 0; r < REPETITIONS; r++) begin
      kept_count = kept_count + KEPT_W'(kept[r]);
    end
  end

endmodule
