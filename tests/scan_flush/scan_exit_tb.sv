`timescale 1ns / 1ps

module scan_exit_tb;

  localparam real HR_PERIOD = 12.0;
  localparam real LR_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real SAMPLE_DELAY = 3.0;
  localparam int MAX_CYCLES = 65536;
  localparam int MUX_RESET_LR_CYCLES = 8;
  localparam int START_LR_CYCLES = 11;
  localparam int WORDS = 512;

  logic clk_hr = 1'b0;
  logic clk_lr = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire [23:0] m_axis_tuser;
  wire est_valid;
  wire [63:0] est_data;
  wire [7:0] scan_out;

  shaula_acq dut (
    .clk_hr(clk_hr),
    .clk_lr(clk_lr),
    .rate_low(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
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

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  int cycles;
  int release_edge;
  int accept_edge;
  int run_edges;
  logic [31:0] sample;
  bit early_release;

  // pin clocks run throughout, as the mux reset needs them
  always #(HR_PERIOD / 2) clk_hr = !clk_hr;
  always #(LR_PERIOD / 2) clk_lr = !clk_lr;

  // core edges after the exit, counted on a bank's clk0
  int core_edge = 0;
  bit counting = 0;
  wire core_clock = dut.\u_delay.u_bank0.u_macro .clk0;

  always @(posedge core_clock)
    if (counting) core_edge++;

  // port-0 accesses of each bank
  task automatic show_write(string bank, logic csb0, logic web0, logic [8:0] address, logic [31:0] data);
    if (counting && (csb0 !== 1'b1 || web0 !== 1'b0))
      $display("write %s %0d %b %b %h %h", bank, core_edge, csb0, web0, address, data);
  endtask

  always @(posedge core_clock) begin
    show_write("u_capture.u_bank0", dut.\u_capture.u_bank0.u_macro .csb0, dut.\u_capture.u_bank0.u_macro .web0,
               dut.\u_capture.u_bank0.u_macro .addr0, dut.\u_capture.u_bank0.u_macro .din0);
    show_write("u_capture.u_bank1", dut.\u_capture.u_bank1.u_macro .csb0, dut.\u_capture.u_bank1.u_macro .web0,
               dut.\u_capture.u_bank1.u_macro .addr0, dut.\u_capture.u_bank1.u_macro .din0);
    show_write("u_delay.u_bank0", dut.\u_delay.u_bank0.u_macro .csb0, dut.\u_delay.u_bank0.u_macro .web0,
               dut.\u_delay.u_bank0.u_macro .addr0, dut.\u_delay.u_bank0.u_macro .din0);
    show_write("u_delay.u_bank1", dut.\u_delay.u_bank1.u_macro .csb0, dut.\u_delay.u_bank1.u_macro .web0,
               dut.\u_delay.u_bank1.u_macro .addr0, dut.\u_delay.u_bank1.u_macro .din0);
    show_write("u_delay.u_bank2", dut.\u_delay.u_bank2.u_macro .csb0, dut.\u_delay.u_bank2.u_macro .web0,
               dut.\u_delay.u_bank2.u_macro .addr0, dut.\u_delay.u_bank2.u_macro .din0);
    show_write("u_delay.u_bank3", dut.\u_delay.u_bank3.u_macro .csb0, dut.\u_delay.u_bank3.u_macro .web0,
               dut.\u_delay.u_bank3.u_macro .addr0, dut.\u_delay.u_bank3.u_macro .din0);
  end

  // east port, read after each core edge once the flops have settled
  always @(posedge core_clock)
    if (counting) begin
      #(SAMPLE_DELAY);
      $display("port %0d %b %h %h %b %h", core_edge, m_axis_tvalid, m_axis_tuser, m_axis_tdata, est_valid, est_data);
    end

  task automatic dump_bank(string bank, int address, logic [31:0] word);
    if (word !== 32'bx) $display("keep %s %h %h", bank, 9'(address), word);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("release_edge=%d", release_edge) || !$value$plusargs("run_edges=%d", run_edges) ||
        !$value$plusargs("sample=%h", sample)) begin
      $display("scan_exit: +stimulus, +cycles, +release_edge, +run_edges and +sample are required");
      $finish;
    end
    early_release = $test$plusargs("early_release");
    if (cycles > MAX_CYCLES) begin
      $display("scan_exit: %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);

    // shift, with both resets asserted and the mux shut
    #(MUX_RESET_LR_CYCLES * LR_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 2) scan_in = stimulus[cycle];
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    $display("scan_exit: %0d shift cycles done", cycles);

    // exit with scan_clk low and both resets asserted
    #(SCAN_PERIOD / 4) scan_en = 1'b0;
    #(SCAN_PERIOD / 4) test_mode = 1'b0;
    counting = 1;
    #(SCAN_PERIOD / 4);
    $display("exit %b %h %h %b %h", m_axis_tvalid, m_axis_tuser, m_axis_tdata, est_valid, est_data);
    if (early_release) rst_n = 1'b1;
    clk_rst_n = 1'b1;

    fork
      begin
        #(START_LR_CYCLES * LR_PERIOD);
        if (core_edge == 0) begin
          $display("scan_exit: clk_acq did not start within %0d clk_lr cycles of the mux reset's release",
                   START_LR_CYCLES);
          $finish;
        end
      end
      begin
        // rst_n rises between edges, and a sample is presented for the third edge after that
        wait (core_edge == release_edge);
        #(HR_PERIOD / 2) rst_n = 1'b1;
        accept_edge = release_edge + 3;
        wait (core_edge == accept_edge - 1);
        #1.0;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample;
        wait (core_edge == accept_edge);
        #1.0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        $display("sample %0d %h", accept_edge, sample);
      end
    join_any

    wait (core_edge == run_edges);
    #(HR_PERIOD / 2);
    for (int address = 0; address < WORDS; address++) begin
      dump_bank("u_capture.u_bank0", address, dut.\u_capture.u_bank0.u_macro .memory[address]);
      dump_bank("u_capture.u_bank1", address, dut.\u_capture.u_bank1.u_macro .memory[address]);
      dump_bank("u_delay.u_bank0", address, dut.\u_delay.u_bank0.u_macro .memory[address]);
      dump_bank("u_delay.u_bank1", address, dut.\u_delay.u_bank1.u_macro .memory[address]);
      dump_bank("u_delay.u_bank2", address, dut.\u_delay.u_bank2.u_macro .memory[address]);
      dump_bank("u_delay.u_bank3", address, dut.\u_delay.u_bank3.u_macro .memory[address]);
    end
    $display("scan_exit: done");
    $finish;
  end

endmodule
