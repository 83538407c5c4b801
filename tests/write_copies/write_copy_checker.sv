module delay_enable_checker
  import shaula_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic sample_valid,
  input logic [3:0] bank_write_enable
);

  localparam int BANKS = 4;
  localparam int POINTER_W = 11;
  localparam int REPORTED = 10;

  // shared write enable of the delay line without copies
  // It loads the last input valid bit and the pointer's bank on every edge and has no reset of its own, so
  // it is known one edge after the first reset edge.
  logic [DELAY_INPUT_STAGES-1:0] valid_stage;
  logic [POINTER_W-1:0] pointer;
  logic [BANKS-1:0] shared_enable;
  logic state_known = 1'b0;
  logic enable_known = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      pointer <= '0;
    end else begin
      valid_stage <= {valid_stage[DELAY_INPUT_STAGES-2:0], sample_valid};
      pointer <= pointer + 1'b1;
    end
    for (int bank = 0; bank < BANKS; bank++)
      shared_enable[bank] <= valid_stage[DELAY_INPUT_STAGES-1] && pointer[POINTER_W-1:POINTER_W-2] == 2'(bank);
    state_known <= state_known || !rst_n;
    enable_known <= state_known;
  end

  // comparison on every edge
  longint compared = 0;
  longint writes = 0;
  longint empty_slots = 0;
  longint reset_edges = 0;
  longint test_mode_edges = 0;
  longint mismatches = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (enable_known) begin
      compared <= compared + 1;
      writes <= writes + longint'($countones(shared_enable));
      if (!rst_n) reset_edges <= reset_edges + 1;
      if (rst_n && !sample_valid) empty_slots <= empty_slots + 1;
      if (test_mode) test_mode_edges <= test_mode_edges + 1;
      mismatches <= mismatches + longint'($countones(bank_write_enable ^ shared_enable));
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_write_enable[bank] !== shared_enable[bank] && mismatches < REPORTED)
          $display("write_copies: MISMATCH u_delay bank %0d enable copy %b, shared enable %b, core cycle %0d at %0.1f ns",
                   bank, bank_write_enable[bank], shared_enable[bank], cycle, $realtime);
    end
  end

  final
    $display("write_copies: u_delay compared %0d cycles, %0d writes, %0d empty slots, %0d reset edges, %0d edges in test mode, %0d mismatches",
             compared, writes, empty_slots, reset_edges, test_mode_edges, mismatches);

endmodule

module capture_enable_checker
  import shaula_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic freeze,
  input logic release_capture,
  input logic [1:0] bank_write_enable
);

  localparam int BANKS = 2;
  localparam int POINTER_W = 10;
  localparam int REPORTED = 10;

  // shared write enable of the capture buffer without copies
  // A freeze stops the writes from its own edge, and rst_n clears the pointer, the freeze and the enable
  // together.
  logic frozen;
  logic writing;
  logic [POINTER_W-1:0] pointer;
  logic [POINTER_W-1:0] pointer_ahead;
  logic [BANKS-1:0] shared_enable;
  logic known = 1'b0;

  assign writing = !frozen && !freeze;
  assign pointer_ahead = pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen <= 1'b0;
      pointer <= '0;
      shared_enable <= '0;
    end else begin
      if (freeze)
        frozen <= 1'b1;
      else if (release_capture)
        frozen <= 1'b0;
      if (writing) begin
        pointer <= pointer_ahead;
        shared_enable <= pointer_ahead[POINTER_W-1] ? 2'b10 : 2'b01;
      end else begin
        shared_enable <= '0;
      end
    end
    known <= known || !rst_n;
  end

  // comparison on every edge
  longint compared = 0;
  longint writes = 0;
  longint frozen_edges = 0;
  longint freezes = 0;
  longint releases = 0;
  longint reset_edges = 0;
  longint test_mode_edges = 0;
  longint mismatches = 0;
  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (known) begin
      compared <= compared + 1;
      writes <= writes + longint'($countones(shared_enable));
      if (!rst_n) reset_edges <= reset_edges + 1;
      if (rst_n && freeze && !frozen) freezes <= freezes + 1;
      if (rst_n && release_capture && frozen && !freeze) releases <= releases + 1;
      if (frozen) frozen_edges <= frozen_edges + 1;
      if (test_mode) test_mode_edges <= test_mode_edges + 1;
      mismatches <= mismatches + longint'($countones(bank_write_enable ^ shared_enable));
      for (int bank = 0; bank < BANKS; bank++)
        if (bank_write_enable[bank] !== shared_enable[bank] && mismatches < REPORTED)
          $display("write_copies: MISMATCH u_capture bank %0d enable copy %b, shared enable %b, core cycle %0d at %0.1f ns",
                   bank, bank_write_enable[bank], shared_enable[bank], cycle, $realtime);
    end
  end

  final
    $display("write_copies: u_capture compared %0d cycles, %0d writes, %0d freezes, %0d releases, %0d frozen edges, %0d reset edges, %0d edges in test mode, %0d mismatches",
             compared, writes, freezes, releases, frozen_edges, reset_edges, test_mode_edges, mismatches);

endmodule

bind delay_line delay_enable_checker u_enable_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .sample_valid(sample_valid),
  .bank_write_enable(bank_write_enable)
);

bind capture_buffer capture_enable_checker u_enable_check (
  .clk(clk),
  .rst_n(rst_n),
  .test_mode(test_mode),
  .freeze(freeze),
  .release_capture(release_capture),
  .bank_write_enable(bank_write_enable)
);
