`timescale 1ns / 1ps

module scan_entry_tb;

  localparam real HR_PERIOD = 12.0;
  localparam real LR_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SAMPLE_DELAY = 3.0;
  localparam int MAX_LINES = 65536;
  localparam int MAX_CYCLES = 65536;
  localparam int MUX_RESET_LR_CYCLES = 8;
  localparam int START_LR_CYCLES = 11;
  localparam int RESET_EDGES = 8;
  localparam int FIRST_LINE_EDGE = RESET_EDGES + 4;

  logic clk_hr = 1'b0;
  logic clk_lr = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire [7:0] scan_out;

  shaula_acq dut (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tuser(),
    .est_valid(),
    .est_data(),
    .rst_n(rst_n),
    .clk_rst_n(clk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // GATE and GCLK of every gate copy, busy and live_enable, written from the netlist by the runner
  `include "gate_pins.svh"

  always #(HR_PERIOD / 2) clk_hr = !clk_hr;
  always #(LR_PERIOD / 2) clk_lr = !clk_lr;

  int core_edge = 0;
  wire core_clock = dut.\u_delay.u_bank0.u_macro .clk0;

  always @(posedge core_clock) core_edge++;

  logic [35:0] case_lines [0:MAX_LINES-1];
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string case_file;
  string stimulus_file;
  int lines;
  int cycles;

  function automatic int ones(logic [COPIES-1:0] bits, int width);
    int count = 0;
    for (int index = 0; index < width; index++) count += bits[index] === 1'b1;
    return count;
  endfunction

  function automatic int unknown(logic [COPIES-1:0] bits, int width);
    int count = 0;
    for (int index = 0; index < width; index++) count += bits[index] !== 1'b0 && bits[index] !== 1'b1;
    return count;
  endfunction

  function automatic int not_zero(logic [COPIES-1:0] bits, int width);
    return ones(bits, width) + unknown(bits, width);
  endfunction

  function automatic int first_set(logic [COPIES-1:0] bits, int width);
    for (int index = 0; index < width; index++)
      if (bits[index] !== 1'b0) return index;
    return -1;
  endfunction

  task automatic show_entry(string moment);
    $display("entry %s %b %b %0d %0d %0d %0d", moment, search_busy, live_enable,
             ones(search_gate_enable, SEARCH_COPIES), unknown(search_gate_enable, SEARCH_COPIES),
             ones(live_gate_enable, LIVE_COPIES), unknown(live_gate_enable, LIVE_COPIES));
  endtask

  int line;
  int busy_edges;
  int live_closed_edges;
  int stop_edge;
  int quiet_edge;
  bit stopped;
  bit enter_early;
  logic [SEARCH_COPIES-1:0] search_missed = '0;
  logic [LIVE_COPIES-1:0] live_missed = '0;

  initial begin
    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("lines=%d", lines) ||
        !$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_entry: +case, +lines, +stimulus and +cycles are required");
      $finish;
    end
    if (lines > MAX_LINES || cycles > MAX_CYCLES) begin
      $display("scan_entry: %0d lines or %0d cycles exceed the bench limits", lines, cycles);
      $finish;
    end
    enter_early = $test$plusargs("enter_early");
    $readmemh(case_file, case_lines, 0, lines - 1);
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // power-up: mux reset with both pin clocks running, then the core reset on a running clk_acq
    #(MUX_RESET_LR_CYCLES * LR_PERIOD);
    clk_rst_n = 1'b1;
    fork
      begin
        #(START_LR_CYCLES * LR_PERIOD);
        if (core_edge == 0) begin
          $display("scan_entry: clk_acq did not start within %0d clk_lr cycles", START_LR_CYCLES);
          $finish;
        end
      end
    join_none
    wait (core_edge == RESET_EDGES);
    #(HR_PERIOD / 2) rst_n = 1'b1;

    // traffic until a search has run and both gates are closed
    wait (core_edge == FIRST_LINE_EDGE - 1);
    #(SAMPLE_DELAY);
    for (line = 0; line < lines; line++) begin
      s_axis_tvalid = case_lines[line][34];
      s_axis_tuser = case_lines[line][33];
      s_axis_tlast = case_lines[line][32];
      s_axis_tdata = case_lines[line][31:0];
      @(posedge clk_hr);
      #(SAMPLE_DELAY);
      busy_edges += search_busy === 1'b1;
      live_closed_edges += live_gate_enable === '0;
      if (enter_early ? busy_edges > 0 && live_gate_enable === '0 :
          busy_edges > 0 && search_busy === 1'b0 && live_enable === 1'b0 && search_gate_enable === '0 &&
          live_gate_enable === '0) begin
        stopped = 1;
        break;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    if (!stopped) begin
      $display("scan_entry: %0d lines presented, the gates were never both closed after a search", lines);
      $finish;
    end
    $display("traffic %0d %0d %0d %0d", line + 1, core_edge, busy_edges, live_closed_edges);

    // clocks stopped by the mux reset
    @(posedge clk_hr);
    #(HR_PERIOD / 4) clk_rst_n = 1'b0;
    stop_edge = core_edge;
    #((MUX_RESET_LR_CYCLES - 2) * LR_PERIOD);
    quiet_edge = core_edge;
    #(2 * LR_PERIOD);
    $display("stop %0d %0d", quiet_edge - stop_edge, core_edge - quiet_edge);

    // scan entry with rst_n asserted and scan_clk low
    rst_n = 1'b0;
    #(SCAN_PERIOD / 4);
    show_entry("test_mode");
    test_mode = 1'b1;
    #(SCAN_PERIOD / 4) scan_en = 1'b1;

    // rst_n is released before the shift, because in test mode a low core_rst_n holds the search gate's
    // GATE at 1 and would hide its test enable
    #(SCAN_PERIOD / 4) rst_n = 1'b1;
    #(SCAN_PERIOD / 4);
    show_entry("shift");

    // shift, sampling scan_out before each rising edge and the gated clocks in each high phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 4) scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 4) $display("out %0d %b", cycle, scan_out);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);
      search_missed = search_missed | ~search_gate_clock;
      live_missed = live_missed | ~live_gate_clock;
      #(SCAN_PERIOD / 4) scan_clk = 1'b0;
    end
    $display("missed %0d %0d %0d %0d", not_zero(search_missed, SEARCH_COPIES), first_set(search_missed, SEARCH_COPIES),
             not_zero(live_missed, LIVE_COPIES), first_set(live_missed, LIVE_COPIES));
    $display("scan_entry: done");
    $finish;
  end

endmodule
