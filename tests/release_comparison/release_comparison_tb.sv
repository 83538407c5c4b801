module release_comparison_tb;

  import shaula_pkg::*;

  localparam int STIMULUS_MAX = 1 << 17;
  localparam real LR_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_DELAY = 0.5;
  localparam int SETTLE_LR_CYCLES = 24;
  localparam int FLUSH_SLOTS = 400;
  localparam int TAIL_SLOTS = 64;
  localparam int SHOWN_MISMATCHES = 4;

  // ports, driven alike into both designs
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

  wire [31:0] gated_tdata;
  wire gated_tvalid;
  wire [23:0] gated_tuser;
  wire gated_est_valid;
  wire [63:0] gated_est_data;
  wire [7:0] gated_scan_out;

  wire [31:0] ungated_tdata;
  wire ungated_tvalid;
  wire [23:0] ungated_tuser;
  wire ungated_est_valid;
  wire [63:0] ungated_est_data;
  wire [7:0] ungated_scan_out;

  shaula_acq u_gated (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(rate_low),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(gated_tdata),
    .m_axis_tvalid(gated_tvalid),
    .m_axis_tuser(gated_tuser),
    .est_valid(gated_est_valid),
    .est_data(gated_est_data),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(gated_scan_out)
  );

  // the same RTL with the live clock gate held open, its modules renamed by the run script
  ungated_shaula_acq u_ungated (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(rate_low),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(ungated_tdata),
    .m_axis_tvalid(ungated_tvalid),
    .m_axis_tuser(ungated_tuser),
    .est_valid(ungated_est_valid),
    .est_data(ungated_est_data),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(ungated_scan_out)
  );

  logic [35:0] stimulus_lines [STIMULUS_MAX];
  string stimulus_file = "";
  int line_count = 0;
  real hr_period = 12.0;

  longint hr_edges = 0;
  longint line_zero_edge = -1;

  // comparison counts
  longint compared = 0;
  longint mismatches = 0;
  longint first_mismatch_edge = -1;
  longint beats = 0;
  longint estimate_beats[2] = '{0, 0};
  longint tags[2] = '{0, 0};

  function automatic string show(logic tvalid, logic [23:0] tuser, logic [31:0] tdata, logic est_valid,
                                 logic [63:0] est_data, logic [7:0] scan_out);
    return $sformatf("m %b %06h %08h est %b %016h scan %02h", tvalid, tuser, tdata, est_valid, est_data, scan_out);
  endfunction

  // output line: a sample accepted on line t leaves at edge t + LATENCY
  function automatic longint output_line(longint at_edge);
    return line_zero_edge < 0 ? -1 : at_edge - line_zero_edge - LATENCY;
  endfunction

  function automatic void compare(longint at_edge, string phase);
    if ({gated_tvalid, gated_tuser, gated_tdata, gated_est_valid, gated_est_data, gated_scan_out} ===
        {ungated_tvalid, ungated_tuser, ungated_tdata, ungated_est_valid, ungated_est_data, ungated_scan_out})
      return;
    mismatches++;
    if (first_mismatch_edge < 0) first_mismatch_edge = at_edge;
    if (mismatches <= SHOWN_MISMATCHES)
      $display("release_comparison: MISMATCH edge %0d %s, output line %0d: gated %s, ungated %s", at_edge, phase,
               output_line(at_edge),
               show(gated_tvalid, gated_tuser, gated_tdata, gated_est_valid, gated_est_data,
                    gated_scan_out),
               show(ungated_tvalid, ungated_tuser, ungated_tdata, ungated_est_valid, ungated_est_data,
                    ungated_scan_out));
  endfunction

  // tags and estimates as each design shows them
  function automatic void note(int index, string name, logic tvalid, logic [23:0] tuser, logic est_valid,
                               longint at_edge);
    if (est_valid) estimate_beats[index]++;
    if (tvalid && tuser[16]) begin
      tags[index]++;
      $display("release_comparison: tag %s line %0d tuser %06h", name, output_line(at_edge), tuser);
    end
  endfunction

  task automatic run_hr_clock(real phase);
    #(phase);
    forever begin
      hr_edges++;
      clk_hr = 1;
      #(SAMPLE_DELAY);
      compare(hr_edges, "high");
      compared++;
      if (gated_tvalid) beats++;
      note(0, "gated", gated_tvalid, gated_tuser, gated_est_valid, hr_edges);
      note(1, "ungated", ungated_tvalid, ungated_tuser, ungated_est_valid, hr_edges);
      #(hr_period / 2.0 - SAMPLE_DELAY);
      clk_hr = 0;
      #(SAMPLE_DELAY);
      compare(hr_edges, "low");
      #(hr_period / 2.0 - SAMPLE_DELAY);
    end
  endtask

  task automatic run_lr_clock(real phase);
    #(phase);
    forever begin
      clk_lr = 1;
      #(LR_PERIOD / 2.0);
      clk_lr = 0;
      #(LR_PERIOD / 2.0);
    end
  endtask

  task automatic run_scan_clock(real phase);
    #(phase);
    forever begin
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  // inputs change one nanosecond after clk_hr rises and are taken at its next edge
  task automatic present(logic [35:0] line);
    @(posedge clk_hr);
    #(DRIVE_DELAY);
    s_axis_tvalid = line[34];
    s_axis_tuser = line[33];
    s_axis_tlast = line[32];
    s_axis_tdata = line[31:0];
  endtask

  task automatic idle(int slots);
    repeat (slots) present(36'h0);
  endtask

  // the bench's start: the mux reset first, then the core reset, released inside a clk_hr period
  task automatic startup();
    rate_low = 0;
    rst_n = 0;
    clk_rst_n = 0;
    repeat (6) @(posedge clk_lr);
    #(3.0);
    clk_rst_n = 1;
    repeat (SETTLE_LR_CYCLES) @(posedge clk_lr);
    idle(9);
    #(hr_period / 3.0);
    rst_n = 1;
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("release_comparison: ERROR no +stimulus file");
      $finish;
    end
    if (!$value$plusargs("lines=%d", line_count) || line_count <= 0 || line_count > STIMULUS_MAX) begin
      $display("release_comparison: ERROR +lines is missing or outside 1 to %0d", STIMULUS_MAX);
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", hr_period)) hr_period = 12.0;
    $readmemh(stimulus_file, stimulus_lines, 0, line_count - 1);
    for (int line = 0; line < line_count; line++)
      if (^stimulus_lines[line] === 1'bx) begin
        $display("release_comparison: ERROR stimulus line %0d is unreadable", line);
        $finish;
      end

    fork
      run_hr_clock(2.0);
      run_lr_clock(7.3);
      run_scan_clock(11.0);
    join_none

    startup();
    idle(FLUSH_SLOTS);
    for (int line = 0; line < line_count; line++) begin
      present(stimulus_lines[line]);
      if (line == 0) line_zero_edge = hr_edges + 1;
    end
    idle(TAIL_SLOTS);

    $display("release_comparison: compared %0d cycles, %0d beats, gated %0d tags %0d estimate beats, ungated %0d tags %0d estimate beats, %0d mismatches, first at edge %0d",
             compared, beats, tags[0], estimate_beats[0], tags[1], estimate_beats[1], mismatches,
             first_mismatch_edge);
    $finish;
  end

endmodule
