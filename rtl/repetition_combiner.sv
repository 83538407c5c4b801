module repetition_combiner
  import shaula_pkg::*;
(
  input  logic clk,
  input  logic [ENERGY_W-1:0] energy,
  input  logic [POWER_W-1:0] power,
  input  logic [POWER_W-1:0] fade_threshold,
  output logic [METRIC_W-1:0] metric,
  output logic [KEPT_W-1:0] kept_count,
  output logic [REPETITIONS-1:0] kept_mask
);

  localparam int EARLIER = REPETITIONS - 1;
  localparam int EARLIER_STAGES = 2;
  localparam int PAIRS = (EARLIER + 1) / 2;
  localparam int PAIR_W = ENERGY_W + 1;
  localparam int EARLIER_COUNT_W = 3;

  // newest repetition
  // a window's faded bit is decided once, against the threshold in force when
  // its energy arrives, and is stored with the energy
  logic faded;

  assign faded = power < fade_threshold;

  // store of the last 224 energies and faded bits
  logic [ENERGY_W-1:0] stored_energy [COMBINER_DEPTH];
  logic [COMBINER_DEPTH-1:0] stored_faded;

  always_ff @(posedge clk) begin
    stored_energy[0] <= energy;
    for (int i = 1; i < COMBINER_DEPTH; i++)
      stored_energy[i] <= stored_energy[i-1];
    stored_faded <= {stored_faded[COMBINER_DEPTH-2:0], faded};
  end

  // earlier repetitions
  // their sum takes two cycles, so the taps sit two words short of the
  // 32-word lags and the result meets the newest energy in the right cycle
  logic [EARLIER-1:0] tap_kept;
  logic [ENERGY_W-1:0] tap_energy [EARLIER];

  always_comb begin
    for (int r = 0; r < EARLIER; r++) begin
      tap_kept[r] = !stored_faded[SEGMENT_LEN * (EARLIER - r) - 1 - EARLIER_STAGES];
      tap_energy[r] = tap_kept[r] ? stored_energy[SEGMENT_LEN * (EARLIER - r) - 1 - EARLIER_STAGES] : '0;
    end
  end

  logic [PAIR_W-1:0] earlier_pair [PAIRS];
  logic [EARLIER-1:0] pair_kept;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < EARLIER / 2; pair++)
      earlier_pair[pair] <= PAIR_W'(tap_energy[2*pair]) + PAIR_W'(tap_energy[2*pair+1]);
    earlier_pair[PAIRS-1] <= PAIR_W'(tap_energy[EARLIER-1]);
    pair_kept <= tap_kept;
  end

  logic [EARLIER_COUNT_W-1:0] pair_count;

  always_comb begin
    pair_count = '0;
    for (int r = 0; r < EARLIER; r++)
      pair_count = pair_count + EARLIER_COUNT_W'(pair_kept[r]);
  end

  logic [METRIC_W-1:0] earlier_sum;
  logic [EARLIER_COUNT_W-1:0] earlier_count;
  logic [EARLIER-1:0] earlier_kept;

  always_ff @(posedge clk) begin
    earlier_sum <= METRIC_W'(earlier_pair[0]) + METRIC_W'(earlier_pair[1]) + METRIC_W'(earlier_pair[2]) + METRIC_W'(earlier_pair[3]);
    earlier_count <= pair_count;
    earlier_kept <= pair_kept;
  end

  // combined metric
  always_ff @(posedge clk) begin
    metric <= faded ? earlier_sum : earlier_sum + METRIC_W'(energy);
    kept_count <= KEPT_W'(earlier_count) + KEPT_W'(!faded);
    kept_mask <= {!faded, earlier_kept};
  end

endmodule
