module correlator_tb;

  import shaula_pkg::*;

  localparam int CYCLES = 20000;
  localparam int SHOWN_MISMATCHES = 4;

  logic clk = 0;
  logic [SAMPLE_W-1:0] sample_data = '0;
  logic [ENERGY_W-1:0] energy;
  logic [POWER_W-1:0] power;

  preamble_correlator u_correlator (
    .clk(clk),
    .sample_data(sample_data),
    .energy(energy),
    .power(power)
  );

  always #5 clk = ~clk;

  // reference, straight from the specification's sums
  function automatic int component(logic [SAMPLE_W-1:0] sample, int index);
    return int'($signed(sample[SAMPLE_W - 1 - COMPONENT_W * index -: COMPONENT_W]));
  endfunction

  function automatic longint reference_energy(logic [SAMPLE_W-1:0] window [SEGMENT_LEN]);
    longint sums [4];
    longint total;
    for (int part = 0; part < 4; part++)
      sums[part] = 0;
    for (int i = 0; i < SEGMENT_LEN; i++) begin
      int p_re = P_RE_NEGATIVE[i] ? -1 : 1;
      int p_im = P_IM_NEGATIVE[i] ? -1 : 1;
      for (int polarization = 0; polarization < 2; polarization++) begin
        int real_part = component(window[i], 2 * polarization);
        int imaginary_part = component(window[i], 2 * polarization + 1);
        sums[2*polarization] += real_part * p_re + imaginary_part * p_im;
        sums[2*polarization+1] += imaginary_part * p_re - real_part * p_im;
      end
    end
    total = 0;
    for (int part = 0; part < 4; part++)
      total += sums[part] * sums[part];
    return total >> ENERGY_SHIFT;
  endfunction

  function automatic longint reference_power(logic [SAMPLE_W-1:0] window [SEGMENT_LEN]);
    longint total = 0;
    for (int i = 0; i < SEGMENT_LEN; i++)
      for (int index = 0; index < 4; index++)
        total += component(window[i], index) * component(window[i], index);
    return total;
  endfunction

  // stimulus: random words, runs of extreme components and single taps set
  function automatic logic [SAMPLE_W-1:0] stimulus(int cycle);
    int mode = (cycle / 512) % 4;
    case (mode)
      0: return $urandom();
      1: return {4{$urandom_range(1) ? 8'h80 : 8'h7f}};
      2: return (cycle % 37 == 0) ? $urandom() : '0;
      default: return {4{8'($urandom_range(255))}} ^ $urandom_range(3);
    endcase
  endfunction

  logic [SAMPLE_W-1:0] history [$];
  longint expected_energy [$];
  longint expected_power [$];
  int compared = 0;
  int mismatches = 0;

  initial begin
    int seed;
    longint want_energy;
    longint want_power;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      sample_data = stimulus(cycle);
      history.push_back(sample_data);
      if (history.size() > SEGMENT_LEN)
        void'(history.pop_front());
      if (history.size() == SEGMENT_LEN) begin
        logic [SAMPLE_W-1:0] window [SEGMENT_LEN];
        foreach (window[i])
          window[i] = history[i];
        expected_energy.push_back(reference_energy(window));
        expected_power.push_back(reference_power(window));
      end else begin
        expected_energy.push_back(-1);
        expected_power.push_back(-1);
      end

      // the sample driven in cycle c reaches the outputs CORRELATOR_LATENCY edges later
      @(negedge clk);
      if (cycle >= CORRELATOR_LATENCY) begin
        want_energy = expected_energy.pop_front();
        want_power = expected_power.pop_front();
        if (want_energy >= 0) begin
          compared++;
          if (longint'(energy) != want_energy || longint'(power) != want_power) begin
            mismatches++;
            if (mismatches <= SHOWN_MISMATCHES)
              $display("correlator: MISMATCH cycle %0d energy %0d power %0d, expected %0d %0d", cycle, energy, power,
                       want_energy, want_power);
          end
        end
      end
    end
    $display("correlator: compared %0d windows, %0d mismatches", compared, mismatches);
    $finish;
  end

endmodule
