module search_lane
  import shaula_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  // only lane 0 runs the frequency pass, the other lanes ignore segment_mode
  // verilator lint_off UNUSEDSIGNAL
  input  logic                             segment_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [PHASE_W-1:0]               frequency,
  input  logic [PHASE_W-1:0]               rate,
  input  logic                             sample_valid,
  input  logic [SAMPLE_W-1:0]              sample_data,
  output logic                             segment_valid,
  output logic signed [SEGMENT_CORR_W-1:0] segment_xp_re,
  output logic signed [SEGMENT_CORR_W-1:0] segment_xp_im,
  output logic signed [SEGMENT_CORR_W-1:0] segment_yp_re,
  output logic signed [SEGMENT_CORR_W-1:0] segment_yp_im,
  output logic                             done,
  output logic signed [LANE_CORR_W-1:0]    xp_re,
  output logic signed [LANE_CORR_W-1:0]    xp_im,
  output logic signed [LANE_CORR_W-1:0]    xq_re,
  output logic signed [LANE_CORR_W-1:0]    xq_im,
  output logic signed [LANE_CORR_W-1:0]    yp_re,
  output logic signed [LANE_CORR_W-1:0]    yp_im,
  output logic signed [LANE_CORR_W-1:0]    yq_re,
  output logic signed [LANE_CORR_W-1:0]    yq_im,
  output logic [LANE_METRIC_W-1:0]         metric,
  output logic                             metric_valid
);

  localparam int PRODUCT_W = 13;
  localparam int ROTATED_W = 18;
  localparam int TERM_W = DEROTATED_W + 1;
  localparam int COUNT_W = $clog2(PREAMBLE_LEN);
  localparam int SYMBOL_W = $clog2(SEGMENT_LEN);
  localparam int SCALED_W = LANE_CORR_W - ESTIMATE_SHIFT;
  localparam int DIGIT_W = 4;
  localparam logic [1:0] DIGIT_LAST = 2'((SCALED_W + DIGIT_W - 1) / DIGIT_W - 1);
  localparam int PARTIAL_W = SCALED_W + DIGIT_W;

  // recombine the split products and drop the table scale
  function automatic logic signed [DEROTATED_W-1:0] derotated(
    input logic signed [PRODUCT_W-1:0] first_high,
    input logic signed [PRODUCT_W-1:0] first_low,
    input logic signed [PRODUCT_W-1:0] second_high,
    input logic signed [PRODUCT_W-1:0] second_low,
    input logic                        subtract
  );
    logic signed [ROTATED_W-1:0] first;
    logic signed [ROTATED_W-1:0] second;
    first = (ROTATED_W'(first_high) <<< 4) + ROTATED_W'(first_low);
    second = (ROTATED_W'(second_high) <<< 4) + ROTATED_W'(second_low);
    return DEROTATED_W'((subtract ? first - second : first + second) >>> DEROTATE_SHIFT);
  endfunction

  function automatic logic signed [LANE_CORR_W-1:0] accumulated(
    input logic signed [LANE_CORR_W-1:0] total,
    input logic                          first,
    input logic signed [TERM_W-1:0]      term,
    input logic                          negate
  );
    logic signed [LANE_CORR_W-1:0] base;
    logic signed [LANE_CORR_W-1:0] operand;
    base = first ? '0 : total;
    operand = LANE_CORR_W'(term) ^ {LANE_CORR_W{negate}};
    return base + operand + LANE_CORR_W'(negate);
  endfunction

  // nco
  logic [PHASE_W-1:0] nco_phase;
  logic [PHASE_W-1:0] nco_frequency;
  logic [PHASE_W-1:0] nco_rate;

  always_ff @(posedge clk) begin
    if (start) begin
      nco_phase <= '0;
      nco_frequency <= frequency;
      nco_rate <= rate;
    end else if (sample_valid) begin
      nco_phase <= nco_phase + nco_frequency;
      nco_frequency <= nco_frequency + nco_rate;
    end
  end

  logic signed [TABLE_W-1:0] table_cosine;
  logic signed [TABLE_W-1:0] table_sine;

  nco_table u_table (
    .address(nco_phase[PHASE_W-1 -: TABLE_ADDR_W]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  // stage 1: sample beside its table entry
  logic                      valid_1;
  logic [SAMPLE_W-1:0]       sample_1;
  logic signed [TABLE_W-1:0] cosine_1;
  logic signed [TABLE_W-1:0] sine_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_1 <= sample_data;
    cosine_1 <= table_cosine;
    sine_1 <= table_sine;
  end

  // stage 2: products split at bit 4 of each component
  logic signed [3:0] x_re_high;
  logic signed [3:0] x_im_high;
  logic signed [3:0] y_re_high;
  logic signed [3:0] y_im_high;
  logic signed [4:0] x_re_low;
  logic signed [4:0] x_im_low;
  logic signed [4:0] y_re_low;
  logic signed [4:0] y_im_low;

  assign x_re_high = sample_1[31:28];
  assign x_im_high = sample_1[23:20];
  assign y_re_high = sample_1[15:12];
  assign y_im_high = sample_1[7:4];
  assign x_re_low = {1'b0, sample_1[27:24]};
  assign x_im_low = {1'b0, sample_1[19:16]};
  assign y_re_low = {1'b0, sample_1[11:8]};
  assign y_im_low = {1'b0, sample_1[3:0]};

  logic                        valid_2;
  logic signed [PRODUCT_W-1:0] x_re_cosine_high_2;
  logic signed [PRODUCT_W-1:0] x_re_cosine_low_2;
  logic signed [PRODUCT_W-1:0] x_re_sine_high_2;
  logic signed [PRODUCT_W-1:0] x_re_sine_low_2;
  logic signed [PRODUCT_W-1:0] x_im_cosine_high_2;
  logic signed [PRODUCT_W-1:0] x_im_cosine_low_2;
  logic signed [PRODUCT_W-1:0] x_im_sine_high_2;
  logic signed [PRODUCT_W-1:0] x_im_sine_low_2;
  logic signed [PRODUCT_W-1:0] y_re_cosine_high_2;
  logic signed [PRODUCT_W-1:0] y_re_cosine_low_2;
  logic signed [PRODUCT_W-1:0] y_re_sine_high_2;
  logic signed [PRODUCT_W-1:0] y_re_sine_low_2;
  logic signed [PRODUCT_W-1:0] y_im_cosine_high_2;
  logic signed [PRODUCT_W-1:0] y_im_cosine_low_2;
  logic signed [PRODUCT_W-1:0] y_im_sine_high_2;
  logic signed [PRODUCT_W-1:0] y_im_sine_low_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    x_re_cosine_high_2 <= PRODUCT_W'(x_re_high * cosine_1);
    x_re_cosine_low_2 <= PRODUCT_W'(x_re_low * cosine_1);
    x_re_sine_high_2 <= PRODUCT_W'(x_re_high * sine_1);
    x_re_sine_low_2 <= PRODUCT_W'(x_re_low * sine_1);
    x_im_cosine_high_2 <= PRODUCT_W'(x_im_high * cosine_1);
    x_im_cosine_low_2 <= PRODUCT_W'(x_im_low * cosine_1);
    x_im_sine_high_2 <= PRODUCT_W'(x_im_high * sine_1);
    x_im_sine_low_2 <= PRODUCT_W'(x_im_low * sine_1);
    y_re_cosine_high_2 <= PRODUCT_W'(y_re_high * cosine_1);
    y_re_cosine_low_2 <= PRODUCT_W'(y_re_low * cosine_1);
    y_re_sine_high_2 <= PRODUCT_W'(y_re_high * sine_1);
    y_re_sine_low_2 <= PRODUCT_W'(y_re_low * sine_1);
    y_im_cosine_high_2 <= PRODUCT_W'(y_im_high * cosine_1);
    y_im_cosine_low_2 <= PRODUCT_W'(y_im_low * cosine_1);
    y_im_sine_high_2 <= PRODUCT_W'(y_im_high * sine_1);
    y_im_sine_low_2 <= PRODUCT_W'(y_im_low * sine_1);
  end

  // stage 3: derotated sample, re' = (re C + im S) >>> 6 and im' = (im C - re S) >>> 6
  logic                          valid_3;
  logic signed [DEROTATED_W-1:0] x_re_3;
  logic signed [DEROTATED_W-1:0] x_im_3;
  logic signed [DEROTATED_W-1:0] y_re_3;
  logic signed [DEROTATED_W-1:0] y_im_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    x_re_3 <= derotated(x_re_cosine_high_2, x_re_cosine_low_2, x_im_sine_high_2, x_im_sine_low_2, 1'b0);
    x_im_3 <= derotated(x_im_cosine_high_2, x_im_cosine_low_2, x_re_sine_high_2, x_re_sine_low_2, 1'b1);
    y_re_3 <= derotated(y_re_cosine_high_2, y_re_cosine_low_2, y_im_sine_high_2, y_im_sine_low_2, 1'b0);
    y_im_3 <= derotated(y_im_cosine_high_2, y_im_cosine_low_2, y_re_sine_high_2, y_re_sine_low_2, 1'b1);
  end

  // stage 4: sum and difference, symbol position
  logic segmented;

  if (LANE == 0) begin : g_segments
    logic segment_mode_held;

    always_ff @(posedge clk) begin
      if (start) begin
        segment_mode_held <= segment_mode;
      end
    end

    assign segmented = segment_mode_held;
  end else begin : g_whole_pass
    assign segmented = 1'b0;
  end

  logic [COUNT_W-1:0]  term_count;
  logic [SYMBOL_W-1:0] symbol;

  assign symbol = term_count[SYMBOL_W-1:0];

  always_ff @(posedge clk) begin
    if (start) begin
      term_count <= '0;
    end else if (valid_3) begin
      term_count <= term_count + 1'b1;
    end
  end

  logic                     valid_4;
  logic signed [TERM_W-1:0] x_sum_4;
  logic signed [TERM_W-1:0] x_difference_4;
  logic signed [TERM_W-1:0] y_sum_4;
  logic signed [TERM_W-1:0] y_difference_4;
  logic                     p_re_negative_4;
  logic                     p_same_4;
  logic                     q_re_negative_4;
  logic                     q_same_4;
  logic                     first_4;
  logic                     segment_last_4;
  logic                     pass_last_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    x_sum_4 <= TERM_W'(x_re_3) + TERM_W'(x_im_3);
    x_difference_4 <= TERM_W'(x_re_3) - TERM_W'(x_im_3);
    y_sum_4 <= TERM_W'(y_re_3) + TERM_W'(y_im_3);
    y_difference_4 <= TERM_W'(y_re_3) - TERM_W'(y_im_3);
    p_re_negative_4 <= P_RE_NEGATIVE[symbol];
    p_same_4 <= P_RE_NEGATIVE[symbol] == P_IM_NEGATIVE[symbol];
    q_re_negative_4 <= Q_RE_NEGATIVE[symbol];
    q_same_4 <= Q_RE_NEGATIVE[symbol] == Q_IM_NEGATIVE[symbol];
    first_4 <= (symbol == '0) && (segmented || term_count[COUNT_W-1:SYMBOL_W] == '0);
    segment_last_4 <= segmented && (symbol == '1);
    pass_last_4 <= (term_count == '1);
  end

  // stage 5: correlations against P and Q
  // with both symbol components of equal sign the term is +-(re + im) on the real side and
  // -+(re - im) on the imaginary side, otherwise +-(re - im) and +-(re + im)
  always_ff @(posedge clk) begin
    if (valid_4) begin
      xp_re <= accumulated(xp_re, first_4, p_same_4 ? x_sum_4 : x_difference_4, p_re_negative_4);
      xp_im <= accumulated(xp_im, first_4, p_same_4 ? x_difference_4 : x_sum_4, p_re_negative_4 ^ p_same_4);
      xq_re <= accumulated(xq_re, first_4, q_same_4 ? x_sum_4 : x_difference_4, q_re_negative_4);
      xq_im <= accumulated(xq_im, first_4, q_same_4 ? x_difference_4 : x_sum_4, q_re_negative_4 ^ q_same_4);
      yp_re <= accumulated(yp_re, first_4, p_same_4 ? y_sum_4 : y_difference_4, p_re_negative_4);
      yp_im <= accumulated(yp_im, first_4, p_same_4 ? y_difference_4 : y_sum_4, p_re_negative_4 ^ p_same_4);
      yq_re <= accumulated(yq_re, first_4, q_same_4 ? y_sum_4 : y_difference_4, q_re_negative_4);
      yq_im <= accumulated(yq_im, first_4, q_same_4 ? y_difference_4 : y_sum_4, q_re_negative_4 ^ q_same_4);
    end
  end

  logic pass_end;

  assign pass_end = valid_4 && pass_last_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      segment_valid <= valid_4 && segment_last_4;
      done <= pass_end;
    end
  end

  assign segment_xp_re = xp_re[SEGMENT_CORR_W-1:0];
  assign segment_xp_im = xp_im[SEGMENT_CORR_W-1:0];
  assign segment_yp_re = yp_re[SEGMENT_CORR_W-1:0];
  assign segment_yp_im = yp_im[SEGMENT_CORR_W-1:0];

  // metric, one 4-bit digit of an x and a y component per cycle
  logic       metric_active;
  logic [1:0] metric_index;
  logic [1:0] metric_digit;
  logic       metric_first;
  logic       metric_last;

  assign metric_first = (metric_index == 2'd0) && (metric_digit == 2'd0);
  assign metric_last = (metric_index == 2'd3) && (metric_digit == DIGIT_LAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_active <= 1'b0;
    end else if (pass_end) begin
      metric_active <= 1'b1;
    end else if (metric_last) begin
      metric_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_end) begin
      metric_index <= '0;
      metric_digit <= '0;
    end else if (metric_active) begin
      if (metric_digit == DIGIT_LAST) begin
        metric_index <= metric_index + 1'b1;
        metric_digit <= '0;
      end else begin
        metric_digit <= metric_digit + 1'b1;
      end
    end
  end

  logic signed [LANE_CORR_W-1:0] x_component;
  logic signed [LANE_CORR_W-1:0] y_component;

  always_comb begin
    case (metric_index)
      2'd0: begin
        x_component = xp_re;
        y_component = yp_re;
      end
      2'd1: begin
        x_component = xp_im;
        y_component = yp_im;
      end
      2'd2: begin
        x_component = xq_re;
        y_component = yq_re;
      end
      default: begin
        x_component = xq_im;
        y_component = yq_im;
      end
    endcase
  end

  function automatic logic [SCALED_W-1:0] magnitude(input logic signed [LANE_CORR_W-1:0] correlation);
    logic signed [SCALED_W-1:0] scaled;
    scaled = SCALED_W'(correlation >>> ESTIMATE_SHIFT);
    return scaled[SCALED_W-1] ? SCALED_W'(-scaled) : SCALED_W'(scaled);
  endfunction

  function automatic logic [DIGIT_W-1:0] digit(input logic [SCALED_W-1:0] value, input logic [1:0] position);
    case (position)
      2'd0: return value[DIGIT_W-1:0];
      2'd1: return value[2*DIGIT_W-1:DIGIT_W];
      2'd2: return value[3*DIGIT_W-1:2*DIGIT_W];
      default: return DIGIT_W'(value[SCALED_W-1:3*DIGIT_W]);
    endcase
  endfunction

  function automatic logic [LANE_METRIC_W-1:0] weighted(input logic [PARTIAL_W-1:0] partial, input logic [1:0] position);
    return LANE_METRIC_W'(partial) << (DIGIT_W * position);
  endfunction

  // square pipeline: magnitude, digit, partial product, accumulation
  logic                square_valid_1;
  logic                square_first_1;
  logic                square_last_1;
  logic [1:0]          square_digit_1;
  logic [SCALED_W-1:0] x_magnitude_1;
  logic [SCALED_W-1:0] y_magnitude_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_1 <= 1'b0;
    end else begin
      square_valid_1 <= metric_active;
    end
  end

  always_ff @(posedge clk) begin
    square_first_1 <= metric_first;
    square_last_1 <= metric_last;
    square_digit_1 <= metric_digit;
    x_magnitude_1 <= magnitude(x_component);
    y_magnitude_1 <= magnitude(y_component);
  end

  logic                square_valid_2;
  logic                square_first_2;
  logic                square_last_2;
  logic [1:0]          square_digit_2;
  logic [SCALED_W-1:0] x_magnitude_2;
  logic [SCALED_W-1:0] y_magnitude_2;
  logic [DIGIT_W-1:0]  x_digit_2;
  logic [DIGIT_W-1:0]  y_digit_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_2 <= 1'b0;
    end else begin
      square_valid_2 <= square_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    square_first_2 <= square_first_1;
    square_last_2 <= square_last_1;
    square_digit_2 <= square_digit_1;
    x_magnitude_2 <= x_magnitude_1;
    y_magnitude_2 <= y_magnitude_1;
    x_digit_2 <= digit(x_magnitude_1, square_digit_1);
    y_digit_2 <= digit(y_magnitude_1, square_digit_1);
  end

  logic                 square_valid_3;
  logic                 square_first_3;
  logic                 square_last_3;
  logic [1:0]           square_digit_3;
  logic [PARTIAL_W-1:0] x_partial_3;
  logic [PARTIAL_W-1:0] y_partial_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_3 <= 1'b0;
    end else begin
      square_valid_3 <= square_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    square_first_3 <= square_first_2;
    square_last_3 <= square_last_2;
    square_digit_3 <= square_digit_2;
    x_partial_3 <= PARTIAL_W'(x_magnitude_2) * PARTIAL_W'(x_digit_2);
    y_partial_3 <= PARTIAL_W'(y_magnitude_2) * PARTIAL_W'(y_digit_2);
  end

  always_ff @(posedge clk) begin
    if (square_valid_3) begin
      metric <= (square_first_3 ? '0 : metric)
        + weighted(x_partial_3, square_digit_3)
        + weighted(y_partial_3, square_digit_3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= square_valid_3 && square_last_3;
    end
  end

endmodule
