// the kit's cell models are built from primitive tables, which are not read by the simulator, so the
// cells that the RTL instantiates get plain models here
module sky130_fd_sc_hd__dlxtn_1 (
  input  logic D,
  input  logic GATE_N,
  output logic Q
);

  always_latch
    if (!GATE_N)
      Q = D;

endmodule

module sky130_fd_sc_hd__nand2_4 (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = !(A && B);

endmodule

module sky130_fd_sc_hd__nand3_4 (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = !(A && B && C);

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled = GATE || SCE;

  assign GCLK = CLK && enabled;

endmodule
