module shaula_acq_detector_tb;

  import shaula_pkg::*;

  localparam int STIMULUS_MAX = 1 << 17;
  localparam int ESTIMATE_MAX = 1 << 12;
  localparam int HR = 0;
  localparam int LR = 1;
  localparam real LR_PERIOD = 25.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 0.5;
  localparam int SETTLE_LR_CYCLES = 24;
  localparam int FLUSH_SLOTS = 400;
  localparam int FIRST_ACCESS_SLOTS = 64;
  localparam int MANDATORY_EDGES = 2;
  localparam int OPTIONAL_EDGES = 5;
  localparam real WATCHDOG_NS = 8.0e6;
  localparam int PROBE_AMPLITUDE = 32;
  localparam int FADED_AMPLITUDE = 1;
  localparam logic [REPETITIONS-1:0] NONE_FADED = 8'h00;
  localparam int PROBE_QUIET = 300;
  localparam int PROBE_RATE_STEP = 32768;
  localparam int PROBE_RATE_BASE = -5 * PROBE_RATE_STEP;
  localparam int FIRST_ELIGIBLE = 2 * (PREAMBLE_LEN - 1);
  // a threshold packet governs a preamble only when its tlast comes this many samples ahead of it
  localparam int THRESHOLD_LEAD = 320;
  // a packet opened this many slots after a detected frame's tag sample is cut by a reset that takes effect about 35
  // cycles after the detect pulse, while the search loads its lanes, or about 550 cycles after it, in a hypothesis pass
  localparam int LOAD_CUT = DETECT_OFFSET + 27;
  localparam int PASS_CUT = DETECT_OFFSET + 27 + 2 * PREAMBLE_LEN;
  localparam string CASE_FOLDER = "tests/cases/";

  // ports
  logic clk_hr = 0;
  logic clk_lr = 0;
  logic scan_clk = 0;
  logic rate_low = 0;
  logic [31:0] s_axis_tdata = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  logic rst_n = 0;
  logic clk_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire [23:0] m_axis_tuser;
  wire est_valid;
  wire [63:0] est_data;
  wire [7:0] scan_out;

  shaula_acq dut (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(rate_low),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .est_valid(est_valid),
    .est_data(est_data),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  typedef struct {
    logic [31:0] data;
    logic [23:0] user;
    int clock;
    longint accept_edge;
    int segment;
    bit mandatory;
  } beat_t;

  typedef struct {
    logic [63:0] data;
    int position;
    int segment;
    int clock;
    longint due_edge;
  } estimate_t;

  typedef struct {
    realtime at;
    int clock;
    longint at_edge;
    logic m_valid;
    logic [31:0] m_data;
    logic [23:0] m_user;
    logic e_valid;
    logic [63:0] e_data;
  } sample_t;

  typedef struct {
    int m_next;
    int e_next;
    int e_run;
    logic prev_e_valid;
    int tag_beats;
    logic tag_faded;
    logic [15:0] tag_count;
  } checker_t;

  string test_name = "";
  int unsigned seed = 1;
  real hr_period = 12.0;

  // clocks and edge counts
  longint hr_edges = 0;
  longint lr_edges = 0;
  realtime hr_edge_time = -1.0;
  realtime lr_edge_time = -1.0;

  // stimulus state
  int drive_clock = HR;
  bit core_held = 1;
  int accept_clock = HR;
  longint accept_from = 0;
  int unsigned sample_counter = 0;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  // expected streams and checker
  beat_t expected_beats[$];
  estimate_t expected_estimates[$];
  checker_t state = '{0, 0, 0, 1'b0, -1, 1'b0, 16'h0};
  bit checking = 0;
  int segment = 0;
  realtime cut_deadline = 1.0e30;

  // configuration and flywheel as followed outside case playback
  logic [FRAME_LENGTH_W-1:0] frame_length = RESET_FRAME_LENGTH;
  logic [MISS_LIMIT_W-1:0] miss_limit = RESET_MISS_LIMIT;
  logic [FRAME_LENGTH_W-1:0] pending_frame_length = RESET_FRAME_LENGTH;
  logic [MISS_LIMIT_W-1:0] pending_miss_limit = RESET_MISS_LIMIT;
  bit frame_length_written = 0;
  bit miss_limit_written = 0;
  bit packet_open = 0;
  bit case_playing = 0;
  bit flywheel_locked = 0;
  bit flywheel_unknown = 0;
  longint coast_edge = 0;
  int coast_clock = HR;
  int misses = 0;
  logic [MISS_LIMIT_W-1:0] frame_miss_limit = RESET_MISS_LIMIT;
  logic [15:0] tag_count = 0;
  logic [23:0] slot_user = 0;
  int detected_tags_seen = 0;
  int faded_tags_seen = 0;

  // beats with their latency measured
  longint latency_count = 0;

  // case vectors
  logic [35:0] stimulus_lines [STIMULUS_MAX];
  logic [55:0] sample_lines [STIMULUS_MAX];
  logic [63:0] estimate_lines [ESTIMATE_MAX];
  logic [31:0] estimate_cycles [ESTIMATE_MAX];
  logic [31:0] count_lines [3];
  string case_name = "";
  int case_lines = 0;
  int case_samples = 0;
  int case_estimates = 0;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    longint unsigned bound;
    if (limit <= 1) return 0;
    bound = limit;
    return int'(next_random() % bound);
  endfunction

  function automatic real period_of(int clock);
    return clock == LR ? LR_PERIOD : hr_period;
  endfunction

  function automatic longint edges_of(int clock);
    return clock == LR ? lr_edges : hr_edges;
  endfunction

  function automatic realtime edge_time_of(int clock);
    return clock == LR ? lr_edge_time : hr_edge_time;
  endfunction

  function automatic string clock_name(int clock);
    return clock == LR ? "clk_lr" : "clk_hr";
  endfunction

  function automatic string show_beat(logic [23:0] user, logic [31:0] data);
    return $sformatf("tuser %06h tdata %08h", user, data);
  endfunction

  // verdict
  function automatic void conclude(bit passed);
    if (passed && latency_count == 0) begin
      $display("ERROR: no beat had its latency measured");
      passed = 0;
    end
    if (passed) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    conclude(0);
  endfunction

  // quiet traffic: a bijection of the sample counter spread over four components of -32 to 31, so every beat is
  // distinct, every window has more than the reset fade threshold of power, and none correlates near detection
  function automatic logic [31:0] quiet_sample(int unsigned index);
    logic [23:0] x;
    x = index[23:0] + seed[23:0];
    x = x * 24'h9e3b5d;
    x = x ^ (x >> 12);
    x = x * 24'h6f4c37;
    x = x ^ (x >> 9);
    return {{2{x[23]}}, x[23:18], {2{x[17]}}, x[17:12], {2{x[11]}}, x[11:6], {2{x[5]}}, x[5:0]};
  endfunction

  function automatic logic [35:0] config_beat(bit start, bit last, logic [6:0] address, logic [23:0] value);
    return {1'b0, 1'b1, 1'b1, last, start, address, value};
  endfunction

  // tag format
  function automatic string tag_fault(logic [23:0] user);
    if (user[23:20] != 0) return "reserved tag bits 23:20 set";
    if (user[19] && user[16] && !user[17]) return "faded set on a coasted tag";
    if (!user[16] && user != 0) return "tag fields without the tag bit";
    return "";
  endfunction

  // output checker
  function automatic bit beat_matches(beat_t expected, sample_t s);
    return expected.data == s.m_data && expected.user == s.m_user;
  endfunction

  function automatic bit check_sample(inout checker_t st, input sample_t s, output string why, output longint latency);
    beat_t expected;
    bit run_start;
    latency = -1;
    why = "";
    run_start = s.e_valid && !st.prev_e_valid;

    // retire what a reset cut off
    if (s.at > cut_deadline) begin
      while (st.m_next < expected_beats.size() && expected_beats[st.m_next].segment < segment) begin
        if (expected_beats[st.m_next].mandatory) begin
          why = $sformatf("beat %0d (%s), due before the reset took effect, never appeared", st.m_next,
                          show_beat(expected_beats[st.m_next].user, expected_beats[st.m_next].data));
          return 0;
        end
        st.m_next++;
      end
      while (st.e_next < expected_estimates.size() && expected_estimates[st.e_next].segment < segment)
        st.e_next++;
    end

    if (s.m_valid && tag_fault(s.m_user) != "") begin
      why = $sformatf("%s in %s", tag_fault(s.m_user), show_beat(s.m_user, s.m_data));
      return 0;
    end

    // sample beats
    if (s.m_valid) begin
      while (st.m_next < expected_beats.size() && expected_beats[st.m_next].segment < segment &&
             !expected_beats[st.m_next].mandatory && !beat_matches(expected_beats[st.m_next], s))
        st.m_next++;
      if (st.m_next >= expected_beats.size()) begin
        why = $sformatf("unexpected beat %s, none was pending", show_beat(s.m_user, s.m_data));
        return 0;
      end
      expected = expected_beats[st.m_next];
      if (!beat_matches(expected, s)) begin
        why = $sformatf("beat %0d mismatch: expected %s, got %s%s", st.m_next, show_beat(expected.user, expected.data),
                        show_beat(s.m_user, s.m_data), locate_beat(st.m_next, s));
        return 0;
      end
      if (expected.clock == s.clock) begin
        latency = s.at_edge - expected.accept_edge;
        if (latency != LATENCY) begin
          why = $sformatf("beat %0d (%s) latency %0d cycles, expected %0d", st.m_next, show_beat(s.m_user, s.m_data),
                          latency, LATENCY);
          return 0;
        end
      end
      st.m_next++;
    end else if (s.m_data != 0 || s.m_user != 0) begin
      why = $sformatf("m_axis_tvalid low with %s", show_beat(s.m_user, s.m_data));
      return 0;
    end

    // estimate beats
    if (s.e_valid) begin
      while (st.e_next < expected_estimates.size() && expected_estimates[st.e_next].segment < segment &&
             expected_estimates[st.e_next].data != s.e_data)
        st.e_next++;
      if (st.e_next >= expected_estimates.size()) begin
        why = $sformatf("unexpected estimate beat %016h, none was pending", s.e_data);
        return 0;
      end
      if (expected_estimates[st.e_next].data != s.e_data) begin
        why = $sformatf("estimate beat %0d mismatch: expected %016h, got %016h", st.e_next,
                        expected_estimates[st.e_next].data, s.e_data);
        return 0;
      end
      if (run_start && expected_estimates[st.e_next].position != 0) begin
        why = $sformatf("estimate burst starts with beat %0d of its frame", expected_estimates[st.e_next].position);
        return 0;
      end
      if (expected_estimates[st.e_next].due_edge >= 0 && expected_estimates[st.e_next].clock == s.clock &&
          expected_estimates[st.e_next].due_edge != s.at_edge) begin
        why = $sformatf("estimate beat %0d at edge %0d, expected at edge %0d", st.e_next, s.at_edge,
                        expected_estimates[st.e_next].due_edge);
        return 0;
      end
      st.e_next++;
      if (run_start) st.e_run = 1;
      else if (st.e_run >= 0) st.e_run++;
    end else begin
      if (s.e_data != 0) begin
        why = $sformatf("est_valid low with est_data %016h", s.e_data);
        return 0;
      end
      if (st.prev_e_valid && st.e_run >= 0 && st.e_run != 3) begin
        why = $sformatf("estimate burst of %0d beats, expected 3", st.e_run);
        return 0;
      end
      st.e_run = 0;
    end

    // a visible detected tag starts its estimate
    if (s.m_valid && s.m_user[16] && s.m_user[17] && !run_start) begin
      why = $sformatf("detected tag %s without the first estimate beat beside it", show_beat(s.m_user, s.m_data));
      return 0;
    end
    if (run_start && s.m_valid && !(s.m_user[16] && s.m_user[17])) begin
      why = $sformatf("estimate burst starts beside the untagged beat %s", show_beat(s.m_user, s.m_data));
      return 0;
    end

    // faded against the kept count in beat 2 of the tag's estimate. Only a reset leaves a gap in the burst.
    if (st.tag_beats >= 0) begin
      if (s.e_valid) st.tag_beats++;
      else st.tag_beats = -1;
      if (st.tag_beats == 2) begin
        if (s.e_data[63:48] != st.tag_count || (s.e_data[43:40] < REPETITIONS) != st.tag_faded) begin
          why = $sformatf("tag %0d shows faded %b, but beat 2 of its estimate (%016h) has frame count %0d and kept %0d",
                          st.tag_count, st.tag_faded, s.e_data, s.e_data[63:48], s.e_data[43:40]);
          return 0;
        end
        st.tag_beats = -1;
      end
    end
    if (s.m_valid && s.m_user[16] && s.m_user[17]) begin
      st.tag_beats = 0;
      st.tag_faded = s.m_user[19];
      st.tag_count = s.m_user[15:0];
      detected_tags_seen++;
      if (s.m_user[19]) faded_tags_seen++;
    end

    st.prev_e_valid = s.e_valid;
    return 1;
  endfunction

  function automatic string locate_beat(int next, sample_t s);
    for (int back = 1; back <= 8 && next - back >= 0; back++)
      if (beat_matches(expected_beats[next - back], s)) return $sformatf(" (a repeat of beat %0d)", next - back);
    for (int ahead = 1; ahead < 8192 && next + ahead < expected_beats.size(); ahead++)
      if (beat_matches(expected_beats[next + ahead], s)) return $sformatf(" (beat %0d, so %0d beats were lost)",
                                                                          next + ahead, ahead);
    return "";
  endfunction


  // monitor: every pin clock edge, half a nanosecond after it
  function automatic void observe(int clock, longint at_edge);
    sample_t s;
    string why;
    longint latency;
    if (!checking) return;
    s.at = $realtime;
    s.clock = clock;
    s.at_edge = at_edge;
    s.m_valid = m_axis_tvalid;
    s.m_data = m_axis_tdata;
    s.m_user = m_axis_tuser;
    s.e_valid = est_valid;
    s.e_data = est_data;
    if (clock != drive_clock) return;
    if (!check_sample(state, s, why, latency)) fail($sformatf("%s, seen on %s edge %0d", why, clock_name(clock), at_edge));
    if (latency >= 0) latency_count++;
  endfunction

  // reset cut: beats due up to MANDATORY_EDGES after the edge that first sees the reset must appear, the next few
  // may, and the rest are gone with the delay line
  function automatic void begin_cut(longint reset_edge, int clock);
    longint due;
    int keep;
    segment++;
    reset_flywheel();
    state.tag_beats = -1;
    keep = expected_beats.size();
    for (int i = state.m_next; i < expected_beats.size(); i++) begin
      if (expected_beats[i].clock != clock) continue;
      due = expected_beats[i].accept_edge + LATENCY;
      if (due <= reset_edge + MANDATORY_EDGES) continue;
      if (due > reset_edge + OPTIONAL_EDGES) begin
        keep = i;
        break;
      end
      expected_beats[i].mandatory = 0;
    end
    while (expected_beats.size() > keep) void'(expected_beats.pop_back());
    state.e_run = -1;
    cut_deadline = edge_time_of(clock) + OPTIONAL_EDGES * period_of(clock) + SAMPLE_DELAY + 0.1;
  endfunction

  // output changes only at a clock edge
  always @(m_axis_tvalid or m_axis_tdata or m_axis_tuser or est_valid or est_data) begin
    if (checking && $realtime != hr_edge_time && $realtime != lr_edge_time)
      fail("an output changed away from every clock edge");
  end

  // clocks
  task automatic run_hr_clock(real phase);
    #(phase);
    forever begin
      hr_edge_time = $realtime;
      hr_edges++;
      clk_hr = 1;
      #(SAMPLE_DELAY);
      observe(HR, hr_edges);
      #(hr_period / 2.0 - SAMPLE_DELAY);
      clk_hr = 0;
      #(hr_period / 2.0);
    end
  endtask

  task automatic run_lr_clock(real phase);
    #(phase);
    forever begin
      lr_edge_time = $realtime;
      lr_edges++;
      clk_lr = 1;
      #(SAMPLE_DELAY);
      observe(LR, lr_edges);
      #(LR_PERIOD / 2.0 - SAMPLE_DELAY);
      clk_lr = 0;
      #(LR_PERIOD / 2.0);
    end
  endtask

  // driver: inputs change one nanosecond after the selected pin clock rises and are taken at its next edge
  task automatic next_slot(output longint accept_edge);
    if (drive_clock == LR) @(posedge clk_lr);
    else @(posedge clk_hr);
    #(DRIVE_DELAY);
    accept_edge = edges_of(drive_clock) + 1;
  endtask

  task automatic present(input logic [35:0] line, output bit accepted, output longint accept_edge);
    next_slot(accept_edge);
    s_axis_tvalid = line[34];
    s_axis_tuser = line[33];
    s_axis_tlast = line[32];
    s_axis_tdata = line[31:0];
    accepted = !core_held && drive_clock == accept_clock && accept_edge >= accept_from;
    slot_user = 0;
    if (!accepted) return;
    if (line[34] && line[33]) take_config(line);
    if (case_playing) return;
    if (flywheel_unknown && line[34] && !line[33])
      fail("bench fault: samples after a full case playback, whose flywheel the bench does not follow");
    if (flywheel_locked && drive_clock == coast_clock && accept_edge == coast_edge)
      coast();
  endtask

  function automatic void push_beat(logic [31:0] data, logic [23:0] user, longint accept_edge);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.clock = drive_clock;
    beat.accept_edge = accept_edge;
    beat.segment = segment;
    beat.mandatory = 1;
    expected_beats.push_back(beat);
  endfunction

  function automatic void push_estimate(logic [63:0] data, int position, longint due_edge);
    estimate_t estimate;
    estimate.data = data;
    estimate.position = position;
    estimate.segment = segment;
    estimate.clock = drive_clock;
    estimate.due_edge = due_edge;
    expected_estimates.push_back(estimate);
  endfunction

  task automatic idle(int slots);
    bit accepted;
    longint accept_edge;
    repeat (slots) present(36'h0, accepted, accept_edge);
  endtask

  task automatic quiet_traffic(int slots);
    bit accepted;
    longint accept_edge;
    logic [31:0] data;
    repeat (slots) begin
      data = quiet_sample(sample_counter++);
      present({4'b0100, data}, accepted, accept_edge);
      if (accepted) push_beat(data, slot_user, accept_edge);
    end
  endtask

  // configuration fields that the flywheel latches
  function automatic void take_config(logic [35:0] line);
    logic [6:0] address;
    logic [23:0] value;
    address = line[30:24];
    value = line[23:0];
    if (line[31]) begin
      packet_open = 1;
      frame_length_written = 0;
      miss_limit_written = 0;
    end
    if (!packet_open) return;
    if (address == ADDR_FRAME_LENGTH) begin
      pending_frame_length = value < FRAME_LENGTH_MIN ? FRAME_LENGTH_MIN :
                             value > FRAME_LENGTH_MAX ? FRAME_LENGTH_MAX : FRAME_LENGTH_W'(value);
      frame_length_written = 1;
    end
    if (address == ADDR_MISS_LIMIT) begin
      pending_miss_limit = value[MISS_LIMIT_W-1:0] == 0 ? MISS_LIMIT_W'(1) : value[MISS_LIMIT_W-1:0];
      miss_limit_written = 1;
    end
    if (line[32]) begin
      if (frame_length_written) frame_length = pending_frame_length;
      if (miss_limit_written) miss_limit = pending_miss_limit;
      packet_open = 0;
    end
  endfunction

  function automatic void reset_flywheel();
    frame_length = RESET_FRAME_LENGTH;
    miss_limit = RESET_MISS_LIMIT;
    packet_open = 0;
    flywheel_locked = 0;
    flywheel_unknown = 0;
    tag_count = 0;
  endfunction

  // an accepted detection whose tag goes on the sample accepted at tag_edge
  function automatic void lock_flywheel(longint tag_edge, logic [15:0] count);
    flywheel_locked = 1;
    misses = 0;
    frame_miss_limit = miss_limit;
    coast_edge = tag_edge + frame_length;
    coast_clock = drive_clock;
    tag_count = count + 1;
  endfunction

  // a predicted frame start without a detection: the slot after it carries a locked, undetected tag, shown only
  // when the slot holds a sample
  function automatic void coast();
    slot_user = {5'b0, 1'b1, 1'b0, 1'b1, tag_count};
    tag_count++;
    misses++;
    if (misses >= frame_miss_limit) flywheel_locked = 0;
    frame_miss_limit = miss_limit;
    coast_edge += frame_length;
  endfunction

  task automatic send_config(bit start, bit last, logic [6:0] address, logic [23:0] value);
    bit accepted;
    longint accept_edge;
    present(config_beat(start, last, address, value), accepted, accept_edge);
  endtask

  task automatic wait_lr(int cycles);
    repeat (cycles) @(posedge clk_lr);
  endtask

  // case vectors
  task automatic load_case(string name);
    int samples;
    int visible_detected;
    int visible_faded;
    case_name = name;
    count_lines[0] = 0;
    count_lines[1] = 0;
    count_lines[2] = 0;
    $readmemh({CASE_FOLDER, name, "/counts.hex"}, count_lines);
    case_lines = int'(count_lines[0]);
    case_samples = int'(count_lines[1]);
    case_estimates = int'(count_lines[2]);
    if (case_lines <= 0 || case_lines > STIMULUS_MAX || case_samples > STIMULUS_MAX || case_estimates > ESTIMATE_MAX)
      fail($sformatf("case %s: counts %0d %0d %0d are outside the bench's arrays", name, case_lines, case_samples,
                     case_estimates));
    $readmemh({CASE_FOLDER, name, "/stimulus.hex"}, stimulus_lines);
    if (case_samples > 0) $readmemh({CASE_FOLDER, name, "/expected_samples.hex"}, sample_lines);
    if (case_estimates > 0) begin
      $readmemh({CASE_FOLDER, name, "/expected_est.hex"}, estimate_lines);
      $readmemh({CASE_FOLDER, name, "/expected_est_cycles.hex"}, estimate_cycles);
    end

    // the model's files must agree with each other
    samples = 0;
    visible_detected = 0;
    visible_faded = 0;
    for (int line = 0; line < case_lines; line++) begin
      if (^stimulus_lines[line] === 1'bx) fail($sformatf("case %s: stimulus line %0d is unreadable", name, line));
      if (stimulus_lines[line][34] && !stimulus_lines[line][33]) begin
        if (samples >= case_samples)
          fail($sformatf("case %s: more sample lines in the stimulus than expected beats (%0d)", name, case_samples));
        if (sample_lines[samples][31:0] != stimulus_lines[line][31:0])
          fail($sformatf("case %s: expected beat %0d tdata %08h differs from stimulus line %0d (%08h)", name, samples,
                         sample_lines[samples][31:0], line, stimulus_lines[line][31:0]));
        if (tag_fault(sample_lines[samples][55:32]) != "")
          fail($sformatf("case %s: expected beat %0d: %s", name, samples, tag_fault(sample_lines[samples][55:32])));
        if (sample_lines[samples][48] && sample_lines[samples][49]) begin
          visible_detected++;
          visible_faded += sample_lines[samples][51];
          check_case_tag(line, sample_lines[samples][55:32]);
        end
        samples++;
      end
    end
    if (samples != case_samples)
      fail($sformatf("case %s: %0d sample lines in the stimulus, %0d expected beats", name, samples, case_samples));
    if (case_estimates % 3 != 0) fail($sformatf("case %s: %0d estimate beats, not whole frames", name, case_estimates));
    $display("case %s: %0d cycles, %0d beats, %0d estimate beats, %0d visible detected tags, %0d of them faded", name,
             case_lines, case_samples, case_estimates, visible_detected, visible_faded);
  endtask

  // beat 2 of the estimate beside a detected tag on stimulus line `line`
  function automatic void check_case_tag(int line, logic [23:0] user);
    for (int i = 2; i < case_estimates; i += 3)
      if (longint'(estimate_cycles[i]) == longint'(line) + LATENCY + 2) begin
        if (estimate_lines[i][63:48] != user[15:0] || (estimate_lines[i][43:40] < REPETITIONS) != user[19])
          fail($sformatf("case %s: tag %06h on line %0d against beat 2 %016h of its estimate", case_name, user, line,
                         estimate_lines[i]));
        return;
      end
    fail($sformatf("case %s: detected tag %06h on line %0d has no estimate", case_name, user, line));
  endfunction

  // every estimate beat is held to the model's output cycle, counted from line 0
  task automatic play_case();
    bit accepted;
    longint accept_edge;
    logic [35:0] line_word;
    logic [55:0] expected;
    int sample_index;
    if (flywheel_locked) fail("bench fault: a case played while the flywheel is locked");
    case_playing = 1;
    sample_index = 0;
    for (int line = 0; line < case_lines; line++) begin
      line_word = stimulus_lines[line];
      present(line_word, accepted, accept_edge);
      if (line == 0)
        for (int i = 0; i < case_estimates; i++)
          push_estimate(estimate_lines[i], i % 3, accept_edge + longint'(estimate_cycles[i]));
      if (line_word[34] && !line_word[33]) begin
        expected = sample_lines[sample_index++];
        if (accepted) push_beat(expected[31:0], expected[55:32], accept_edge);
        if (accepted && expected[48] && expected[49]) lock_flywheel(accept_edge, expected[47:32]);
        else if (accepted && expected[48]) begin
          coast_edge = accept_edge;
          tag_count = expected[47:32];
          coast();
        end
      end
    end
    case_playing = 0;

    // the model's coasts after the case are not followed
    flywheel_locked = 0;
    flywheel_unknown = 1;
  endtask

  // probe frame: an ideal preamble (the P and Q segments at amplitude PROBE_AMPLITUDE, eight times, with the
  // repetitions in `faded` at FADED_AMPLITUDE) between quiet samples, with its tag and estimate computed here from
  // the detection and search arithmetic
  function automatic int segment_component(logic [SEGMENT_LEN-1:0] negative, int i);
    return negative[i] ? -1 : 1;
  endfunction

  function automatic logic [31:0] probe_sample(int n, logic [REPETITIONS-1:0] faded);
    int i;
    int amplitude;
    i = n % SEGMENT_LEN;
    amplitude = faded[n / SEGMENT_LEN] ? FADED_AMPLITUDE : PROBE_AMPLITUDE;
    return {8'(amplitude * segment_component(P_RE_NEGATIVE, i)),
            8'(amplitude * segment_component(P_IM_NEGATIVE, i)),
            8'(amplitude * segment_component(Q_RE_NEGATIVE, i)),
            8'(amplitude * segment_component(Q_IM_NEGATIVE, i))};
  endfunction

  function automatic int round_away(real value);
    return value >= 0.0 ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      value = value >> 1;
      length++;
    end
    return length;
  endfunction

  // products against conj(P_i) or conj(Q_i)
  function automatic void correlate(int re, int im, int i, bit with_q, inout longint sum_re, inout longint sum_im);
    int pr;
    int pi;
    pr = segment_component(with_q ? Q_RE_NEGATIVE : P_RE_NEGATIVE, i);
    pi = segment_component(with_q ? Q_IM_NEGATIVE : P_IM_NEGATIVE, i);
    sum_re += re * pr + im * pi;
    sum_im += im * pr - re * pi;
  endfunction

  function automatic void probe_estimate(int rate_base, int rate_step, int frame_count, logic [REPETITIONS-1:0] faded,
                                         output logic [63:0] beat0, output logic [63:0] beat1,
                                         output logic [63:0] beat2);
    logic [31:0] sample;
    int xr;
    int xi;
    int yr;
    int yi;
    longint segment_x_re[REPETITIONS];
    longint segment_x_im[REPETITIONS];
    longint segment_y_re[REPETITIONS];
    longint segment_y_im[REPETITIONS];
    longint lag_re;
    longint lag_im;
    longint largest;
    int shift;
    int a;
    int b;
    int x;
    int y;
    int next_x;
    int angle_sum;
    logic [15:0] angle;
    logic [31:0] coarse;
    int centre;
    int pair_sum;
    int pairs;
    int reciprocal[REPETITIONS] = '{0, 65536, 32768, 21845, 16384, 13107, 10923, 9362};
    int table_cos[256];
    int table_sin[256];
    logic [31:0] rate;
    logic [31:0] frequency;
    logic [31:0] phase;
    int address;
    int dr;
    int di;
    longint sums[8];
    longint best_sums[8];
    longint metric;
    longint best_metric;
    int best;
    int kept;

    // frequency pass: lane 0 at zero phase, frequency and rate gives x' = 4x
    for (int r = 0; r < REPETITIONS; r++) begin
      segment_x_re[r] = 0;
      segment_x_im[r] = 0;
      segment_y_re[r] = 0;
      segment_y_im[r] = 0;
      for (int i = 0; i < SEGMENT_LEN; i++) begin
        sample = probe_sample(r * SEGMENT_LEN + i, faded);
        correlate(4 * int'($signed(sample[31:24])), 4 * int'($signed(sample[23:16])), i, 0, segment_x_re[r],
                  segment_x_im[r]);
        correlate(4 * int'($signed(sample[15:8])), 4 * int'($signed(sample[7:0])), i, 0, segment_y_re[r],
                  segment_y_im[r]);
      end
    end

    // lag-one sum over kept pairs
    lag_re = 0;
    lag_im = 0;
    pair_sum = 0;
    pairs = 0;
    for (int k = 1; k < REPETITIONS; k++) begin
      if (faded[k] || faded[k - 1]) continue;
      pair_sum += k;
      pairs++;
      lag_re += segment_x_re[k] * segment_x_re[k - 1] + segment_x_im[k] * segment_x_im[k - 1] +
                segment_y_re[k] * segment_y_re[k - 1] + segment_y_im[k] * segment_y_im[k - 1];
      lag_im += segment_x_im[k] * segment_x_re[k - 1] - segment_x_re[k] * segment_x_im[k - 1] +
                segment_y_im[k] * segment_y_re[k - 1] - segment_y_re[k] * segment_y_im[k - 1];
    end

    // normalize and CORDIC
    largest = lag_re < 0 ? -lag_re : lag_re;
    if ((lag_im < 0 ? -lag_im : lag_im) > largest) largest = lag_im < 0 ? -lag_im : lag_im;
    shift = bit_length(largest) > 15 ? bit_length(largest) - 15 : 0;
    a = int'(lag_re >>> shift);
    b = int'(lag_im >>> shift);
    angle_sum = 0;
    if (a < 0) begin
      x = -a;
      y = -b;
      angle_sum = 1 << 15;
    end else begin
      x = a;
      y = b;
    end
    for (int i = 0; i < CORDIC_ITERATIONS; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        angle_sum += round_away($atan(1.0 / real'(1 << i)) / (2.0 * 3.14159265358979323846) * 65536.0);
      end else begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        angle_sum -= round_away($atan(1.0 / real'(1 << i)) / (2.0 * 3.14159265358979323846) * 65536.0);
      end
      x = next_x;
    end
    angle = angle_sum[15:0];
    coarse = {{16{angle[15]}}, angle} << 11;

    // centre of the kept pairs, 8 * (32 * 28 / 7 - 0.5) with every repetition kept
    centre = pairs == 0 ? CENTRE_DEFAULT : ((256 * pair_sum - 4 * pairs) * reciprocal[pairs] + 32768) >> 16;

    // hypotheses
    for (int index = 0; index < 256; index++) begin
      table_cos[index] = round_away(256.0 * $cos(2.0 * 3.14159265358979323846 * index / 256.0));
      table_sin[index] = round_away(256.0 * $sin(2.0 * 3.14159265358979323846 * index / 256.0));
    end
    best = 0;
    best_metric = -1;
    for (int h = 0; h < HYPOTHESES; h++) begin
      rate = 32'(rate_base + h * rate_step);
      frequency = coarse - 32'((longint'($signed(rate)) * centre) >>> 3);
      phase = 0;
      foreach (sums[j]) sums[j] = 0;
      for (int n = 0; n < PREAMBLE_LEN; n++) begin
        sample = probe_sample(n, faded);
        address = int'(phase[31:24]);
        xr = $signed(sample[31:24]);
        xi = $signed(sample[23:16]);
        yr = $signed(sample[15:8]);
        yi = $signed(sample[7:0]);
        dr = (xr * table_cos[address] + xi * table_sin[address]) >>> DEROTATE_SHIFT;
        di = (xi * table_cos[address] - xr * table_sin[address]) >>> DEROTATE_SHIFT;
        correlate(dr, di, n % SEGMENT_LEN, 0, sums[0], sums[1]);
        correlate(dr, di, n % SEGMENT_LEN, 1, sums[2], sums[3]);
        dr = (yr * table_cos[address] + yi * table_sin[address]) >>> DEROTATE_SHIFT;
        di = (yi * table_cos[address] - yr * table_sin[address]) >>> DEROTATE_SHIFT;
        correlate(dr, di, n % SEGMENT_LEN, 0, sums[4], sums[5]);
        correlate(dr, di, n % SEGMENT_LEN, 1, sums[6], sums[7]);
        phase = phase + frequency;
        frequency = frequency + rate;
      end
      metric = 0;
      foreach (sums[j]) metric += (sums[j] >>> ESTIMATE_SHIFT) * (sums[j] >>> ESTIMATE_SHIFT);
      if (metric > best_metric) begin
        best_metric = metric;
        best = h;
        best_sums = sums;
      end
    end

    beat0 = {16'(best_sums[0] >>> ESTIMATE_SHIFT), 16'(best_sums[1] >>> ESTIMATE_SHIFT),
             16'(best_sums[2] >>> ESTIMATE_SHIFT), 16'(best_sums[3] >>> ESTIMATE_SHIFT)};
    beat1 = {16'(best_sums[4] >>> ESTIMATE_SHIFT), 16'(best_sums[5] >>> ESTIMATE_SHIFT),
             16'(best_sums[6] >>> ESTIMATE_SHIFT), 16'(best_sums[7] >>> ESTIMATE_SHIFT)};
    kept = REPETITIONS - $countones(faded);
    beat2 = {16'(frame_count), 4'(best), 4'(kept), 8'h00, coarse};
  endfunction

  // the probe frame has no Doppler, so hypothesis 5 (rate 0) wins outright
  task automatic send_probe_rates();
    send_config(1, 0, ADDR_RATE_BASE, 24'(PROBE_RATE_BASE));
    send_config(0, 1, ADDR_RATE_STEP, 24'(PROBE_RATE_STEP));
  endtask

  // quiet samples around the frame keep the windows next to it unfaded, so with no repetition faded the true end of
  // the preamble is the strict best under any ranking of candidates
  task automatic probe_frame(bit detected, int rate_base, int rate_step, int frame_count,
                             logic [REPETITIONS-1:0] faded);
    bit accepted;
    longint accept_edge;
    logic [31:0] data;
    logic [63:0] beats[3];
    if (flywheel_locked) fail("bench fault: a probe sent while the flywheel is locked");
    for (int n = 0; n < PREAMBLE_LEN; n++) begin
      data = probe_sample(n, faded);
      present({4'b0100, data}, accepted, accept_edge);
      if (accepted) push_beat(data, 24'h0, accept_edge);
    end
    data = quiet_sample(sample_counter++);
    present({4'b0100, data}, accepted, accept_edge);
    if (accepted) push_beat(data, detected ? {4'h0, |faded, 3'b011, 16'(frame_count)} : 24'h0, accept_edge);
    if (detected) begin
      lock_flywheel(accept_edge, 16'(frame_count));
      probe_estimate(rate_base, rate_step, frame_count, faded, beats[0], beats[1], beats[2]);
      for (int i = 0; i < 3; i++) push_estimate(beats[i], i, accept_edge + LATENCY + i);
    end
    quiet_traffic(PROBE_QUIET);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((state.m_next < expected_beats.size() || state.e_next < expected_estimates.size()) &&
           waited < LATENCY + 4096) begin
      idle(1);
      waited++;
    end
    if (state.m_next < expected_beats.size())
      fail($sformatf("%0d beats never appeared, the first %s", expected_beats.size() - state.m_next,
                     show_beat(expected_beats[state.m_next].user, expected_beats[state.m_next].data)));
    if (state.e_next < expected_estimates.size())
      fail($sformatf("%0d estimate beats never appeared, the first %016h", expected_estimates.size() - state.e_next,
                     expected_estimates[state.e_next].data));
    idle(64);
  endtask

  // resets
  task automatic release_core_reset();
    real offset;
    idle(1);
    offset = DRIVE_DELAY + 0.5 + real'(random_below(int'((period_of(drive_clock) - 3.0) * 1000.0))) / 1000.0;
    #(offset - DRIVE_DELAY);
    rst_n = 1;
    core_held = 0;
    accept_clock = drive_clock;
    accept_from = edges_of(drive_clock) + 3;
  endtask

  task automatic startup();
    rate_low = 0;
    drive_clock = HR;
    rst_n = 0;
    clk_rst_n = 0;
    core_held = 1;
    wait_lr(6);
    #(3.0);
    clk_rst_n = 1;
    wait_lr(SETTLE_LR_CYCLES);
    idle(8);
    release_core_reset();
    checking = 1;
  endtask

  // rst_n low for exactly `cycles` edges of the selected clock, with the given traffic going on
  task automatic core_reset(int cycles, bit traffic);
    bit accepted;
    longint accept_edge;
    longint reset_edge;
    real offset;
    logic [31:0] data;
    if (traffic) begin
      data = quiet_sample(sample_counter++);
      present({4'b0100, data}, accepted, accept_edge);
    end else begin
      idle(1);
    end
    reset_edge = edges_of(drive_clock);
    offset = DRIVE_DELAY + 0.5 + real'(random_below(int'((period_of(drive_clock) - 3.0) * 1000.0))) / 1000.0;
    #(offset - DRIVE_DELAY);
    rst_n = 0;
    core_held = 1;
    begin_cut(reset_edge, drive_clock);
    repeat (cycles) begin
      data = quiet_sample(sample_counter++);
      present(traffic ? {4'b0100, data} : 36'h0, accepted, accept_edge);
    end
    #(offset - DRIVE_DELAY);
    rst_n = 1;
    core_held = 0;
    accept_clock = drive_clock;
    accept_from = edges_of(drive_clock) + 3;
  endtask

  // rst_n falls so that the reset takes effect after the first `leading` samples of a probe preamble (1 or 2), and
  // the rest of the preamble follows from the first accepting edge t0. It ends before t0 + FIRST_ELIGIBLE, so it is
  // not detected.
  task automatic reset_into_preamble(int cycles, int leading);
    bit accepted;
    longint accept_edge;
    longint reset_edge;
    real offset;
    logic [31:0] data;

    // the edge that first sees rst_n low and the next one still accept
    if (leading == 2) data = probe_sample(0, NONE_FADED);
    else data = quiet_sample(sample_counter++);
    present({4'b0100, data}, accepted, accept_edge);
    reset_edge = edges_of(drive_clock);
    offset = DRIVE_DELAY + 0.5 + real'(random_below(int'((period_of(drive_clock) - 3.0) * 1000.0))) / 1000.0;
    #(offset - DRIVE_DELAY);
    rst_n = 0;
    core_held = 1;
    begin_cut(reset_edge, drive_clock);
    present({4'b0100, probe_sample(leading - 1, NONE_FADED)}, accepted, accept_edge);
    repeat (cycles - 1) present(36'h0, accepted, accept_edge);
    #(offset - DRIVE_DELAY);
    rst_n = 1;
    core_held = 0;
    accept_clock = drive_clock;
    accept_from = edges_of(drive_clock) + 3;

    while (edges_of(drive_clock) + 2 < accept_from) present(36'h0, accepted, accept_edge);
    for (int n = leading; n < PREAMBLE_LEN; n++) begin
      data = probe_sample(n, NONE_FADED);
      present({4'b0100, data}, accepted, accept_edge);
      if (!accepted) fail("bench fault: a preamble sample after the reset was not accepted");
      if (n == leading && accept_edge != accept_from)
        fail($sformatf("bench fault: the preamble resumed at edge %0d, not at t0 = %0d", accept_edge, accept_from));
      push_beat(data, 24'h0, accept_edge);
    end
    $display("reset into a preamble: rst_n low %0d cycles, %0d sample(s) before it, t0 at edge %0d, end at t0 + %0d",
             cycles, leading, accept_from, accept_edge - accept_from);
  endtask

  // quiet samples until the next slot is the one accepted at t0 + offset
  task automatic quiet_until(longint offset);
    longint t0;
    t0 = accept_from;
    if (edges_of(drive_clock) + 2 > t0 + offset) fail("bench fault: quiet_until is past its slot");
    while (edges_of(drive_clock) + 2 < t0 + offset) quiet_traffic(1);
  endtask

  // tests
  task automatic single_case(string name);
    startup();
    idle(FLUSH_SLOTS);
    load_case(name);
    play_case();
    drain();
  endtask

  // preambles cut by a core reset are not detected, and a probe is detected from t0 + FIRST_ELIGIBLE on. Each
  // preamble's slots leave the port before the next reset, so a tag on any of them is seen.
  task automatic reset_preambles();
    for (int cycles = 4; cycles <= 6; cycles++)
      for (int leading = 1; leading <= 2; leading++) begin
        reset_into_preamble(cycles, leading);
        quiet_traffic(PROBE_QUIET + PREAMBLE_LEN);
        drain();
      end

    core_reset(6, 0);
    quiet_traffic(FIRST_ACCESS_SLOTS);
    send_probe_rates();
    quiet_until(FIRST_ELIGIBLE - PREAMBLE_LEN);
    probe_frame(0, 0, 0, 0, NONE_FADED);
    drain();

    core_reset(6, 0);
    quiet_traffic(FIRST_ACCESS_SLOTS);
    send_probe_rates();
    quiet_until(FIRST_ELIGIBLE + 1 - PREAMBLE_LEN);
    probe_frame(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, NONE_FADED);
    drain();
  endtask

  task automatic test_reset_preamble();
    startup();
    quiet_traffic(PROBE_QUIET);
    reset_preambles();
  endtask

  // a detected frame whose search is cut by a core reset with a configuration packet open. The delay line, the search
  // and the pending tag go with the reset, so neither the frame's tag nor its estimate is expected.
  task automatic reset_in_search(int cut);
    bit accepted;
    longint accept_edge;
    longint tag_edge;
    logic [31:0] data;
    if (flywheel_locked) fail("bench fault: a frame sent while the flywheel is locked");
    for (int n = 0; n < PREAMBLE_LEN; n++) begin
      data = probe_sample(n, NONE_FADED);
      present({4'b0100, data}, accepted, accept_edge);
      if (accepted) push_beat(data, 24'h0, accept_edge);
    end
    quiet_traffic(1);
    tag_edge = edges_of(drive_clock) + 1;
    while (edges_of(drive_clock) + 1 < tag_edge + cut) quiet_traffic(1);
    send_config(1, 0, ADDR_DETECT_THRESHOLD, 24'h0fffff);
    quiet_traffic(3);

    // rst_n falls after the next accepting edge and takes effect three or four edges later
    $display("reset in a search: packet at the tag + %0d, reset in effect %0d or %0d cycles after the detect pulse",
             cut, edges_of(drive_clock) + 4 - (tag_edge - 1 + DETECT_OFFSET),
             edges_of(drive_clock) + 5 - (tag_edge - 1 + DETECT_OFFSET));
    core_reset(6, 1);
  endtask

  task automatic test_reset_in_search();
    startup();
    quiet_traffic(PROBE_QUIET);

    // cut while the lanes are loaded. The first packet after the reset is taken, so its maximum threshold leaves the
    // probe undetected.
    reset_in_search(LOAD_CUT);
    quiet_traffic(FIRST_ACCESS_SLOTS);
    send_config(1, 1, ADDR_DETECT_THRESHOLD, 24'h0fffff);
    quiet_traffic(THRESHOLD_LEAD);
    probe_frame(0, 0, 0, 0, NONE_FADED);
    send_config(1, 0, ADDR_DETECT_THRESHOLD, 24'(RESET_DETECT_THRESHOLD));
    send_config(0, 0, ADDR_RATE_BASE, 24'(PROBE_RATE_BASE));
    send_config(0, 1, ADDR_RATE_STEP, 24'(PROBE_RATE_STEP));
    quiet_traffic(THRESHOLD_LEAD);
    probe_frame(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, NONE_FADED);
    drain();

    // cut in a hypothesis pass. The rest of the cut packet is ignored, so the threshold is back at its reset value,
    // and the rates of the first packet after the reset pick hypothesis 5.
    core_reset(6, 0);
    quiet_until(FIRST_ELIGIBLE + PROBE_QUIET - PREAMBLE_LEN);
    reset_in_search(PASS_CUT);
    quiet_traffic(FIRST_ACCESS_SLOTS);
    send_config(0, 1, ADDR_DETECT_THRESHOLD, 24'h0fffff);
    send_probe_rates();
    quiet_traffic(THRESHOLD_LEAD);
    probe_frame(1, PROBE_RATE_BASE, PROBE_RATE_STEP, 0, NONE_FADED);
    drain();
  endtask

  initial begin
    real hr_phase;
    real lr_phase;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", hr_period)) hr_period = 12.0;
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    void'(next_random());
    hr_phase = real'(random_below(int'(hr_period * 1000.0))) / 1000.0;
    lr_phase = real'(random_below(int'(LR_PERIOD * 1000.0))) / 1000.0;
    $display("test %s, seed %0d, clk_hr %0.3f ns from %0.3f ns, clk_lr from %0.3f ns", test_name, seed, hr_period,
             hr_phase, lr_phase);
    fork
      run_hr_clock(hr_phase);
      run_lr_clock(lr_phase);
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not finish");
      end
    join_none

    case (test_name)
      "reset_preamble": test_reset_preamble();
      "reset_in_search": test_reset_in_search();
      "early_burst": single_case("early_burst");
      "fewer_kept": single_case("fewer_kept");
      "late_peak": single_case("late_peak");
      "window_packets": single_case("window_packets");
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("%0d beats with latency measured, %0d detected tags seen, %0d of them faded", latency_count,
             detected_tags_seen, faded_tags_seen);
    conclude(1);
  end

endmodule
