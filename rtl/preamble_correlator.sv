module preamble_correlator
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic [SAMPLE_W-1:0] sample_data,
  output logic [ENERGY_W-1:0] energy,
  output logic [POWER_W-1:0] power
);

  localparam int PARTS = 4;
  localparam int TERM_W = COMPONENT_W + 2;
  localparam int GROUP_LEN = 4;
  localparam int GROUPS = SEGMENT_LEN / GROUP_LEN;
  localparam int GROUP_W = TERM_W + 2;
  localparam int LOW_W = 7;
  localparam int HIGH_W = LIVE_CORR_W - LOW_W;
  localparam int SQUARE_W = 2 * LIVE_CORR_W - 3;
  localparam int ENERGY_SUM_W = SQUARE_W + 2;
  localparam int COMPONENT_SQUARE_W = 2 * COMPONENT_W - 1;
  localparam int SAMPLE_POWER_W = COMPONENT_SQUARE_W + 2;
  localparam int BLOCK_LEN = 4;
  localparam int BLOCK4_W = SAMPLE_POWER_W + 2;
  localparam int BLOCK16_W = BLOCK4_W + 2;

  function automatic logic signed [COMPONENT_W-1:0] component_of(logic [SAMPLE_W-1:0] sample, int index);
    return sample[SAMPLE_W - 1 - COMPONENT_W * index -: COMPONENT_W];
  endfunction

  function automatic logic [GROUP_W-1:0] operand_of(logic signed [COMPONENT_W-1:0] component, logic negative);
    return negative ? ~GROUP_W'(component) : GROUP_W'(component);
  endfunction

  // ones that complete the inverted operands of a group to their negatives
  function automatic logic [GROUP_W-1:0] group_ones(int part, int group);
    int ones;
    ones = 0;
    for (int tap = GROUP_LEN * group; tap < GROUP_LEN * (group + 1); tap++) begin
      ones += int'(P_RE_NEGATIVE[tap]);
      ones += (part % 2 == 0) ? int'(P_IM_NEGATIVE[tap]) : int'(!P_IM_NEGATIVE[tap]);
    end
    return GROUP_W'(ones);
  endfunction

  function automatic logic [GROUP_W-1:0] carry_save_sum(logic [GROUP_W-1:0] a, logic [GROUP_W-1:0] b, logic [GROUP_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [GROUP_W-1:0] carry_save_carry(logic [GROUP_W-1:0] a, logic [GROUP_W-1:0] b, logic [GROUP_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // sample window
  // the newest sample of a window is read from the input register itself, so
  // the window holds the 31 samples before it
  logic [SAMPLE_W-1:0] window [SEGMENT_LEN-1];
  logic [SAMPLE_W-1:0] tap_sample [SEGMENT_LEN];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SEGMENT_LEN - 2; i++)
      window[i] <= window[i+1];
    window[SEGMENT_LEN-2] <= sample_data;
  end

  always_comb begin
    for (int i = 0; i < SEGMENT_LEN - 1; i++)
      tap_sample[i] = window[i];
    tap_sample[SEGMENT_LEN-1] = sample_data;
  end

  // tap operands against conj(P)
  // parts 0 to 3 are the real and imaginary correlations of x, then of y. A
  // negated component enters inverted, and its missing one is added with the
  // group's constant.
  localparam int OPERANDS = 2 * GROUP_LEN + 1;

  logic [GROUP_W-1:0] operand [PARTS][GROUPS][OPERANDS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int k = 0; k < GROUP_LEN; k++) begin
        for (int polarization = 0; polarization < 2; polarization++) begin
          operand[2*polarization][group][2*k] = operand_of(component_of(tap_sample[GROUP_LEN*group+k], 2 * polarization), P_RE_NEGATIVE[GROUP_LEN*group+k]);
          operand[2*polarization][group][2*k+1] = operand_of(component_of(tap_sample[GROUP_LEN*group+k], 2 * polarization + 1), P_IM_NEGATIVE[GROUP_LEN*group+k]);
          operand[2*polarization+1][group][2*k] = operand_of(component_of(tap_sample[GROUP_LEN*group+k], 2 * polarization + 1), P_RE_NEGATIVE[GROUP_LEN*group+k]);
          operand[2*polarization+1][group][2*k+1] = operand_of(component_of(tap_sample[GROUP_LEN*group+k], 2 * polarization), !P_IM_NEGATIVE[GROUP_LEN*group+k]);
        end
      end
      for (int part = 0; part < PARTS; part++)
        operand[part][group][OPERANDS-1] = group_ones(part, group);
    end
  end

  // adder trees, groups of four taps
  // The nine operands of a group are reduced to two by carry-save stages, so
  // only one carry chain stands in the cycle (u_correlator.window to
  // u_correlator.group_sum). Sums are taken modulo 2^GROUP_W, which holds
  // every group sum.
  logic [GROUP_W-1:0] reduced_6 [PARTS][GROUPS][6];
  logic [GROUP_W-1:0] reduced_4 [PARTS][GROUPS][4];
  logic [GROUP_W-1:0] reduced_3 [PARTS][GROUPS][3];
  logic [GROUP_W-1:0] reduced_2 [PARTS][GROUPS][2];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int k = 0; k < 3; k++) begin
          reduced_6[part][group][2*k] = carry_save_sum(operand[part][group][3*k], operand[part][group][3*k+1], operand[part][group][3*k+2]);
          reduced_6[part][group][2*k+1] = carry_save_carry(operand[part][group][3*k], operand[part][group][3*k+1], operand[part][group][3*k+2]);
        end
        for (int k = 0; k < 2; k++) begin
          reduced_4[part][group][2*k] = carry_save_sum(reduced_6[part][group][3*k], reduced_6[part][group][3*k+1], reduced_6[part][group][3*k+2]);
          reduced_4[part][group][2*k+1] = carry_save_carry(reduced_6[part][group][3*k], reduced_6[part][group][3*k+1], reduced_6[part][group][3*k+2]);
        end
        reduced_3[part][group][0] = carry_save_sum(reduced_4[part][group][0], reduced_4[part][group][1], reduced_4[part][group][2]);
        reduced_3[part][group][1] = carry_save_carry(reduced_4[part][group][0], reduced_4[part][group][1], reduced_4[part][group][2]);
        reduced_3[part][group][2] = reduced_4[part][group][3];
        reduced_2[part][group][0] = carry_save_sum(reduced_3[part][group][0], reduced_3[part][group][1], reduced_3[part][group][2]);
        reduced_2[part][group][1] = carry_save_carry(reduced_3[part][group][0], reduced_3[part][group][1], reduced_3[part][group][2]);
      end
    end
  end

  logic signed [GROUP_W-1:0] group_sum [PARTS][GROUPS];

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      for (int group = 0; group < GROUPS; group++)
        group_sum[part][group] <= reduced_2[part][group][0] + reduced_2[part][group][1];
    end
  end

  // adder trees, group totals
  logic signed [GROUP_W:0] group_pair [PARTS][GROUPS/2];
  logic signed [GROUP_W+1:0] group_quad [PARTS][GROUPS/4];
  logic signed [LIVE_CORR_W-1:0] correlation [PARTS];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int pair = 0; pair < GROUPS / 2; pair++)
        group_pair[part][pair] = (GROUP_W+1)'(group_sum[part][2*pair]) + (GROUP_W+1)'(group_sum[part][2*pair+1]);
      for (int quad = 0; quad < GROUPS / 4; quad++)
        group_quad[part][quad] = (GROUP_W+2)'(group_pair[part][2*quad]) + (GROUP_W+2)'(group_pair[part][2*quad+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++)
      correlation[part] <= LIVE_CORR_W'(group_quad[part][0]) + LIVE_CORR_W'(group_quad[part][1]);
  end

  // squares, split into 7-bit halves
  // c^2 = high^2 * 2^14 + high * low * 2^8 + low^2, with high signed and low
  // unsigned. The three small products each fit in one cycle.
  logic signed [HIGH_W-1:0] high [PARTS];
  logic signed [LOW_W:0] low [PARTS];
  logic [2*HIGH_W-1:0] high_square [PARTS];
  logic signed [HIGH_W+LOW_W-1:0] cross_product [PARTS];
  logic [2*LOW_W-1:0] low_square [PARTS];

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      high[part] = correlation[part][LIVE_CORR_W-1:LOW_W];
      low[part] = {1'b0, correlation[part][LOW_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      high_square[part] <= (2*HIGH_W)'(high[part] * high[part]);
      cross_product[part] <= (HIGH_W+LOW_W)'(high[part] * low[part]);
      low_square[part] <= (2*LOW_W)'(low[part] * low[part]);
    end
  end

  // the sum is taken modulo 2^SQUARE_W, which holds every square because
  // |c| <= 32 * 256 = 2^13
  logic [SQUARE_W-1:0] square [PARTS];

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      square[part] <= (SQUARE_W'(high_square[part]) << (2 * LOW_W))
                    + (SQUARE_W'(cross_product[part]) << (LOW_W + 1))
                    + SQUARE_W'(low_square[part]);
    end
  end

  // stored energy
  logic [ENERGY_SUM_W-1:0] energy_sum;

  assign energy_sum = ENERGY_SUM_W'(square[0]) + ENERGY_SUM_W'(square[1]) + ENERGY_SUM_W'(square[2]) + ENERGY_SUM_W'(square[3]);

  always_ff @(posedge clk) begin
    energy <= ENERGY_W'(energy_sum >> ENERGY_SHIFT);
  end

  // sample power
  // c^2 = {h^2, l^2} + h * l * 2^5 for c = 16 h + l, h signed and l unsigned.
  // Three 4-bit products and one adder replace the 8-bit square, whose cycle
  // also carries the input register's wire from the west pins
  // (u_config.sample_data to u_correlator.component_square).
  localparam int NIBBLE_W = COMPONENT_W / 2;

  function automatic logic [COMPONENT_SQUARE_W-1:0] square_of(logic signed [COMPONENT_W-1:0] component);
    logic signed [NIBBLE_W-1:0] high_nibble;
    logic signed [NIBBLE_W:0] low_nibble;
    logic [2*NIBBLE_W-2:0] high_nibble_square;
    logic [2*NIBBLE_W-1:0] low_nibble_square;
    logic signed [2*NIBBLE_W:0] nibble_product;
    high_nibble = component[COMPONENT_W-1:NIBBLE_W];
    low_nibble = {1'b0, component[NIBBLE_W-1:0]};
    high_nibble_square = (2*NIBBLE_W-1)'(high_nibble * high_nibble);
    low_nibble_square = (2*NIBBLE_W)'(low_nibble * low_nibble);
    nibble_product = (2*NIBBLE_W+1)'(high_nibble * low_nibble);
    return {high_nibble_square, low_nibble_square} + (COMPONENT_SQUARE_W'(nibble_product) << (NIBBLE_W + 1));
  endfunction

  logic [COMPONENT_SQUARE_W-1:0] component_square [PARTS];
  logic [SAMPLE_POWER_W-1:0] sample_power [BLOCK_LEN];

  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++)
      component_square[part] <= square_of(component_of(sample_data, part));
  end

  always_ff @(posedge clk) begin
    sample_power[0] <= SAMPLE_POWER_W'(component_square[0])
                     + SAMPLE_POWER_W'(component_square[1])
                     + SAMPLE_POWER_W'(component_square[2])
                     + SAMPLE_POWER_W'(component_square[3]);
    for (int i = 1; i < BLOCK_LEN; i++)
      sample_power[i] <= sample_power[i-1];
  end

  // window power from sliding sums over 4, 16 and 32 samples
  // block sums are used instead of a running total, so the result needs no
  // reset and is correct again 32 samples after any disturbance
  logic [BLOCK4_W-1:0] block4 [3*BLOCK_LEN+1];
  logic [BLOCK16_W-1:0] block16 [SEGMENT_LEN/2+1];

  always_ff @(posedge clk) begin
    block4[0] <= BLOCK4_W'(sample_power[0])
               + BLOCK4_W'(sample_power[1])
               + BLOCK4_W'(sample_power[2])
               + BLOCK4_W'(sample_power[3]);
    for (int i = 1; i <= 3 * BLOCK_LEN; i++)
      block4[i] <= block4[i-1];
  end

  always_ff @(posedge clk) begin
    block16[0] <= BLOCK16_W'(block4[0])
                + BLOCK16_W'(block4[BLOCK_LEN])
                + BLOCK16_W'(block4[2*BLOCK_LEN])
                + BLOCK16_W'(block4[3*BLOCK_LEN]);
    for (int i = 1; i <= SEGMENT_LEN / 2; i++)
      block16[i] <= block16[i-1];
  end

  always_ff @(posedge clk) begin
    power <= POWER_W'(block16[0]) + POWER_W'(block16[SEGMENT_LEN/2]);
  end

endmodule
