`timescale 1ps / 1ps

module rate_switch_tb;

  localparam longint LR_NOMINAL = 25000;
  localparam longint SETTLE_LIMIT = 8 * LR_NOMINAL;
  localparam longint RESET_MINIMUM = 5 * LR_NOMINAL;
  localparam longint WIDTH_TOLERANCE = 1000;
  localparam longint PAIR_TOLERANCE = 1000;

  logic clk_hr = 1'b0;
  logic clk_lr = 1'b0;
  logic scan_clk = 1'b0;
  logic rate_low = 1'b0;
  logic clk_rst_n = 1'b0;
  logic test_mode = 1'b0;

  wire clk_acq;
  wire clk_core;
  wire stop_warning;
  wire latched_hr;
  wire latched_lr;

  rate_clock_mux dut (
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

  assign latched_hr = dut.latched_hr;
  assign latched_lr = dut.latched_lr;

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  integer seed = 1;
  integer first_seed;
  integer target_switches = 200;
  logic scan_exit = 1'b0;
  longint max_delay = 3000;
  longint hr_nominal = 12000;
  longint pulse_limit;

  longint hr_period;
  longint hr_high;
  longint lr_period;
  longint lr_high;
  longint hr_offset;
  longint lr_offset;
  longint scan_offset;

  function automatic longint pick(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + (longint'({$random(seed)}) % span);
  endfunction

  // pin edges, last two of each clock with the warning level just before
  longint hr_rise [0:1];
  logic hr_rise_warning [0:1];
  longint lr_rise [0:1];
  logic lr_rise_warning [0:1];

  always @(posedge clk_hr) begin
    hr_rise[1] = hr_rise[0];
    hr_rise_warning[1] = hr_rise_warning[0];
    hr_rise[0] = $time;
    hr_rise_warning[0] = stop_warning;
  end

  // the third low-rate edge after a rise of rate_low is the earliest at which
  // the switch control can take it
  longint rise_taken_earliest;
  integer lr_edges_since_rise = 3;

  always @(posedge clk_lr) begin
    lr_rise[1] = lr_rise[0];
    lr_rise_warning[1] = lr_rise_warning[0];
    lr_rise[0] = $time;
    lr_rise_warning[0] = stop_warning;
    if (lr_edges_since_rise < 3) begin
      lr_edges_since_rise = lr_edges_since_rise + 1;
      if (lr_edges_since_rise == 3)
        rise_taken_earliest = $time;
    end
  end

  always @(posedge rate_low) lr_edges_since_rise = 0;

  // reset history
  longint reset_fall = -1;
  longint reset_rise = -1;

  always @(negedge clk_rst_n) reset_fall = $time;
  always @(posedge clk_rst_n) reset_rise = $time;

  // counters and figures
  logic armed = 1'b0;
  integer x_errors = 0;
  integer overlap_errors = 0;
  integer shape_errors = 0;
  integer narrow_errors = 0;
  integer warning_errors = 0;
  integer settle_errors = 0;
  integer selection_errors = 0;
  integer scan_errors = 0;
  integer core_errors = 0;
  integer core_narrow_errors = 0;
  integer limit_errors = 0;
  integer early_narrow = 0;
  integer scan_visit_errors = 0;
  integer scan_visit_cycles = 0;
  integer core_held = 0;
  integer warnings_seen = 0;
  integer stops_seen = 0;
  integer switches_hr_to_lr = 0;
  integer switches_lr_to_hr = 0;
  integer reset_restarts = 0;
  integer same_side_restarts = 0;
  integer reversals = 0;
  integer reset_pulses = 0;
  integer short_reset_pulses = 0;
  integer events = 0;
  longint narrowest_high = 64'd1 << 40;
  longint narrowest_low = 64'd1 << 40;
  longint narrowest_core_high = 64'd1 << 40;
  longint narrowest_core_low = 64'd1 << 40;
  longint worst_settle_hr_to_lr = 0;
  longint worst_settle_lr_to_hr = 0;
  longint worst_from_pin_hr_to_lr = 0;
  longint worst_from_pin_lr_to_hr = 0;
  integer clean_switches = 0;
  longint clean_change = -1;
  longint worst_reset_restart = 0;

  task automatic report_error(input string text);
    if (x_errors + overlap_errors + shape_errors + narrow_errors + warning_errors
        + settle_errors + selection_errors + scan_errors + same_side_restarts + core_errors
        + core_narrow_errors + limit_errors + scan_visit_errors < 20)
      $display("error at %0.3f ns: %s", $time / 1000.0, text);
  endtask

  // unknown levels after the power-up reset
  always @(clk_acq or clk_core or stop_warning) begin
    if (armed && (clk_acq ^ clk_core ^ stop_warning) === 1'bx) begin
      x_errors = x_errors + 1;
      report_error($sformatf("clk_acq %b clk_core %b stop_warning %b", clk_acq, clk_core, stop_warning));
    end
  end

  // both gates open
  always @(latched_hr or latched_lr) begin
    if (armed && latched_hr !== 1'b0 && latched_lr !== 1'b0) begin
      overlap_errors = overlap_errors + 1;
      report_error($sformatf("gate enables hr %b lr %b", latched_hr, latched_lr));
    end
  end

  // clk_acq edges, classified at the falling edge by pulse width
  logic checking = 1'b0;
  longint acq_rise = -1;
  longint acq_fall = -1;
  integer edge_source [0:2];
  longint edge_time [0:2];
  logic edge_warning [0:2];
  logic edge_core [0:2];
  integer edge_count = 0;
  integer last_source = -1;
  longint last_edge = -1;

  function automatic logic rise_near(input longint pin_time, input longint acq_time);
    return pin_time <= acq_time && acq_time - pin_time <= max_delay;
  endfunction

  function automatic logic paired(input longint core_time, input longint acq_time);
    longint apart;
    apart = core_time > acq_time ? core_time - acq_time : acq_time - core_time;
    return core_time >= 0 && acq_time >= 0 && apart <= PAIR_TOLERANCE;
  endfunction

  always @(posedge clk_acq) begin
    if (checking) begin
      if (acq_fall >= 0 && acq_rise >= 0 && $time - acq_fall < narrowest_low)
        narrowest_low = $time - acq_fall;
      if (acq_fall >= 0 && acq_rise >= 0 && $time - acq_fall < pulse_limit) begin
        narrow_errors = narrow_errors + 1;
        report_error($sformatf("low pulse of %0d ps", $time - acq_fall));
      end
      acq_rise = $time;
    end
  end

  always @(negedge clk_acq) begin
    if (checking && acq_rise >= 0) begin
      classify_edge(acq_rise, $time);
    end
    if (checking)
      acq_fall = $time;
  end

  // clk_core pulses, each one paired with the clk_acq pulse that rose with it
  longint core_rise = -1;
  longint core_fall = -1;

  always @(posedge clk_core) begin
    if (checking) begin
      if (core_fall >= 0 && core_rise >= 0 && $time - core_fall < narrowest_core_low)
        narrowest_core_low = $time - core_fall;
      if (core_fall >= 0 && core_rise >= 0 && $time - core_fall < pulse_limit) begin
        core_narrow_errors = core_narrow_errors + 1;
        report_error($sformatf("clk_core low pulse of %0d ps", $time - core_fall));
      end
      core_rise = $time;
    end
  end

  always @(negedge clk_core) begin
    if (checking && core_rise >= 0) begin
      if ($time - core_rise < narrowest_core_high)
        narrowest_core_high = $time - core_rise;
      if ($time - core_rise < pulse_limit) begin
        core_narrow_errors = core_narrow_errors + 1;
        report_error($sformatf("clk_core high pulse of %0d ps", $time - core_rise));
      end
      if (!paired(core_rise, acq_rise)) begin
        core_errors = core_errors + 1;
        report_error($sformatf("clk_core pulse at %0.3f ns without clk_acq", core_rise / 1000.0));
      end
    end
    if (checking)
      core_fall = $time;
  end

  task automatic classify_edge(input longint rise_time, input longint fall_time);
    longint width;
    logic hr_match;
    logic lr_match;
    integer source;
    logic warning;
    integer slot;

    width = fall_time - rise_time;
    if (width < narrowest_high)
      narrowest_high = width;
    if (width < pulse_limit) begin
      narrow_errors = narrow_errors + 1;
      report_error($sformatf("high pulse of %0d ps", width));
    end

    hr_match = 1'b0;
    lr_match = 1'b0;
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (rise_near(hr_rise[slot], rise_time) && width >= hr_high - WIDTH_TOLERANCE
          && width <= hr_high + WIDTH_TOLERANCE) begin
        hr_match = 1'b1;
        warning = hr_rise_warning[slot];
      end
      if (rise_near(lr_rise[slot], rise_time) && width >= lr_high - WIDTH_TOLERANCE
          && width <= lr_high + WIDTH_TOLERANCE) begin
        lr_match = 1'b1;
        warning = lr_rise_warning[slot];
      end
    end

    if (hr_match == lr_match) begin
      shape_errors = shape_errors + 1;
      report_error($sformatf("pulse of %0d ps from neither pin clock alone", width));
      return;
    end
    source = hr_match ? 0 : 1;

    edge_source[2] = edge_source[1];
    edge_time[2] = edge_time[1];
    edge_warning[2] = edge_warning[1];
    edge_core[2] = edge_core[1];
    edge_source[1] = edge_source[0];
    edge_time[1] = edge_time[0];
    edge_warning[1] = edge_warning[0];
    edge_core[1] = edge_core[0];
    edge_source[0] = source;
    edge_time[0] = rise_time;
    edge_warning[0] = warning;
    edge_core[0] = paired(core_rise, rise_time);
    edge_count = edge_count + 1;
    last_source = source;
    last_edge = rise_time;

    if (edge_count >= 2)
      judge_previous_edge();
  endtask

  // edge 1 was the last before a stop exactly when edge 0 comes late
  task automatic judge_previous_edge();
    longint gap;
    longint period;
    logic stopped;
    longint take;
    longint settle;
    longint from_change;
    logic reset_involved;

    period = edge_source[1] == 0 ? hr_period : lr_period;
    gap = edge_time[0] - edge_time[1];
    stopped = gap > period + period / 2;

    if (edge_warning[1] === 1'b1)
      warnings_seen = warnings_seen + 1;
    if (edge_warning[1] !== stopped) begin
      warning_errors = warning_errors + 1;
      if (stopped)
        report_error($sformatf("stop_warning low at the last edge before a stop, %0.3f ns",
                               edge_time[1] / 1000.0));
      else
        report_error($sformatf("stop_warning high at the edge of %0.3f ns, clock runs on",
                               edge_time[1] / 1000.0));
    end

    // the core loses E_last and no other edge
    if (edge_core[1] === stopped) begin
      core_errors = core_errors + 1;
      if (stopped)
        report_error($sformatf("clk_core pulsed at the last edge before a stop, %0.3f ns",
                               edge_time[1] / 1000.0));
      else
        report_error($sformatf("clk_core missed the clk_acq edge of %0.3f ns", edge_time[1] / 1000.0));
    end else if (stopped) begin
      core_held = core_held + 1;
    end
    if (!stopped)
      return;

    stops_seen = stops_seen + 1;
    reset_involved = reset_fall >= 0 && reset_fall >= edge_time[2] - 20 * LR_NOMINAL
                     && reset_fall <= edge_time[0];

    if (reset_involved) begin
      reset_restarts = reset_restarts + 1;
      if (edge_time[1] >= reset_fall && edge_time[1] <= reset_fall + 6 * LR_NOMINAL
          && reset_rise >= reset_fall && edge_time[0] - reset_rise > worst_reset_restart)
        worst_reset_restart = edge_time[0] - reset_rise;
      return;
    end

    if (edge_source[0] == edge_source[1]) begin
      same_side_restarts = same_side_restarts + 1;
      report_error("clk_acq stopped and restarted from the same clock outside a clk_rst_n pulse");
      return;
    end

    // edge 2 set the warning. In a switch to clk_lr it comes more than two and
    // at most three high-rate cycles after the low-rate side took the change,
    // which bounds the take from below.
    from_change = edge_time[0] - clean_change;
    if (edge_source[1] == 1) begin
      switches_lr_to_hr = switches_lr_to_hr + 1;
      take = edge_time[2];
      settle = edge_time[0] - take;
      if (settle > worst_settle_lr_to_hr)
        worst_settle_lr_to_hr = settle;
      if (clean_change >= 0 && from_change > worst_from_pin_lr_to_hr)
        worst_from_pin_lr_to_hr = from_change;
    end else begin
      switches_hr_to_lr = switches_hr_to_lr + 1;
      take = edge_time[2] - 3 * hr_period;
      if (rise_taken_earliest > take)
        take = rise_taken_earliest;
      settle = edge_time[0] - take;
      if (settle > worst_settle_hr_to_lr)
        worst_settle_hr_to_lr = settle;
      if (clean_change >= 0 && from_change > worst_from_pin_hr_to_lr)
        worst_from_pin_hr_to_lr = from_change;
    end
    if (settle > SETTLE_LIMIT) begin
      settle_errors = settle_errors + 1;
      report_error($sformatf("switch settled %0d ps after the take", settle));
    end

    // the requirement counts from the pin, which is known for a change made
    // with the mux idle
    if (clean_change >= 0) begin
      clean_switches = clean_switches + 1;
      if (from_change > SETTLE_LIMIT) begin
        settle_errors = settle_errors + 1;
        report_error($sformatf("switch settled %0d ps after the rate_low change", from_change));
      end
    end
    clean_change = -1;
  endtask

  task automatic check_selection();
    integer wanted;
    longint period;
    wanted = rate_low ? 1 : 0;
    period = rate_low ? lr_period : hr_period;
    if (last_source != wanted || $time - last_edge > 2 * period) begin
      selection_errors = selection_errors + 1;
      report_error($sformatf("clk_acq not running from the clock that rate_low %b selects", rate_low));
    end
  endtask

  task automatic pulse_clock_reset(input longint delay, input longint length);
    #(delay);
    clk_rst_n = 1'b0;
    #(length);
    clk_rst_n = 1'b1;
  endtask

  // pulse limit from the end of the power-up mux reset
  // Both sides are shut once clk_rst_n has been low for RESET_MINIMUM with both pin clocks running.
  // Every phase of clk_acq and clk_core that starts after that must meet the limit until the bench
  // leaves function mode. Narrow phases before it are only counted.
  logic limit_on = 1'b0;
  longint limit_start = -1;
  longint limit_narrowest = 64'd1 << 40;
  longint limit_acq_edge = -1;
  longint limit_core_edge = -1;

  task automatic judge_phase(input string name, input logic level, input longint started);
    longint width;
    width = $time - started;
    if (!limit_on) begin
      if (limit_start < 0 && started >= 0 && width < pulse_limit)
        early_narrow = early_narrow + 1;
      return;
    end
    if (started < limit_start)
      return;
    if (width < limit_narrowest)
      limit_narrowest = width;
    if (width < pulse_limit) begin
      limit_errors = limit_errors + 1;
      report_error($sformatf("%s %s phase of %0d ps after the power-up reset", name, level ? "high" : "low", width));
    end
  endtask

  always @(clk_acq) begin
    if (clk_acq === 1'b0 || clk_acq === 1'b1) begin
      judge_phase("clk_acq", ~clk_acq, limit_acq_edge);
      limit_acq_edge = $time;
    end else begin
      limit_acq_edge = -1;
    end
  end

  always @(clk_core) begin
    if (clk_core === 1'b0 || clk_core === 1'b1) begin
      judge_phase("clk_core", ~clk_core, limit_core_edge);
      limit_core_edge = $time;
    end else begin
      limit_core_edge = -1;
    end
  end

  task automatic start_limit();
    limit_on = 1'b1;
    limit_start = $time;
    if (latched_hr !== 1'b0 || latched_lr !== 1'b0 || clk_acq !== 1'b0 || clk_core !== 1'b0) begin
      limit_errors = limit_errors + 1;
      report_error($sformatf("mux not shut when the pulse limit starts: gates hr %b lr %b, clk_acq %b clk_core %b",
                             latched_hr, latched_lr, clk_acq, clk_core));
    end
  endtask

  // scan visit
  // test_mode rises and falls in a low phase of scan_clk while clk_rst_n holds both rate gates shut,
  // as the mode rules require, and scan_clk keeps running after the exit.
  longint scan_exit_time = -1;

  task automatic visit_scan();
    integer cycle;
    clk_rst_n = 1'b0;
    #(RESET_MINIMUM);
    @(negedge scan_clk);
    #(pick(1000, 19000));
    test_mode = 1'b1;
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      @(posedge scan_clk);
      #(10000);
      if (clk_acq !== 1'b1 || clk_core !== 1'b1)
        scan_visit_errors = scan_visit_errors + 1;
      @(negedge scan_clk);
      #(10000);
      if (clk_acq !== 1'b0 || clk_core !== 1'b0)
        scan_visit_errors = scan_visit_errors + 1;
      scan_visit_cycles = scan_visit_cycles + 1;
    end
    #(pick(0, 9000));
    test_mode = 1'b0;
    scan_exit_time = $time;
    #(pick(0, 4 * LR_NOMINAL));
    clk_rst_n = 1'b1;
  endtask

`ifdef OPEN_START
  // both sides open at power-up, their synchronizers out of reset and agreeing with the enables
  task automatic open_both_sides();
    dut.enable_hr = 1'b1;
    dut.warning_hr = 1'b0;
    dut.warned_hr = 1'b0;
    dut.hr_acknowledge = 1'b1;
    dut.hr_reset_held = 1'b0;
    dut.enable_lr = 1'b1;
    dut.warning_lr = 1'b0;
    dut.hr_request = 1'b1;
    dut.target_low = rate_low;
    dut.lr_reset_history = '0;
    dut.u_sync_reset_hr.first_stage = 1'b1;
    dut.u_sync_reset_hr.data_out = 1'b1;
    dut.u_sync_request_hr.first_stage = 1'b1;
    dut.u_sync_request_hr.data_out = 1'b1;
    dut.u_sync_reset_lr.first_stage = 1'b1;
    dut.u_sync_reset_lr.data_out = 1'b1;
    dut.u_sync_rate_lr.first_stage = rate_low;
    dut.u_sync_rate_lr.data_out = rate_low;
    dut.u_sync_acknowledge_lr.first_stage = 1'b1;
    dut.u_sync_acknowledge_lr.data_out = 1'b1;
  endtask
`endif

`ifdef RANDOM_START
  // random power-up levels in the mux flops, the gate latches stay unknown
  task automatic scramble_state();
    dut.enable_hr = $random(seed);
    dut.warning_hr = $random(seed);
    dut.warned_hr = $random(seed);
    dut.hr_acknowledge = $random(seed);
    dut.hr_reset_held = $random(seed);
    dut.enable_lr = $random(seed);
    dut.warning_lr = $random(seed);
    dut.hr_request = $random(seed);
    dut.target_low = $random(seed);
    dut.lr_reset_history = $random(seed);
    dut.u_sync_reset_hr.first_stage = $random(seed);
    dut.u_sync_reset_hr.data_out = $random(seed);
    dut.u_sync_request_hr.first_stage = $random(seed);
    dut.u_sync_request_hr.data_out = $random(seed);
    dut.u_sync_reset_lr.first_stage = $random(seed);
    dut.u_sync_reset_lr.data_out = $random(seed);
    dut.u_sync_rate_lr.first_stage = $random(seed);
    dut.u_sync_rate_lr.data_out = $random(seed);
    dut.u_sync_acknowledge_lr.first_stage = $random(seed);
    dut.u_sync_acknowledge_lr.data_out = $random(seed);
  endtask
`endif

  task automatic check_scan();
    integer cycle;
    test_mode = 1'b1;
    #(200000);
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge scan_clk);
      #(10000);
      if (clk_acq !== 1'b1 || clk_core !== 1'b1)
        scan_errors = scan_errors + 1;
      @(negedge scan_clk);
      #(10000);
      if (clk_acq !== 1'b0 || clk_core !== 1'b0)
        scan_errors = scan_errors + 1;
    end
  endtask

  integer passed = 0;
  integer failed = 0;

  task automatic verdict(input string name, input logic ok, input string detail);
    if (ok)
      passed = passed + 1;
    else
      failed = failed + 1;
    $display("%-22s %s  %s", name, ok ? "pass" : "FAIL", detail);
  endtask

  longint hold;
  longint reversal_delay;
  integer kind;
  logic reversal;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;
    if (!$value$plusargs("switches=%d", target_switches))
      target_switches = 200;
    if (!$value$plusargs("max_delay=%d", max_delay))
      max_delay = 3000;
    scan_exit = $test$plusargs("scan_exit");
    if (!$value$plusargs("hr_period=%d", hr_nominal))
      hr_nominal = 12000;
    pulse_limit = hr_nominal / 2;

    // unrelated phases and a slight frequency offset. Periods never drop below
    // nominal, so a half period never drops below its limit.
    hr_period = pick(hr_nominal, hr_nominal + 40);
    lr_period = pick(25000, 25100);

    // The periods are drawn before they are overridden, so that the offsets and switch times stay
    // those of the seed. At exactly the nominal period any rise and fall mismatch in the mux shows
    // as a pulse under the limit.
    if ($test$plusargs("exact_periods")) begin
      hr_period = hr_nominal;
      lr_period = 25000;
    end
    hr_high = hr_period / 2;
    lr_high = lr_period / 2;
    hr_offset = pick(1, hr_period);
    lr_offset = pick(1, lr_period);
    scan_offset = pick(1, 40000);
    rate_low = pick(0, 1) == 1;

    $display("seed %0d, clk_hr %0.3f ns from %0.3f ns, clk_lr %0.3f ns from %0.3f ns",
             first_seed, hr_period / 1000.0, hr_offset / 1000.0, lr_period / 1000.0, lr_offset / 1000.0);
`ifdef RANDOM_START
    $display("mux flops start from random levels");
`elsif OPEN_START
    $display("mux flops start with both sides open");
`else
    $display("mux flops start unknown");
`endif

    fork
      begin
        #(hr_offset);
        forever begin
          clk_hr = 1'b1;
          #(hr_high);
          clk_hr = 1'b0;
          #(hr_period - hr_high);
        end
      end
      begin
        #(lr_offset);
        forever begin
          clk_lr = 1'b1;
          #(lr_high);
          clk_lr = 1'b0;
          #(lr_period - lr_high);
        end
      end
      begin
        #(scan_offset);
        forever begin
          scan_clk = 1'b1;
          #(20000);
          scan_clk = 1'b0;
          #(20000);
        end
      end
    join_none

`ifdef RANDOM_START
    scramble_state();
`endif
`ifdef OPEN_START
    open_both_sides();
`endif

    // power-up reset of exactly the minimum length
    #(RESET_MINIMUM - $time);
    clk_rst_n = 1'b1;
    armed = 1'b1;
    start_limit();
    if ((clk_acq ^ clk_core ^ stop_warning) === 1'bx) begin
      x_errors = x_errors + 1;
      report_error($sformatf("at reset release clk_acq %b clk_core %b stop_warning %b", clk_acq, clk_core,
                             stop_warning));
    end
    if (latched_hr !== 1'b0 && latched_lr !== 1'b0) begin
      overlap_errors = overlap_errors + 1;
      report_error("both gate enables open at reset release");
    end
    #(40 * LR_NOMINAL);
    if (scan_exit) begin
      visit_scan();
      #(40 * LR_NOMINAL);
    end
    checking = 1'b1;
    #(8 * LR_NOMINAL);

    while (switches_hr_to_lr + switches_lr_to_hr < target_switches && events < 4 * target_switches) begin
      events = events + 1;
      kind = int'(pick(0, 99));
      reversal = pick(0, 99) < 30;
      hold = pick(28, 36) * LR_NOMINAL;
      rate_low = ~rate_low;
      clean_change = kind >= 20 && !reversal ? $time : -1;

      if (kind < 10) begin
        reset_pulses = reset_pulses + 1;
        hold = hold + 24 * LR_NOMINAL;
        fork
          pulse_clock_reset(pick(0, 12 * LR_NOMINAL), pick(RESET_MINIMUM, 3 * RESET_MINIMUM));
        join_none
      end else if (kind < 20) begin
        // below the minimum and aimed at the handshake of the switch just asked
        // for, where one side may see the pulse and the other not
        short_reset_pulses = short_reset_pulses + 1;
        fork
          pulse_clock_reset(pick(2 * LR_NOMINAL, 8 * LR_NOMINAL), pick(1000, 2 * LR_NOMINAL));
        join_none
      end

      // a reversal comes back before one switch could have finished
      if (reversal) begin
        reversals = reversals + 1;
        reversal_delay = pick(1000, SETTLE_LIMIT);
        #(reversal_delay);
        rate_low = ~rate_low;
        hold = hold - reversal_delay + 12 * LR_NOMINAL;
      end

      #(hold);
      check_selection();
    end

    checking = 1'b0;
    armed = 1'b0;
    limit_on = 1'b0;
    check_scan();

    $display("clk_acq edges classified %0d, stops %0d, warnings %0d", edge_count, stops_seen, warnings_seen);
    $display("switches hr to lr %0d, lr to hr %0d, restarts after clk_rst_n %0d, same-side restarts %0d",
             switches_hr_to_lr, switches_lr_to_hr, reset_restarts, same_side_restarts);
    $display("rate_low events %0d, reversals %0d, clk_rst_n pulses %0d at least %0.1f ns, %0d shorter",
             events, reversals, reset_pulses, RESET_MINIMUM / 1000.0, short_reset_pulses);
    $display("narrowest clk_acq pulse high %0.3f ns, low %0.3f ns", narrowest_high / 1000.0,
             narrowest_low / 1000.0);
    $display("clk_core held back at %0d of %0d stops, %0d wrong, narrowest pulse high %0.3f ns, low %0.3f ns",
             core_held, stops_seen, core_errors, narrowest_core_high / 1000.0, narrowest_core_low / 1000.0);
    $display("worst settle after the take hr to lr %0.3f ns (%0.2f clk_lr), lr to hr %0.3f ns (%0.2f clk_lr)",
             worst_settle_hr_to_lr / 1000.0, worst_settle_hr_to_lr / real'(LR_NOMINAL),
             worst_settle_lr_to_hr / 1000.0, worst_settle_lr_to_hr / real'(LR_NOMINAL));
    $display("worst settle from the rate_low pin over %0d switches from idle, hr to lr %0.3f ns (%0.2f clk_lr), lr to hr %0.3f ns (%0.2f clk_lr)",
             clean_switches, worst_from_pin_hr_to_lr / 1000.0, worst_from_pin_hr_to_lr / real'(LR_NOMINAL),
             worst_from_pin_lr_to_hr / 1000.0, worst_from_pin_lr_to_hr / real'(LR_NOMINAL));
    $display("from the power-up reset on, narrowest phase %0.3f ns, %0d narrow phases before it",
             limit_narrowest / 1000.0, early_narrow);
    if (scan_exit)
      $display("scan visit of %0d scan_clk cycles, test_mode fell at %0.3f ns", scan_visit_cycles,
               scan_exit_time / 1000.0);
    $display("worst restart after clk_rst_n release %0.3f ns (%0.2f clk_lr)", worst_reset_restart / 1000.0,
             worst_reset_restart / real'(LR_NOMINAL));

    verdict("switch_count", switches_hr_to_lr + switches_lr_to_hr >= target_switches,
            $sformatf("%0d of %0d", switches_hr_to_lr + switches_lr_to_hr, target_switches));
    verdict("narrowest_pulse", narrow_errors == 0 && narrowest_high >= pulse_limit
            && narrowest_low >= pulse_limit, $sformatf("%0d below %0.1f ns", narrow_errors,
                                                         pulse_limit / 1000.0));
    verdict("pulse_shape", shape_errors == 0, $sformatf("%0d malformed", shape_errors));
    verdict("gates_exclusive", overlap_errors == 0, $sformatf("%0d overlaps", overlap_errors));
    verdict("settle", settle_errors == 0 && clean_switches > 0,
            $sformatf("%0d over 8 clk_lr, %0d timed from the pin", settle_errors, clean_switches));
    verdict("stop_warning", warning_errors == 0 && warnings_seen == stops_seen,
            $sformatf("%0d wrong", warning_errors));
    verdict("no_unknown", x_errors == 0, $sformatf("%0d unknown", x_errors));
    verdict("switch_completion", same_side_restarts == 0, $sformatf("%0d abandoned", same_side_restarts));
    verdict("selection", selection_errors == 0, $sformatf("%0d wrong", selection_errors));
    verdict("scan_clock", scan_errors == 0, $sformatf("%0d wrong", scan_errors));
    verdict("core_clock", core_errors == 0 && core_held == stops_seen && stops_seen > 0,
            $sformatf("%0d wrong, held back at %0d of %0d stops", core_errors, core_held, stops_seen));
    verdict("core_narrowest_pulse", core_narrow_errors == 0 && narrowest_core_high >= pulse_limit
            && narrowest_core_low >= pulse_limit, $sformatf("%0d below %0.1f ns", core_narrow_errors,
                                                              pulse_limit / 1000.0));
    verdict("limit_from_reset", limit_errors == 0 && limit_start >= 0,
            $sformatf("%0d below %0.1f ns or not shut at the start", limit_errors,
                      pulse_limit / 1000.0));
    if (scan_exit)
      verdict("scan_exit", scan_visit_errors == 0 && scan_visit_cycles == 20,
              $sformatf("%0d wrong levels in %0d scan_clk cycles", scan_visit_errors, scan_visit_cycles));
    $display("rate_switch: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
