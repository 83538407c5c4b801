module frequency_estimator
  import shaula_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic [REPETITIONS-1:0]           kept_mask,
  input  logic                             segment_valid,
  input  logic signed [SEGMENT_CORR_W-1:0] segment_xp_re,
  input  logic signed [SEGMENT_CORR_W-1:0] segment_xp_im,
  input  logic signed [SEGMENT_CORR_W-1:0] segment_yp_re,
  input  logic signed [SEGMENT_CORR_W-1:0] segment_yp_im,
  output logic                             centre_valid,
  output logic [CENTRE_W-1:0]              centre,
  output logic                             done,
  output logic [PHASE_W-1:0]               coarse_frequency
);

  localparam int MULTIPLIER_W = SEGMENT_CORR_W + 1;
  localparam int SPLIT = 4;
  localparam int PARTIAL_W = SEGMENT_CORR_W + SPLIT;
  localparam int PRODUCT_W = SEGMENT_CORR_W + MULTIPLIER_W;
  localparam int MAGNITUDE_W = LAG_SUM_W;
  localparam int LENGTH_W = $clog2(MAGNITUDE_W + 1);
  localparam int SHIFT_W = $clog2(MAGNITUDE_W - CORDIC_IN_W + 2);
  localparam int ITERATION_W = $clog2(CORDIC_ITERATIONS);
  localparam int SEGMENT_COUNT_W = $clog2(REPETITIONS + 1);
  localparam int ROUNDING = 1 << 15;
  localparam int CENTRE_SHIFT = 16;
  localparam int LAG_W = $clog2(SEGMENT_LEN);
  localparam int FREQUENCY_SHIFT = PHASE_W - ANGLE_W - LAG_W;
  localparam logic [ANGLE_W-1:0] HALF_TURN = 1 << (ANGLE_W - 1);

  // round(atan(2^-i) / (2 pi) * 2^16)
  function automatic logic [ANGLE_W-1:0] arctangent(input logic [ITERATION_W-1:0] iteration);
    case (iteration)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // round(2^16 / count)
  function automatic logic [MULTIPLIER_W-1:0] reciprocal(input logic [2:0] count);
    case (count)
      3'd1: return 18'd65536;
      3'd2: return 18'd32768;
      3'd3: return 18'd21845;
      3'd4: return 18'd16384;
      3'd5: return 18'd13107;
      3'd6: return 18'd10923;
      default: return 18'd9362;
    endcase
  endfunction

  function automatic logic [LENGTH_W-1:0] bit_length(input logic [MAGNITUDE_W-1:0] value);
    logic [LENGTH_W-1:0] length;
    length = '0;
    for (int i = 0; i < MAGNITUDE_W; i++) begin
      if (value[i]) begin
        length = LENGTH_W'(i + 1);
      end
    end
    return length;
  endfunction

  // pair weights and centre operands, n_c8 = ((256 S - 4 C) * reciprocal(C) + 2^15) >> 16
  logic [REPETITIONS-1:1] weight;
  logic [2:0]             weight_count;
  logic [4:0]             weight_sum;

  assign weight = kept_mask[REPETITIONS-1:1] & kept_mask[REPETITIONS-2:0];

  always_comb begin
    weight_count = '0;
    weight_sum = '0;
    for (int k = 1; k < REPETITIONS; k++) begin
      weight_count = weight_count + 3'(weight[k]);
      weight_sum = weight_sum + (weight[k] ? 5'(k) : 5'd0);
    end
  end

  logic signed [SEGMENT_CORR_W-1:0] centre_numerator;

  assign centre_numerator = SEGMENT_CORR_W'({weight_sum, 8'd0}) - SEGMENT_CORR_W'({weight_count, 2'd0});

  // sequence
  typedef enum logic [2:0] {
    IDLE,
    CENTRE,
    COLLECT,
    MAGNITUDE,
    SHIFT,
    SCALE,
    FOLD,
    ROTATE
  } phase_t;

  phase_t                     phase;
  logic [SEGMENT_COUNT_W-1:0] segment_count;
  logic                       product_active;
  logic [2:0]                 product_step;
  logic                       operand_valid;
  logic                       partial_valid;
  logic                       product_valid;
  logic [ITERATION_W-1:0]     iteration;
  logic                       pipeline_empty;
  logic                       rotate_add;
  logic                       rotate_last;

  assign rotate_last = (phase == ROTATE) && rotate_add && (iteration == ITERATION_W'(CORDIC_ITERATIONS - 1));
  assign pipeline_empty = !product_active && !operand_valid && !partial_valid && !product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= CENTRE;
    end else begin
      case (phase)
        CENTRE: begin
          if (centre_valid) begin
            phase <= COLLECT;
          end
        end
        COLLECT: begin
          if (segment_count == SEGMENT_COUNT_W'(REPETITIONS) && pipeline_empty) begin
            phase <= MAGNITUDE;
          end
        end
        MAGNITUDE: phase <= SHIFT;
        SHIFT: phase <= SCALE;
        SCALE: phase <= FOLD;
        FOLD: phase <= ROTATE;
        ROTATE: begin
          if (rotate_last) begin
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // centre product enters the multiplier one cycle after start and is taken four cycles later
  logic [4:0] centre_delay;
  logic       centre_issue;
  logic       centre_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_delay <= '0;
      centre_valid <= 1'b0;
    end else begin
      centre_delay <= {centre_delay[3:0], start};
      centre_valid <= centre_capture;
    end
  end

  assign centre_issue = centre_delay[0];
  assign centre_capture = centre_delay[4];

  // segment store
  logic signed [SEGMENT_CORR_W-1:0] current_x_re;
  logic signed [SEGMENT_CORR_W-1:0] current_x_im;
  logic signed [SEGMENT_CORR_W-1:0] current_y_re;
  logic signed [SEGMENT_CORR_W-1:0] current_y_im;
  logic signed [SEGMENT_CORR_W-1:0] previous_x_re;
  logic signed [SEGMENT_CORR_W-1:0] previous_x_im;
  logic signed [SEGMENT_CORR_W-1:0] previous_y_re;
  logic signed [SEGMENT_CORR_W-1:0] previous_y_im;

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      current_x_re <= segment_xp_re;
      current_x_im <= segment_xp_im;
      current_y_re <= segment_yp_re;
      current_y_im <= segment_yp_im;
      previous_x_re <= current_x_re;
      previous_x_im <= current_x_im;
      previous_y_re <= current_y_re;
      previous_y_im <= current_y_im;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      segment_count <= '0;
    end else if (segment_valid) begin
      segment_count <= segment_count + 1'b1;
    end
  end

  // eight lag-one products for each kept pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_active <= 1'b0;
    end else if (segment_valid && phase == COLLECT && segment_count != '0) begin
      product_active <= weight[segment_count[2:0]];
    end else if (product_step == 3'd7) begin
      product_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      product_step <= '0;
    end else if (product_active) begin
      product_step <= product_step + 1'b1;
    end
  end

  logic signed [SEGMENT_CORR_W-1:0] multiplicand;
  logic signed [MULTIPLIER_W-1:0]   multiplier;
  logic                             target_imaginary;
  logic                             subtract;

  always_comb begin
    multiplicand = centre_numerator;
    multiplier = reciprocal(weight_count);
    target_imaginary = 1'b0;
    subtract = 1'b0;
    if (!centre_issue) begin
      case (product_step)
        3'd0: begin
          multiplicand = current_x_re;
          multiplier = MULTIPLIER_W'(previous_x_re);
        end
        3'd1: begin
          multiplicand = current_x_im;
          multiplier = MULTIPLIER_W'(previous_x_im);
        end
        3'd2: begin
          multiplicand = current_y_re;
          multiplier = MULTIPLIER_W'(previous_y_re);
        end
        3'd3: begin
          multiplicand = current_y_im;
          multiplier = MULTIPLIER_W'(previous_y_im);
        end
        3'd4: begin
          multiplicand = current_x_im;
          multiplier = MULTIPLIER_W'(previous_x_re);
          target_imaginary = 1'b1;
        end
        3'd5: begin
          multiplicand = current_x_re;
          multiplier = MULTIPLIER_W'(previous_x_im);
          target_imaginary = 1'b1;
          subtract = 1'b1;
        end
        3'd6: begin
          multiplicand = current_y_im;
          multiplier = MULTIPLIER_W'(previous_y_re);
          target_imaginary = 1'b1;
        end
        default: begin
          multiplicand = current_y_re;
          multiplier = MULTIPLIER_W'(previous_y_im);
          target_imaginary = 1'b1;
          subtract = 1'b1;
        end
      endcase
    end
  end

  // operands, products split into 4-bit digits of the second operand, product, accumulation
  logic signed [SEGMENT_CORR_W-1:0] operand_a;
  logic signed [MULTIPLIER_W-1:0]   operand_b;
  logic                             operand_imaginary;
  logic                             operand_subtract;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= centre_issue || product_active;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
    operand_imaginary <= target_imaginary;
    operand_subtract <= subtract;
  end

  logic signed [PARTIAL_W-1:0] partial_4;
  logic signed [PARTIAL_W-1:0] partial_3;
  logic signed [PARTIAL_W-1:0] partial_2;
  logic signed [PARTIAL_W-1:0] partial_1;
  logic signed [PARTIAL_W-1:0] partial_0;
  logic                        partial_imaginary;
  logic                        partial_subtract;

  always_ff @(posedge clk) begin
    partial_4 <= PARTIAL_W'(operand_a * $signed(operand_b[MULTIPLIER_W-1:4*SPLIT]));
    partial_3 <= PARTIAL_W'(operand_a * $signed({1'b0, operand_b[4*SPLIT-1:3*SPLIT]}));
    partial_2 <= PARTIAL_W'(operand_a * $signed({1'b0, operand_b[3*SPLIT-1:2*SPLIT]}));
    partial_1 <= PARTIAL_W'(operand_a * $signed({1'b0, operand_b[2*SPLIT-1:SPLIT]}));
    partial_0 <= PARTIAL_W'(operand_a * $signed({1'b0, operand_b[SPLIT-1:0]}));
    partial_imaginary <= operand_imaginary;
    partial_subtract <= operand_subtract;
  end

  logic signed [PRODUCT_W-1:0] product;
  logic                        product_imaginary;
  logic                        product_subtract;

  always_ff @(posedge clk) begin
    product <= (PRODUCT_W'(partial_4) <<< (4 * SPLIT))
      + (PRODUCT_W'(partial_3) <<< (3 * SPLIT))
      + (PRODUCT_W'(partial_2) <<< (2 * SPLIT))
      + (PRODUCT_W'(partial_1) <<< SPLIT)
      + PRODUCT_W'(partial_0);
    product_imaginary <= partial_imaginary;
    product_subtract <= partial_subtract;
  end

  // lag-one sum, the real part preloaded with the centre rounding constant at start
  logic signed [LAG_SUM_W-1:0] lag_real;
  logic signed [LAG_SUM_W-1:0] lag_imaginary;
  logic signed [LAG_SUM_W-1:0] accumulator_in;
  logic signed [LAG_SUM_W-1:0] accumulator_out;

  assign accumulator_in = product_imaginary ? lag_imaginary : lag_real;
  assign accumulator_out = accumulator_in
    + (LAG_SUM_W'(product) ^ {LAG_SUM_W{product_subtract}})
    + LAG_SUM_W'(product_subtract);

  always_ff @(posedge clk) begin
    if (start) begin
      lag_real <= LAG_SUM_W'(ROUNDING);
      lag_imaginary <= '0;
    end else if (centre_capture) begin
      lag_real <= '0;
    end else if (product_valid) begin
      if (product_imaginary) begin
        lag_imaginary <= accumulator_out;
      end else begin
        lag_real <= accumulator_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (centre_capture) begin
      centre <= (weight_count == '0) ? CENTRE_W'(CENTRE_DEFAULT) : lag_real[CENTRE_SHIFT +: CENTRE_W];
    end
  end

  // normalization, the bit length of the larger magnitude is that of the two ORed
  // Only the magnitude above the CORDIC input's CORDIC_IN_W - 1 bits is kept.
  // Its bit length is the shift, length - (CORDIC_IN_W - 1) when that is
  // positive, so the scan covers 21 bits and needs no subtraction
  // (u_frequency.magnitude to u_frequency.normalize_shift).
  logic [MAGNITUDE_W-1:0] magnitude_real;
  logic [MAGNITUDE_W-1:0] magnitude_imaginary;
  logic [MAGNITUDE_W-CORDIC_IN_W:0] magnitude;
  logic [SHIFT_W-1:0]     normalize_shift;
  logic [LENGTH_W-1:0]    length;

  assign magnitude_real = lag_real[LAG_SUM_W-1] ? MAGNITUDE_W'(-lag_real) : MAGNITUDE_W'(lag_real);
  assign magnitude_imaginary = lag_imaginary[LAG_SUM_W-1] ? MAGNITUDE_W'(-lag_imaginary) : MAGNITUDE_W'(lag_imaginary);
  assign length = bit_length(MAGNITUDE_W'(magnitude));

  always_ff @(posedge clk) begin
    if (phase == MAGNITUDE) begin
      magnitude <= (MAGNITUDE_W-CORDIC_IN_W+1)'((magnitude_real | magnitude_imaginary) >> (CORDIC_IN_W - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SHIFT) begin
      normalize_shift <= SHIFT_W'(length);
    end
  end

  // cordic vectoring, each iteration shifts in one cycle and adds in the next
  logic signed [CORDIC_W-1:0] x;
  logic signed [CORDIC_W-1:0] y;
  logic [ANGLE_W-1:0]         angle;
  logic signed [CORDIC_W-1:0] x_shifted;
  logic signed [CORDIC_W-1:0] y_shifted;
  logic                       rotate_down;

  always_ff @(posedge clk) begin
    case (phase)
      SCALE: begin
        x <= CORDIC_W'(CORDIC_IN_W'(lag_real >>> normalize_shift));
        y <= CORDIC_W'(CORDIC_IN_W'(lag_imaginary >>> normalize_shift));
        iteration <= '0;
        rotate_add <= 1'b0;
      end
      FOLD: begin
        if (x[CORDIC_W-1]) begin
          x <= -x;
          y <= -y;
          angle <= HALF_TURN;
        end else begin
          angle <= '0;
        end
      end
      ROTATE: begin
        if (!rotate_add) begin
          x_shifted <= x >>> iteration;
          y_shifted <= y >>> iteration;
          rotate_down <= !y[CORDIC_W-1];
        end else if (rotate_down) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          angle <= angle + arctangent(iteration);
          iteration <= iteration + 1'b1;
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          angle <= angle - arctangent(iteration);
          iteration <= iteration + 1'b1;
        end
        rotate_add <= !rotate_add;
      end
      default: begin
      end
    endcase
  end

  // coarse frequency is the angle over the 32-sample lag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rotate_last;
    end
  end

  assign coarse_frequency = {{LAG_W{angle[ANGLE_W-1]}}, angle, FREQUENCY_SHIFT'(0)};

endmodule
