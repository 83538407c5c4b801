module clock_latch (
  input  logic d,
  input  logic gate_n,
  output logic q
);

  sky130_fd_sc_hd__dlxtn_1 u_cell (
    .D(d),
    .GATE_N(gate_n),
    .Q(q)
  );

endmodule
